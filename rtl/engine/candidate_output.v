// Candidate output registers: header at edge C+4, quotients at edge C+9
//
// Every field of a seed that is not valid is zero. The quotient fields read
// the seed's validity and numerator signs from the stage 3 registers, which
// hold this crossing until edge C+11.
module candidate_output (
    input             clk,
    input             rst_n,
    input             scan_en,
    input             header_load,
    input             offset_load,
    input  [1:0]      seed_valid,
    input  [1:0]      fraction_pass,
    input  [1:0]      isolation_pass,
    input  [31:0]     cluster_energy,
    input  [1:0]      eta_negative,
    input  [1:0]      phi_negative,
    input  [29:0]     quotient,
    output reg [1:0]  cand_valid,
    output reg [31:0] cand_energy,
    output reg [11:0] cand_eta,
    output reg [11:0] cand_phi,
    output reg [9:0]  cand_frac
);

    wire [31:0] energy_next;
    wire [11:0] eta_next;
    wire [11:0] phi_next;
    wire [9:0]  frac_next;
    wire        header_clk;
    wire        offset_clk;

    genvar seed;

    generate
        for (seed = 0; seed < 2; seed = seed + 1) begin : seed_fields
            wire [5:0] eta_quotient  = {1'b0, quotient[5*seed      +: 5]};
            wire [5:0] phi_quotient  = {1'b0, quotient[5*(2+seed)  +: 5]};
            wire [4:0] frac_quotient = quotient[5*(4+seed) +: 5];

            assign energy_next[16*seed +: 16] = cluster_energy[16*seed +: 16] & {16{seed_valid[seed]}};

            assign eta_next[6*seed +: 6] = (eta_negative[seed] ? 6'd0 - eta_quotient : eta_quotient)
                                         & {6{seed_valid[seed]}};
            assign phi_next[6*seed +: 6] = (phi_negative[seed] ? 6'd0 - phi_quotient : phi_quotient)
                                         & {6{seed_valid[seed]}};
            assign frac_next[5*seed +: 5] = frac_quotient & {5{seed_valid[seed]}};
        end
    endgenerate

    // Header at C+4
    clock_gate u_header_gate (
        .clk         (clk),
        .enable      (header_load),
        .test_enable (scan_en),
        .gated_clk   (header_clk)
    );

    always @(posedge header_clk or negedge rst_n) begin
        if (!rst_n) begin
            cand_valid <= 2'b00;
        end else begin
            cand_valid <= seed_valid & fraction_pass & isolation_pass;
        end
    end

    always @(posedge header_clk) begin
        cand_energy <= energy_next;
    end

    // Quotient fields at C+9
    clock_gate u_offset_gate (
        .clk         (clk),
        .enable      (offset_load),
        .test_enable (scan_en),
        .gated_clk   (offset_clk)
    );

    always @(posedge offset_clk) begin
        cand_eta  <= eta_next;
        cand_phi  <= phi_next;
        cand_frac <= frac_next;
    end

endmodule
