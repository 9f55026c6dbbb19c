// Layer sums of the cluster members, registered at edge C+2
//
// This stage reads the core cells (window columns 1 to 3) directly. The next crossing's column
// k reaches the bus one cycle after its column k - 1 at the earliest, and
// column 0 no earlier than the cycle after column 7, so bank k of engine 0
// still holds this crossing until edge C+1+k.
// Per seed s and layer l: layer_sum at 56 * s + 14 * l, and the signed eta
// and phi differences (U - D and R - L) at 52 * s + 13 * l.
module layer_sums (
    input              clk,
    input              scan_en,
    input              load,
    input  [479:0]     core_energy,
    input  [71:0]      member,
    input  [1:0]       seed_pass_in,
    output reg [111:0] layer_sum,
    output reg [103:0] eta_difference,
    output reg [103:0] phi_difference,
    output reg [1:0]   seed_pass
);

    wire [111:0] sum_next;
    wire [103:0] eta_next;
    wire [103:0] phi_next;
    wire         stage_clk;

    genvar seed;
    genvar layer;
    genvar dc;
    genvar de;

    generate
        for (seed = 0; seed < 2; seed = seed + 1) begin : seed_sums
            for (layer = 0; layer < 4; layer = layer + 1) begin : layer_cells
                // Member energies of the 3 x 3 towers
                wire [9:0] masked [0:8];

                for (dc = 0; dc < 3; dc = dc + 1) begin : tower_column
                    for (de = 0; de < 3; de = de + 1) begin : tower_eta
                        assign masked[3*dc + de] =
                            core_energy[10*(16*dc + 4*(seed+de) + layer) +: 10]
                            & {10{member[36*seed + 12*dc + 4*de + layer]}};
                    end
                end

                wire [11:0] up_sum    = {2'b00, masked[2]} + {2'b00, masked[5]} + {2'b00, masked[8]};
                wire [11:0] down_sum  = {2'b00, masked[0]} + {2'b00, masked[3]} + {2'b00, masked[6]};
                wire [11:0] right_sum = {2'b00, masked[6]} + {2'b00, masked[7]} + {2'b00, masked[8]};
                wire [11:0] left_sum  = {2'b00, masked[0]} + {2'b00, masked[1]} + {2'b00, masked[2]};

                assign sum_next[56*seed + 14*layer +: 14] =
                      {4'b0000, masked[0]} + {4'b0000, masked[1]} + {4'b0000, masked[2]}
                    + {4'b0000, masked[3]} + {4'b0000, masked[4]} + {4'b0000, masked[5]}
                    + {4'b0000, masked[6]} + {4'b0000, masked[7]} + {4'b0000, masked[8]};

                assign eta_next[52*seed + 13*layer +: 13] = {1'b0, up_sum} - {1'b0, down_sum};
                assign phi_next[52*seed + 13*layer +: 13] = {1'b0, right_sum} - {1'b0, left_sum};
            end
        end
    endgenerate

    // Stage register
    clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk) begin
        layer_sum      <= sum_next;
        eta_difference <= eta_next;
        phi_difference <= phi_next;
        seed_pass      <= seed_pass_in;
    end

endmodule
