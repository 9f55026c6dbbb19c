// Cluster energy and seed validity at edge C+3, depth-weighted sums at C+4
//
// Member cells are above a noise threshold of at least 0, so each is at least
// 1, and E > 0 and W > 0 follow from which layers hold members. The eta and
// phi numerators are never larger than W (at most 3,130,380), so 23 bits
// hold them. A crossing comes every eight cycles, so the weighted sums take
// two passes on one pair of multipliers each: layers 0 and 1 at edge C+3,
// then layers 2 and 3 added to the registered partial sums at edge C+4. The
// layer sums hold this crossing until the next crossing's edge C+2.
module depth_weighting (
    input             clk,
    input             scan_en,
    input             load_first,
    input             load_second,
    input  [111:0]    layer_sum,
    input  [103:0]    eta_difference,
    input  [103:0]    phi_difference,
    input  [1:0]      seed_pass,
    input  [31:0]     depth_weight,
    output reg [31:0] cluster_energy,
    output reg [27:0] front_sum,
    output reg [47:0] weighted_energy,
    output reg [45:0] eta_numerator,
    output reg [45:0] phi_numerator,
    output reg [1:0]  seed_valid
);

    wire [31:0] energy_next;
    wire [47:0] weighted_next;
    wire [45:0] eta_next;
    wire [45:0] phi_next;
    wire [1:0]  valid_next;
    wire        stage_clk;
    wire        weighted_clk;

    // Weights of the pass
    wire [7:0] pass_weight0 = load_second ? depth_weight[23:16] : depth_weight[7:0];
    wire [7:0] pass_weight1 = load_second ? depth_weight[31:24] : depth_weight[15:8];

    genvar seed;

    generate
        for (seed = 0; seed < 2; seed = seed + 1) begin : seed_weighting
            wire [13:0] sum0 = layer_sum[56*seed      +: 14];
            wire [13:0] sum1 = layer_sum[56*seed + 14 +: 14];
            wire [13:0] sum2 = layer_sum[56*seed + 28 +: 14];
            wire [13:0] sum3 = layer_sum[56*seed + 42 +: 14];

            wire [3:0] layer_filled = {|sum3, |sum2, |sum1, |sum0};
            wire [3:0] weight_set = {|depth_weight[31:24], |depth_weight[23:16],
                                     |depth_weight[15:8], |depth_weight[7:0]};

            // Layer values of the pass, and the partial sums it adds to
            wire [13:0] pass_sum0 = load_second ? sum2 : sum0;
            wire [13:0] pass_sum1 = load_second ? sum3 : sum1;
            wire [12:0] pass_eta0 = load_second ? eta_difference[52*seed + 26 +: 13] : eta_difference[52*seed      +: 13];
            wire [12:0] pass_eta1 = load_second ? eta_difference[52*seed + 39 +: 13] : eta_difference[52*seed + 13 +: 13];
            wire [12:0] pass_phi0 = load_second ? phi_difference[52*seed + 26 +: 13] : phi_difference[52*seed      +: 13];
            wire [12:0] pass_phi1 = load_second ? phi_difference[52*seed + 39 +: 13] : phi_difference[52*seed + 13 +: 13];

            wire [23:0] weighted_base = weighted_energy[24*seed +: 24] & {24{load_second}};
            wire [22:0] eta_base = eta_numerator[23*seed +: 23] & {23{load_second}};
            wire [22:0] phi_base = phi_numerator[23*seed +: 23] & {23{load_second}};

            // Signed weighted differences
            wire signed [22:0] eta_product0 = $signed({1'b0, pass_weight0}) * $signed(pass_eta0);
            wire signed [22:0] eta_product1 = $signed({1'b0, pass_weight1}) * $signed(pass_eta1);
            wire signed [22:0] phi_product0 = $signed({1'b0, pass_weight0}) * $signed(pass_phi0);
            wire signed [22:0] phi_product1 = $signed({1'b0, pass_weight1}) * $signed(pass_phi1);

            assign energy_next[16*seed +: 16] = {2'b00, sum0} + {2'b00, sum1} + {2'b00, sum2} + {2'b00, sum3};

            assign weighted_next[24*seed +: 24] = weighted_base
                                                + pass_weight0 * pass_sum0
                                                + pass_weight1 * pass_sum1;

            assign eta_next[23*seed +: 23] = eta_base + eta_product0 + eta_product1;
            assign phi_next[23*seed +: 23] = phi_base + phi_product0 + phi_product1;

            assign valid_next[seed] = seed_pass[seed] & (|layer_filled) & (|(layer_filled & weight_set));
        end
    endgenerate

    // Stage register
    clock_gate u_gate (
        .clk         (clk),
        .enable      (load_first),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk) begin
        cluster_energy <= energy_next;
        front_sum      <= {layer_sum[83:70], layer_sum[27:14]};
        seed_valid     <= valid_next;
    end

    // Weighted sums, both passes
    clock_gate u_weighted_gate (
        .clk         (clk),
        .enable      (load_first | load_second),
        .test_enable (scan_en),
        .gated_clk   (weighted_clk)
    );

    always @(posedge weighted_clk) begin
        weighted_energy <= weighted_next;
        eta_numerator   <= eta_next;
        phi_numerator   <= phi_next;
    end

endmodule
