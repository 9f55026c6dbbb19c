// Cluster energy, depth-weighted sums and seed validity, registered at edge C+3
//
// Member cells are above a noise threshold of at least 0, so each is at least
// 1, and E > 0 and W > 0 follow from which layers hold members. The eta and
// phi numerators are never larger than W (at most 3,130,380), so 23 bits
// hold them.
module depth_weighting (
    input             clk,
    input             scan_en,
    input             load,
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

            // Signed weighted differences
            wire signed [22:0] eta_product0 = $signed({1'b0, depth_weight[7:0]})   * $signed(eta_difference[52*seed      +: 13]);
            wire signed [22:0] eta_product1 = $signed({1'b0, depth_weight[15:8]})  * $signed(eta_difference[52*seed + 13 +: 13]);
            wire signed [22:0] eta_product2 = $signed({1'b0, depth_weight[23:16]}) * $signed(eta_difference[52*seed + 26 +: 13]);
            wire signed [22:0] eta_product3 = $signed({1'b0, depth_weight[31:24]}) * $signed(eta_difference[52*seed + 39 +: 13]);
            wire signed [22:0] phi_product0 = $signed({1'b0, depth_weight[7:0]})   * $signed(phi_difference[52*seed      +: 13]);
            wire signed [22:0] phi_product1 = $signed({1'b0, depth_weight[15:8]})  * $signed(phi_difference[52*seed + 13 +: 13]);
            wire signed [22:0] phi_product2 = $signed({1'b0, depth_weight[23:16]}) * $signed(phi_difference[52*seed + 26 +: 13]);
            wire signed [22:0] phi_product3 = $signed({1'b0, depth_weight[31:24]}) * $signed(phi_difference[52*seed + 39 +: 13]);

            assign energy_next[16*seed +: 16] = {2'b00, sum0} + {2'b00, sum1} + {2'b00, sum2} + {2'b00, sum3};

            assign weighted_next[24*seed +: 24] = depth_weight[7:0]   * sum0
                                                + depth_weight[15:8]  * sum1
                                                + depth_weight[23:16] * sum2
                                                + depth_weight[31:24] * sum3;

            assign eta_next[23*seed +: 23] = eta_product0 + eta_product1 + eta_product2 + eta_product3;
            assign phi_next[23*seed +: 23] = phi_product0 + phi_product1 + phi_product2 + phi_product3;

            assign valid_next[seed] = seed_pass[seed] & (|layer_filled) & (|(layer_filled & weight_set));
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
        cluster_energy  <= energy_next;
        front_sum       <= {layer_sum[83:70], layer_sum[27:14]};
        weighted_energy <= weighted_next;
        eta_numerator   <= eta_next;
        phi_numerator   <= phi_next;
        seed_valid      <= valid_next;
    end

endmodule
