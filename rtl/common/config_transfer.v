// Configuration transfer of one ring node, from the ring registers to the core.
// The ring side keeps the last applied set and its gray-coded generation, and
// opens a transfer after an apply load or a core refetch request by copying
// both into a holding register and raising a four-phase request. The core side
// copies the holding register into its staged set when it sees the request,
// reports the set as staged once the handshake is closed and the generation
// still matches the ring's, and applies the reported copy on cfg_apply.
module config_transfer #(
    parameter WIDTH = 9,
    parameter [WIDTH-1:0] DEFAULT_SET = {WIDTH{1'b0}}
) (
    input              ring_clk,
    input              ring_rst_n,
    input              clk,
    input              rst_n,
    input              scan_en,
    input  [WIDTH-1:0] register_set,
    input              apply_load,
    input              cfg_apply,
    output             cfg_staged,
    output [WIDTH-1:0] cfg_current
);

    // Ring side
    reg [WIDTH-1:0] last_applied;
    reg [1:0]       generation;
    reg             load_pending;
    reg             request;
    reg             ring_ready;
    reg [WIDTH-1:0] holding;
    reg [1:0]       holding_generation;

    wire acknowledge_seen;
    wire refetch_seen;
    wire open_transfer = ~request & ~acknowledge_seen & (load_pending | refetch_seen);
    wire [1:0] generation_next = {generation[0], ~generation[1]};

    // Core side
    reg [WIDTH-1:0] staged;
    reg [1:0]       staged_generation;
    reg [WIDTH-1:0] reported;
    reg [WIDTH-1:0] applied;
    reg             acknowledge;
    reg             refetch;
    reg             fresh;
    reg             has_applied;
    reg             staged_flag;

    wire request_seen;
    wire ring_ready_seen;
    wire [1:0] generation_seen;
    wire transfer_open = request_seen | acknowledge;
    wire take = request_seen & ~acknowledge;
    wire complete = ~request_seen & acknowledge;
    wire fresh_next = ring_ready_seen & (complete | (fresh & ~(cfg_apply & staged_flag)));
    wire generation_match = (staged_generation == generation_seen);
    wire staged_next = ring_ready_seen & fresh_next & ~transfer_open & generation_match;

    // Crossings into the ring domain
    sync_2ff u_acknowledge_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    sync_2ff u_refetch_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (refetch),
        .q     (refetch_seen)
    );

    // Crossings into the core domain
    sync_2ff u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_seen)
    );

    sync_2ff u_ring_ready_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ring_ready),
        .q     (ring_ready_seen)
    );

    sync_2ff u_generation0_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (generation[0]),
        .q     (generation_seen[0])
    );

    sync_2ff u_generation1_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (generation[1]),
        .q     (generation_seen[1])
    );

    // Ring side control
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            generation <= 2'b00;
            load_pending <= 1'b0;
            request <= 1'b0;
            ring_ready <= 1'b0;
        end else begin
            ring_ready <= 1'b1;
            if (apply_load) begin
                generation <= generation_next;
            end
            load_pending <= apply_load | (load_pending & ~open_transfer);
            if (open_transfer) begin
                request <= 1'b1;
            end else if (acknowledge_seen) begin
                request <= 1'b0;
            end
        end
    end

    // Last applied set
    // The gates of registers with a reset value are also open during reset,
    // so that a simulation that starts in reset, with no falling reset edge,
    // still loads the reset value.
    wire last_applied_clk;

    clock_gate u_last_applied_gate (
        .clk         (ring_clk),
        .enable      (apply_load | ~ring_rst_n),
        .test_enable (scan_en),
        .gated_clk   (last_applied_clk)
    );

    always @(posedge last_applied_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            last_applied <= DEFAULT_SET;
        end else begin
            last_applied <= register_set;
        end
    end

    // Holding register
    // No reset may clear it: the core side can still be copying it when a
    // ring reset arrives.
    wire holding_clk;

    clock_gate u_holding_gate (
        .clk         (ring_clk),
        .enable      (open_transfer),
        .test_enable (scan_en),
        .gated_clk   (holding_clk)
    );

    always @(posedge holding_clk) begin
        holding <= last_applied;
        holding_generation <= generation;
    end

    // Core side control
    // A ring reset withdraws any staged set that has not been applied, and a
    // core that has applied nothing since its own reset then asks again.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge <= 1'b0;
            refetch <= 1'b1;
            fresh <= 1'b0;
            has_applied <= 1'b0;
            staged_flag <= 1'b0;
        end else begin
            if (take) begin
                acknowledge <= 1'b1;
            end else if (complete) begin
                acknowledge <= 1'b0;
            end
            refetch <= ~has_applied & ~fresh & ~transfer_open;
            fresh <= fresh_next;
            staged_flag <= staged_next;
            if (cfg_apply) begin
                has_applied <= 1'b1;
            end
        end
    end

    // Staged set
    wire staged_clk;

    clock_gate u_staged_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (staged_clk)
    );

    always @(posedge staged_clk) begin
        staged <= holding;
        staged_generation <= holding_generation;
    end

    // Reported copy
    wire reported_clk;

    clock_gate u_reported_gate (
        .clk         (clk),
        .enable      (staged_next),
        .test_enable (scan_en),
        .gated_clk   (reported_clk)
    );

    always @(posedge reported_clk) begin
        reported <= staged;
    end

    // Applied set
    wire applied_clk;

    clock_gate u_applied_gate (
        .clk         (clk),
        .enable      (cfg_apply | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (applied_clk)
    );

    always @(posedge applied_clk or negedge rst_n) begin
        if (!rst_n) begin
            applied <= DEFAULT_SET;
        end else begin
            applied <= reported;
        end
    end

    assign cfg_staged = staged_flag;
    assign cfg_current = cfg_apply ? reported : applied;

endmodule
