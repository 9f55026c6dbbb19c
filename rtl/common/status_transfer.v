// Status transfer from the core to the ring side of the top node.
// The core side takes a snapshot of the counters and state into a holding
// register and raises a four-phase request; the ring side copies the snapshot
// when it sees the request. The loop repeats without pause, so the ring-side
// copy is refreshed about every 0.7 us. While the ring side sees the core in
// reset, it holds its copy cleared, as the core's counters and state are.
module status_transfer #(
    parameter WIDTH = 146
) (
    input                  clk,
    input                  rst_n,
    input                  ring_clk,
    input                  ring_rst_n,
    input                  scan_en,
    input      [WIDTH-1:0] core_status,
    output reg [WIDTH-1:0] ring_status
);

    // Core side
    reg             running;
    reg             request;
    reg [WIDTH-1:0] snapshot;

    wire acknowledge_seen;
    wire take_snapshot = running & ~request & ~acknowledge_seen;

    // Ring side
    reg acknowledge;

    wire request_seen;
    wire running_seen;

    sync_2ff u_request_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (request),
        .q     (request_seen)
    );

    // The core's reset is seen through its running flag, a core register, so
    // that the copy's clock gate never sees an enable that changes
    // asynchronously to ring_clk.
    sync_2ff u_running_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (running),
        .q     (running_seen)
    );

    sync_2ff u_acknowledge_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (acknowledge),
        .q     (acknowledge_seen)
    );

    // Core side control
    // The snapshot is not taken during a core reset, because the ring side
    // may still copy it for a request that the reset cut short.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running <= 1'b0;
            request <= 1'b0;
        end else begin
            running <= 1'b1;
            if (take_snapshot) begin
                request <= 1'b1;
            end else if (acknowledge_seen) begin
                request <= 1'b0;
            end
        end
    end

    // Snapshot
    wire snapshot_clk;

    clock_gate u_snapshot_gate (
        .clk         (clk),
        .enable      (take_snapshot),
        .test_enable (scan_en),
        .gated_clk   (snapshot_clk)
    );

    always @(posedge snapshot_clk) begin
        snapshot <= core_status;
    end

    // Ring side control
    wire take_copy = request_seen & ~acknowledge;
    wire clear_copy = ~running_seen;

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            acknowledge <= 1'b0;
        end else begin
            if (take_copy) begin
                acknowledge <= 1'b1;
            end else if (!request_seen) begin
                acknowledge <= 1'b0;
            end
        end
    end

    // Ring-side copy
    // The gate is also open during reset, so that a simulation that starts in
    // reset, with no falling reset edge, still clears the copy.
    wire copy_clk;

    clock_gate u_copy_gate (
        .clk         (ring_clk),
        .enable      (take_copy | clear_copy | ~ring_rst_n),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    always @(posedge copy_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_status <= {WIDTH{1'b0}};
        end else if (clear_copy) begin
            ring_status <= {WIDTH{1'b0}};
        end else begin
            ring_status <= snapshot;
        end
    end

endmodule
