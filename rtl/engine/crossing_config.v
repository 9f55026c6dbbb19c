// Configuration set of the crossing in the pipeline
//
// The set is taken from cfg_current in the cycle that column 0 is on the bus,
// as the configuration transfer rules require. Stage 1 reads the thresholds
// from that snapshot, which the next crossing's column 0 can overwrite at
// edge C+1 at the earliest. The weights and cuts serve stages 2 to 4, so they
// are copied at edge C+1 and held until the next crossing's C+1.
module crossing_config (
    input          clk,
    input          scan_en,
    input          col_valid,
    input  [2:0]   col_column,
    input  [99:0]  cfg_current,
    input          crossing_start,
    output [39:0]  noise_threshold,
    output [11:0]  seed_threshold,
    output [31:0]  depth_weight,
    output [7:0]   fraction_cut,
    output [7:0]   isolation_cut
);

    wire snapshot_load = col_valid & (col_column == 3'd0);
    wire snapshot_clk;
    wire stage_clk;

    reg [99:0] snapshot;
    reg [47:0] stage_set;

    // Snapshot at column 0
    clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (snapshot_load),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    always @(posedge snapshot_clk) begin
        snapshot <= cfg_current;
    end

    // Weights and cuts for the later stages
    clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (crossing_start),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    always @(posedge stage_clk) begin
        stage_set <= snapshot[99:52];
    end

    assign noise_threshold = snapshot[39:0];
    assign seed_threshold  = snapshot[51:40];
    assign depth_weight    = stage_set[31:0];
    assign fraction_cut    = stage_set[39:32];
    assign isolation_cut   = stage_set[47:40];

endmodule
