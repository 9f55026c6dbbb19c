// Status counters, saturating at 0xFFFF, counter n at bits 16n+15:16n
module status_counters (
    input clk,
    input rst_n,
    input scan_en,
    input [26:0] increment,
    output [143:0] counters
);

    genvar n;
    generate
        for (n = 0; n < 9; n = n + 1) begin : g_counter
            reg [15:0] count;
            wire [2:0] step = increment[3*n+2:3*n];
            wire [16:0] sum = {1'b0, count} + {14'b0, step};
            wire count_clk;

            clock_gate u_clock_gate (
                .clk(clk),
                .enable((step != 3'd0) & (count != 16'hFFFF)),
                .test_enable(scan_en),
                .gated_clk(count_clk)
            );

            always @(posedge count_clk or negedge rst_n) begin
                if (!rst_n)
                    count <= 16'd0;
                else
                    count <= sum[16] ? 16'hFFFF : sum[15:0];
            end

            assign counters[16*n+15:16*n] = count;
        end
    endgenerate

endmodule
