// Ring-side configuration registers of a cluster engine node
module engine_registers #(
    parameter DIVIDERS = 4
) (
    input             ring_clk,
    input             ring_rst_n,
    input             scan_en,
    input      [1:0]  engine_id,
    input      [6:0]  lookup_address,
    output            lookup_readable,
    output            lookup_writable,
    input      [6:0]  register_address,
    output reg [31:0] read_data,
    input             write_enable,
    input      [31:0] write_data,
    output     [99:0] register_set
);

    localparam [6:0] ENGINE_INFO = 7'h0B;

    reg [9:0]  noise_threshold0;
    reg [9:0]  noise_threshold1;
    reg [9:0]  noise_threshold2;
    reg [9:0]  noise_threshold3;
    reg [11:0] seed_threshold;
    reg [7:0]  depth_weight0;
    reg [7:0]  depth_weight1;
    reg [7:0]  depth_weight2;
    reg [7:0]  depth_weight3;
    reg [7:0]  fraction_cut;
    reg [7:0]  isolation_cut;

    wire [2:0] dividers = DIVIDERS;

    // Address decode
    assign lookup_readable = (lookup_address <= ENGINE_INFO);
    assign lookup_writable = (lookup_address < ENGINE_INFO);

    // Writes, one clock gate per register
    // The gates are also open during reset, so that a simulation that starts
    // in reset, with no falling reset edge, still loads the defaults.
    wire [10:0] entry_write;
    wire [10:0] entry_clk;

    genvar entry;
    generate
        for (entry = 0; entry < 11; entry = entry + 1) begin : g_entry_gate
            localparam [6:0] ADDRESS = entry;

            assign entry_write[entry] = write_enable & (register_address == ADDRESS);

            clock_gate u_gate (
                .clk         (ring_clk),
                .enable      (entry_write[entry] | ~ring_rst_n),
                .test_enable (scan_en),
                .gated_clk   (entry_clk[entry])
            );
        end
    endgenerate

    always @(posedge entry_clk[0] or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            noise_threshold0 <= 10'd8;
        end else begin
            noise_threshold0 <= write_data[9:0];
        end
    end

    always @(posedge entry_clk[1] or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            noise_threshold1 <= 10'd8;
        end else begin
            noise_threshold1 <= write_data[9:0];
        end
    end

    always @(posedge entry_clk[2] or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            noise_threshold2 <= 10'd8;
        end else begin
            noise_threshold2 <= write_data[9:0];
        end
    end

    always @(posedge entry_clk[3] or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            noise_threshold3 <= 10'd8;
        end else begin
            noise_threshold3 <= write_data[9:0];
        end
    end

    always @(posedge entry_clk[4] or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            seed_threshold <= 12'd64;
        end else begin
            seed_threshold <= write_data[11:0];
        end
    end

    always @(posedge entry_clk[5] or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            depth_weight0 <= 8'd16;
        end else begin
            depth_weight0 <= write_data[7:0];
        end
    end

    always @(posedge entry_clk[6] or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            depth_weight1 <= 8'd16;
        end else begin
            depth_weight1 <= write_data[7:0];
        end
    end

    always @(posedge entry_clk[7] or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            depth_weight2 <= 8'd16;
        end else begin
            depth_weight2 <= write_data[7:0];
        end
    end

    always @(posedge entry_clk[8] or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            depth_weight3 <= 8'd16;
        end else begin
            depth_weight3 <= write_data[7:0];
        end
    end

    always @(posedge entry_clk[9] or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            fraction_cut <= 8'd0;
        end else begin
            fraction_cut <= write_data[7:0];
        end
    end

    always @(posedge entry_clk[10] or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            isolation_cut <= 8'd255;
        end else begin
            isolation_cut <= write_data[7:0];
        end
    end

    // Read multiplexer
    always @(*) begin
        case (register_address)
            7'h00: read_data = {22'd0, noise_threshold0};
            7'h01: read_data = {22'd0, noise_threshold1};
            7'h02: read_data = {22'd0, noise_threshold2};
            7'h03: read_data = {22'd0, noise_threshold3};
            7'h04: read_data = {20'd0, seed_threshold};
            7'h05: read_data = {24'd0, depth_weight0};
            7'h06: read_data = {24'd0, depth_weight1};
            7'h07: read_data = {24'd0, depth_weight2};
            7'h08: read_data = {24'd0, depth_weight3};
            7'h09: read_data = {24'd0, fraction_cut};
            7'h0A: read_data = {24'd0, isolation_cut};
            7'h0B: read_data = {21'd0, dividers, 6'd0, engine_id};
            default: read_data = 32'd0;
        endcase
    end

    // Set packing
    assign register_set = {
        isolation_cut,
        fraction_cut,
        depth_weight3,
        depth_weight2,
        depth_weight1,
        depth_weight0,
        seed_threshold,
        noise_threshold3,
        noise_threshold2,
        noise_threshold1,
        noise_threshold0
    };

endmodule
