// Fraction and isolation cuts by cross-multiplication
module cut_products (
    input  [31:0] cluster_energy,
    input  [27:0] front_sum,
    input  [31:0] isolation,
    input  [7:0]  fraction_cut,
    input  [7:0]  isolation_cut,
    output [1:0]  fraction_pass,
    output [1:0]  isolation_pass
);

    genvar seed;

    generate
        for (seed = 0; seed < 2; seed = seed + 1) begin : seed_cuts
            wire [15:0] energy = cluster_energy[16*seed +: 16];

            // 256 S1 >= FRACTION_CUT E
            wire [23:0] fraction_product = fraction_cut * energy;
            wire [23:0] front_scaled = {2'b00, front_sum[14*seed +: 14], 8'h00};

            // 16 I <= ISOLATION_CUT E
            wire [23:0] isolation_product = isolation_cut * energy;
            wire [23:0] isolation_scaled = {4'h0, isolation[16*seed +: 16], 4'h0};

            assign fraction_pass[seed]  = front_scaled >= fraction_product;
            assign isolation_pass[seed] = isolation_scaled <= isolation_product;
        end
    endgenerate

endmodule
