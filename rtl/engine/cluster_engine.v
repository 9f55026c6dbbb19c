// Cluster engine of window column engine_id + 2
//
// The engine captures window columns engine_id to engine_id + 4 from the
// column bus, grows the clusters of its two seed towers when column 7 has
// been sampled (edge C), and reports each seed's energy and cut decision at
// edge C+4 and its eta, phi and front fraction quotients at edge C+9. A
// valid bit per cycle steps the crossing through the stages and gates their
// registers. Each crossing uses the configuration set on cfg_current in the
// cycle that its column 0 was on the bus.
module cluster_engine #(
    parameter DIVIDERS = 2
) (
    input          clk,
    input          ring_clk,
    input          rst_n,
    input          ring_rst_n,
    input  [1:0]   engine_id,

    // Column bus
    input          col_valid,
    input  [2:0]   col_column,
    /* verilator lint_off UNUSEDSIGNAL */
    // Disabled links arrive as zero energies, so the engine needs no parity or link flags
    input          col_parity,
    input  [3:0]   col_link_valid,
    /* verilator lint_on UNUSEDSIGNAL */
    input  [239:0] col_energy,

    // Configuration apply
    input          cfg_apply,
    output         cfg_staged,

    // Candidates
    output [1:0]   cand_valid,
    output [31:0]  cand_energy,
    output [11:0]  cand_eta,
    output [11:0]  cand_phi,
    output [9:0]   cand_frac,

    // Register ring
    input          ring_in_valid,
    input  [7:0]   ring_in_data,
    output         ring_out_valid,
    output [7:0]   ring_out_data,

    // Scan, stitched after synthesis
    /* verilator lint_off UNUSEDSIGNAL */
    input          test_mode,
    input  [4:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    input          scan_en,
    output [4:0]   scan_out
);

    wire [99:0]   cfg_current;
    wire [1199:0] window;
    wire [479:0]  core_energy;
    wire [39:0]   noise_threshold;
    wire [11:0]   seed_threshold;
    wire [31:0]   depth_weight;
    wire [7:0]    fraction_cut;
    wire [7:0]    isolation_cut;
    wire [47:0]   above_noise;
    wire [1:0]    seed_above;
    wire [71:0]   member;
    wire [1:0]    seed_pass_first;
    wire [111:0]  layer_sum;
    wire [103:0]  eta_difference;
    wire [103:0]  phi_difference;
    wire [1:0]    seed_pass_second;
    wire [31:0]   isolation;
    wire [31:0]   cluster_energy;
    wire [27:0]   front_sum;
    wire [47:0]   weighted_energy;
    wire [45:0]   eta_numerator;
    wire [45:0]   phi_numerator;
    wire [1:0]    seed_valid;
    wire [1:0]    fraction_pass;
    wire [1:0]    isolation_pass;
    wire [29:0]   quotient;

    localparam GROUPS = (6 + DIVIDERS - 1) / DIVIDERS;

    // Crossing valid, bit t set in cycle C+t
    reg  [8:0]    stage_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 9'd0;
        end else begin
            stage_valid <= {stage_valid[7:0], col_valid & (col_column == 3'd7)};
        end
    end

    // Register ring and configuration
    engine_ring #(
        .DIVIDERS (DIVIDERS)
    ) u_ring (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .engine_id      (engine_id),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .cfg_apply      (cfg_apply),
        .cfg_staged     (cfg_staged),
        .cfg_current    (cfg_current)
    );

    crossing_config u_config (
        .clk             (clk),
        .scan_en         (scan_en),
        .col_valid       (col_valid),
        .col_column      (col_column),
        .cfg_current     (cfg_current),
        .crossing_start  (stage_valid[0]),
        .noise_threshold (noise_threshold),
        .seed_threshold  (seed_threshold),
        .depth_weight    (depth_weight),
        .fraction_cut    (fraction_cut),
        .isolation_cut   (isolation_cut)
    );

    // Window capture
    window_capture u_window (
        .clk        (clk),
        .scan_en    (scan_en),
        .engine_id  (engine_id),
        .col_valid  (col_valid),
        .col_column (col_column),
        .col_energy (col_energy),
        .window     (window)
    );

    // Core cells: window columns 1 to 3, eta 1 to 4
    genvar column;
    genvar eta;

    generate
        for (column = 0; column < 3; column = column + 1) begin : core_column
            for (eta = 0; eta < 4; eta = eta + 1) begin : core_eta
                assign core_energy[40*(4*column + eta) +: 10]      = window[240*(1+column)       + 10*(1+eta) +: 10];
                assign core_energy[40*(4*column + eta) + 10 +: 10] = window[240*(1+column) + 60  + 10*(1+eta) +: 10];
                assign core_energy[40*(4*column + eta) + 20 +: 10] = window[240*(1+column) + 120 + 10*(1+eta) +: 10];
                assign core_energy[40*(4*column + eta) + 30 +: 10] = window[240*(1+column) + 180 + 10*(1+eta) +: 10];
            end
        end
    endgenerate

    // Stage 1: thresholds and growth
    cell_thresholds u_thresholds (
        .core_energy     (core_energy),
        .noise_threshold (noise_threshold),
        .seed_threshold  (seed_threshold),
        .above_noise     (above_noise),
        .seed_above      (seed_above)
    );

    cluster_growth u_growth (
        .clk         (clk),
        .scan_en     (scan_en),
        .load        (stage_valid[0]),
        .above_noise (above_noise),
        .seed_above  (seed_above),
        .member      (member),
        .seed_pass   (seed_pass_first)
    );

    // Stage 2: layer sums
    layer_sums u_layer_sums (
        .clk            (clk),
        .scan_en        (scan_en),
        .load           (stage_valid[1]),
        .core_energy    (core_energy),
        .member         (member),
        .seed_pass_in   (seed_pass_first),
        .layer_sum      (layer_sum),
        .eta_difference (eta_difference),
        .phi_difference (phi_difference),
        .seed_pass      (seed_pass_second)
    );

    // Stages 1 to 3: isolation ring
    isolation_ring u_isolation (
        .clk       (clk),
        .scan_en   (scan_en),
        .load      (stage_valid[2:0]),
        .window    (window),
        .isolation (isolation)
    );

    // Stages 3 and 4: depth weighting
    depth_weighting u_weighting (
        .clk             (clk),
        .scan_en         (scan_en),
        .load_first      (stage_valid[2]),
        .load_second     (stage_valid[3]),
        .layer_sum       (layer_sum),
        .eta_difference  (eta_difference),
        .phi_difference  (phi_difference),
        .seed_pass       (seed_pass_second),
        .depth_weight    (depth_weight),
        .cluster_energy  (cluster_energy),
        .front_sum       (front_sum),
        .weighted_energy (weighted_energy),
        .eta_numerator   (eta_numerator),
        .phi_numerator   (phi_numerator),
        .seed_valid      (seed_valid)
    );

    // Stage 4: cuts
    cut_products u_cuts (
        .cluster_energy (cluster_energy),
        .front_sum      (front_sum),
        .isolation      (isolation),
        .fraction_cut   (fraction_cut),
        .isolation_cut  (isolation_cut),
        .fraction_pass  (fraction_pass),
        .isolation_pass (isolation_pass)
    );

    // Stages 5 to 9: quotients
    divider_bank #(
        .DIVIDERS (DIVIDERS)
    ) u_dividers (
        .clk             (clk),
        .scan_en         (scan_en),
        .schedule        (stage_valid[4 +: GROUPS+2]),
        .eta_numerator   (eta_numerator),
        .phi_numerator   (phi_numerator),
        .front_sum       (front_sum),
        .weighted_energy (weighted_energy),
        .cluster_energy  (cluster_energy),
        .quotient        (quotient)
    );

    // Outputs
    candidate_output u_output (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .header_load    (stage_valid[3]),
        .offset_load    (stage_valid[8]),
        .seed_valid     (seed_valid),
        .fraction_pass  (fraction_pass),
        .isolation_pass (isolation_pass),
        .cluster_energy (cluster_energy),
        .eta_negative   ({eta_numerator[45], eta_numerator[22]}),
        .phi_negative   ({phi_numerator[45], phi_numerator[22]}),
        .quotient       (quotient),
        .cand_valid     (cand_valid),
        .cand_energy    (cand_energy),
        .cand_eta       (cand_eta),
        .cand_phi       (cand_phi),
        .cand_frac      (cand_frac)
    );

    assign scan_out = 5'b00000;

endmodule
