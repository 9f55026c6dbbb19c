// Tower sums and peak check of the eight seed towers (window columns 2 to
// 5, eta 2 and 3). Each released column 2 to 5 is summed over the four
// layers; the column keeps its newest sum, the sum before it, and whether
// that one was greater than the sum before it. A seed tower peaks when it
// beat the previous crossing and is not less than the next one.
module peak_check (
    input clk,
    input scan_en,
    input column_valid,
    input [2:0] column_number,
    input [79:0] seed_energy,
    output [7:0] peak
);

    genvar c;
    genvar s;
    generate
        for (c = 0; c < 4; c = c + 1) begin : g_column
            wire column_clk;

            clock_gate u_clock_gate (
                .clk(clk),
                .enable(column_valid & (column_number == c + 2)),
                .test_enable(scan_en),
                .gated_clk(column_clk)
            );

            for (s = 0; s < 2; s = s + 1) begin : g_seed
                wire [11:0] tower_sum = {2'b00, seed_energy[10*s+9:10*s]}
                    + {2'b00, seed_energy[20+10*s+9:20+10*s]}
                    + {2'b00, seed_energy[40+10*s+9:40+10*s]}
                    + {2'b00, seed_energy[60+10*s+9:60+10*s]};
                reg [11:0] newest;
                reg [11:0] current;
                reg above_previous;
                wire not_below_next = (current >= newest);

                always @(posedge column_clk) begin
                    newest <= tower_sum;
                    current <= newest;
                    above_previous <= ~not_below_next;
                end

                assign peak[2*c+s] = above_previous & not_below_next;
            end
        end
    endgenerate

endmodule
