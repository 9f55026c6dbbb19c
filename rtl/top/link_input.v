// Link input registers
module link_input (
    input clk,
    input rst_n,
    input scan_en,
    input [3:0] link_accept,
    input [63:0] link0_data,
    input [63:0] link1_data,
    input [63:0] link2_data,
    input [63:0] link3_data,
    input [3:0] link_valid,
    output reg [3:0] word_valid,
    output [255:0] word_data
);

    wire [255:0] link_data = {link3_data, link2_data, link1_data, link0_data};
    wire [3:0] load = link_valid & link_accept;

    // Valid bits
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            word_valid <= 4'b0;
        else
            word_valid <= load;
    end

    // Word registers, one gated bank per link
    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_link
            wire gated_clk;
            reg [63:0] word;

            clock_gate u_clock_gate (
                .clk(clk),
                .enable(load[k]),
                .test_enable(scan_en),
                .gated_clk(gated_clk)
            );

            always @(posedge gated_clk)
                word <= link_data[64*k+63:64*k];

            assign word_data[64*k+63:64*k] = word;
        end
    endgenerate

endmodule
