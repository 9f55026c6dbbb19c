// Candidate selection and sort. The eight candidate headers of a crossing
// are captured when its seed towers and both neighbours are known, filtered
// by the peak check and the locked-window rule, and ranked by energy with
// ties going to the lower candidate number (engine, then seed). The sort
// compares every pair, counts the wins of each candidate, and picks the
// candidates of rank 0 to 3 for the object slots.
module candidate_sorter (
    input clk,
    input rst_n,
    input scan_en,
    input header_load,
    input window_ok,
    input [7:0] peak,
    input [7:0] cand_valid,
    input [127:0] cand_energy,
    output reg [127:0] header_energy,
    output reg slots_ready,
    output reg [11:0] slot_index,
    output reg [3:0] slot_valid,
    output reg suppressed,
    output reg [2:0] dropped
);

    reg header_ready;
    reg select_ready;
    reg compare_ready;
    reg rank_ready;
    reg [7:0] header_valid;
    reg [7:0] selected;
    reg [27:0] wins_pair;
    reg [23:0] rank;
    reg [2:0] dropped_count;

    // Stage valids and events
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_ready <= 1'b0;
            select_ready <= 1'b0;
            compare_ready <= 1'b0;
            rank_ready <= 1'b0;
            slots_ready <= 1'b0;
            suppressed <= 1'b0;
            dropped <= 3'd0;
        end else begin
            header_ready <= header_load;
            select_ready <= header_ready;
            compare_ready <= select_ready;
            rank_ready <= compare_ready;
            slots_ready <= rank_ready;
            suppressed <= header_ready & ~window_ok;
            dropped <= rank_ready ? dropped_count : 3'd0;
        end
    end

    // Headers
    wire header_clk;

    clock_gate u_header_gate (
        .clk(clk),
        .enable(header_load),
        .test_enable(scan_en),
        .gated_clk(header_clk)
    );

    always @(posedge header_clk) begin
        header_valid <= cand_valid;
        header_energy <= cand_energy;
    end

    // Peak check and window
    wire select_clk;

    clock_gate u_select_gate (
        .clk(clk),
        .enable(header_ready),
        .test_enable(scan_en),
        .gated_clk(select_clk)
    );

    always @(posedge select_clk)
        selected <= header_valid & peak & {8{window_ok}};

    // Pair comparisons: bit p is set when the lower candidate of pair p wins
    reg [27:0] lower_wins;
    integer a;
    integer b;
    integer p;

    always @(*) begin
        p = 0;
        lower_wins = 28'b0;
        for (a = 0; a < 7; a = a + 1) begin
            for (b = a + 1; b < 8; b = b + 1) begin
                lower_wins[p] = {selected[a], header_energy[16*a+:16]} >= {selected[b], header_energy[16*b+:16]};
                p = p + 1;
            end
        end
    end

    wire compare_clk;

    clock_gate u_compare_gate (
        .clk(clk),
        .enable(select_ready),
        .test_enable(scan_en),
        .gated_clk(compare_clk)
    );

    always @(posedge compare_clk)
        wins_pair <= lower_wins;

    // Ranks: number of candidates that beat each one
    reg [23:0] next_rank;
    reg [2:0] losses;
    integer i;
    integer j;
    integer q;

    always @(*) begin
        next_rank = 24'b0;
        for (i = 0; i < 8; i = i + 1) begin
            losses = 3'd0;
            q = 0;
            for (a = 0; a < 7; a = a + 1) begin
                for (b = a + 1; b < 8; b = b + 1) begin
                    if (a == i && !wins_pair[q])
                        losses = losses + 3'd1;
                    if (b == i && wins_pair[q])
                        losses = losses + 3'd1;
                    q = q + 1;
                end
            end
            next_rank[3*i+:3] = losses;
        end
    end

    wire rank_clk;

    clock_gate u_rank_gate (
        .clk(clk),
        .enable(compare_ready),
        .test_enable(scan_en),
        .gated_clk(rank_clk)
    );

    always @(posedge rank_clk)
        rank <= next_rank;

    // Slots 0 to 3 and the survivors beyond them
    reg [11:0] next_index;
    reg [3:0] next_valid;

    always @(*) begin
        next_index = 12'b0;
        next_valid = 4'b0;
        dropped_count = 3'd0;
        for (i = 0; i < 8; i = i + 1) begin
            for (j = 0; j < 4; j = j + 1) begin
                if (selected[i] && rank[3*i+:3] == j[2:0]) begin
                    next_valid[j] = 1'b1;
                    next_index[3*j+:3] = next_index[3*j+:3] | i[2:0];
                end
            end
            if (selected[i] && rank[3*i+2])
                dropped_count = dropped_count + 3'd1;
        end
    end

    wire slot_clk;

    clock_gate u_slot_gate (
        .clk(clk),
        .enable(rank_ready),
        .test_enable(scan_en),
        .gated_clk(slot_clk)
    );

    always @(posedge slot_clk) begin
        slot_index <= next_index;
        slot_valid <= next_valid;
    end

endmodule
