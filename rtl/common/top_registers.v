// Ring-side registers of the top node
module top_registers #(
    parameter DEPTH = 32
) (
    input             ring_clk,
    input             ring_rst_n,
    input             scan_en,
    input      [6:0]  lookup_address,
    output            lookup_readable,
    output            lookup_writable,
    input      [6:0]  register_address,
    output reg [31:0] read_data,
    input             write_enable,
    input      [31:0] write_data,
    input      [143:0] counters,
    input      [1:0]  core_state,
    output     [$clog2(DEPTH)+3:0] register_set
);

    localparam SLOT_BITS = $clog2(DEPTH);
    localparam integer LATENCY_LIMIT = DEPTH - 5;
    localparam [SLOT_BITS-1:0] LATENCY_MAX = LATENCY_LIMIT[SLOT_BITS-1:0];

    // A derivative gives its depth in bits 15:8, the base 0
    localparam [7:0] DERIVATIVE_DEPTH = (DEPTH == 32) ? 8'd0 : DEPTH;
    localparam [31:0] IDENT = {16'h5746, DERIVATIVE_DEPTH, 8'h01};
    localparam [6:0] LATENCY = 7'h01;
    localparam [6:0] LINK_ENABLE = 7'h02;
    localparam [6:0] STATE = 7'h03;
    localparam [6:0] FIRST_COUNTER = 7'h10;
    localparam [6:0] LAST_COUNTER = 7'h18;

    reg [SLOT_BITS-1:0] latency;
    reg [3:0] link_enable;

    // Out-of-range latencies are clipped to 1 to DEPTH - 5 as they are
    // written, which leaves five slots for the readout.
    wire [SLOT_BITS-1:0] latency_written = write_data[SLOT_BITS-1:0];
    wire [SLOT_BITS-1:0] latency_clipped = (latency_written == 0) ? 1 : (latency_written > LATENCY_MAX) ? LATENCY_MAX : latency_written;

    wire [3:0] counter_index = register_address[3:0];
    wire [15:0] counter_value = counters[16 * counter_index +: 16];

    // Address decode
    assign lookup_readable = (lookup_address <= STATE) | ((lookup_address >= FIRST_COUNTER) & (lookup_address <= LAST_COUNTER));
    assign lookup_writable = (lookup_address == LATENCY) | (lookup_address == LINK_ENABLE);

    // Writes, one clock gate per register
    // The gates are also open during reset, so that a simulation that starts
    // in reset, with no falling reset edge, still loads the defaults.
    wire latency_clk;
    wire link_enable_clk;

    clock_gate u_latency_gate (
        .clk         (ring_clk),
        .enable      ((write_enable & (register_address == LATENCY)) | ~ring_rst_n),
        .test_enable (scan_en),
        .gated_clk   (latency_clk)
    );

    always @(posedge latency_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            latency <= 16;
        end else begin
            latency <= latency_clipped;
        end
    end

    clock_gate u_link_enable_gate (
        .clk         (ring_clk),
        .enable      ((write_enable & (register_address == LINK_ENABLE)) | ~ring_rst_n),
        .test_enable (scan_en),
        .gated_clk   (link_enable_clk)
    );

    always @(posedge link_enable_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            link_enable <= 4'hF;
        end else begin
            link_enable <= write_data[3:0];
        end
    end

    // Read multiplexer
    always @(*) begin
        if (register_address == 7'h00) begin
            read_data = IDENT;
        end else if (register_address == LATENCY) begin
            read_data = {{(32-SLOT_BITS){1'b0}}, latency};
        end else if (register_address == LINK_ENABLE) begin
            read_data = {28'd0, link_enable};
        end else if (register_address == STATE) begin
            read_data = {30'd0, core_state};
        end else if ((register_address >= FIRST_COUNTER) && (register_address <= LAST_COUNTER)) begin
            read_data = {16'd0, counter_value};
        end else begin
            read_data = 32'd0;
        end
    end

    assign register_set = {link_enable, latency};

endmodule
