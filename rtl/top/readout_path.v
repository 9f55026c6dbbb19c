// Readout data path. Each SRAM pair reads a column two cycles after the pair
// to its west, and its read data is captured in a rising-edge register at the
// foot of its gap because the macros launch it at the falling edge. A 64-bit
// chain with one register per pair carries the words east, each pair
// inserting its link word into the free slot of the chain, so the words of a
// column reach the output registers as links 0 to 3 in consecutive cycles.
module readout_path #(
    parameter DEPTH = 32
) (
    input clk,
    input rst_n,
    input scan_en,
    input read_enable0,
    input [$clog2(DEPTH)+2:0] read_address0,
    input incomplete,
    input [255:0] read_data,
    output [3:0] read_enable,
    output [4*$clog2(DEPTH)+11:0] read_address,
    output reg ro_valid,
    output reg ro_first,
    output reg ro_last,
    output reg ro_incomplete,
    output reg [63:0] ro_data
);

    localparam ADDRESS_BITS = $clog2(DEPTH) + 3;

    // Pair sequencing: read, capture, then the next pair reads
    reg [3:1] read_pair;
    reg [3:0] capture_pair;
    reg insert_last;
    reg [ADDRESS_BITS-1:0] address1;
    reg [ADDRESS_BITS-1:0] address2;
    reg [ADDRESS_BITS-1:0] address3;

    assign read_enable = {read_pair, read_enable0};
    assign read_address = {address3, address2, address1, read_address0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pair <= 3'b0;
            capture_pair <= 4'b0;
            insert_last <= 1'b0;
        end else begin
            capture_pair <= read_enable;
            read_pair <= capture_pair[2:0];
            insert_last <= capture_pair[3];
        end
    end

    wire [3:1] address_clk;

    genvar k;
    generate
        for (k = 1; k < 4; k = k + 1) begin : g_address_gate
            clock_gate u_clock_gate (
                .clk(clk),
                .enable(capture_pair[k-1]),
                .test_enable(scan_en),
                .gated_clk(address_clk[k])
            );
        end
    endgenerate

    always @(posedge address_clk[1])
        address1 <= read_address0;

    always @(posedge address_clk[2])
        address2 <= address1;

    always @(posedge address_clk[3])
        address3 <= address2;

    // Read data capture, one register per macro
    wire [255:0] captured;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_capture
            wire capture_clk;
            reg [63:0] pair_data;

            clock_gate u_clock_gate (
                .clk(clk),
                .enable(capture_pair[k]),
                .test_enable(scan_en),
                .gated_clk(capture_clk)
            );

            always @(posedge capture_clk)
                pair_data <= read_data[64*k+63:64*k];

            assign captured[64*k+63:64*k] = pair_data;
        end
    endgenerate

    // Chain east
    wire [3:0] insert = {insert_last, read_pair};
    reg [2:0] chain_valid;
    reg [63:0] chain0;
    reg [63:0] chain1;
    reg [63:0] chain2;
    wire chain0_clk;
    wire chain1_clk;
    wire chain2_clk;
    wire output_clk;
    wire word_valid = insert[3] | chain_valid[2];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            chain_valid <= 3'b0;
        else
            chain_valid <= insert[2:0] | {chain_valid[1:0], 1'b0};
    end

    clock_gate u_chain0_gate (
        .clk(clk),
        .enable(insert[0]),
        .test_enable(scan_en),
        .gated_clk(chain0_clk)
    );

    always @(posedge chain0_clk)
        chain0 <= captured[63:0];

    clock_gate u_chain1_gate (
        .clk(clk),
        .enable(insert[1] | chain_valid[0]),
        .test_enable(scan_en),
        .gated_clk(chain1_clk)
    );

    always @(posedge chain1_clk)
        chain1 <= insert[1] ? captured[127:64] : chain0;

    clock_gate u_chain2_gate (
        .clk(clk),
        .enable(insert[2] | chain_valid[1]),
        .test_enable(scan_en),
        .gated_clk(chain2_clk)
    );

    always @(posedge chain2_clk)
        chain2 <= insert[2] ? captured[191:128] : chain1;

    // Output registers
    reg [4:0] word_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ro_valid <= 1'b0;
            ro_first <= 1'b0;
            ro_last <= 1'b0;
            ro_incomplete <= 1'b0;
            word_count <= 5'd0;
        end else begin
            ro_valid <= word_valid;
            ro_first <= word_valid & (word_count == 5'd0);
            ro_last <= word_valid & (word_count == 5'd31);
            if (word_count == 5'd0)
                ro_incomplete <= word_valid & incomplete;
            else
                ro_incomplete <= word_valid & ro_incomplete;
            if (word_valid)
                word_count <= word_count + 5'd1;
        end
    end

    clock_gate u_output_gate (
        .clk(clk),
        .enable(word_valid | ro_valid),
        .test_enable(scan_en),
        .gated_clk(output_clk)
    );

    // Cleared by reset too, because a reset during a readout must leave the port at zero
    always @(posedge output_clk or negedge rst_n) begin
        if (!rst_n)
            ro_data <= 64'b0;
        else
            ro_data <= ({64{insert[3]}} & captured[255:192]) | ({64{chain_valid[2]}} & chain2);
    end

endmodule
