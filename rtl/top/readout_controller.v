// Readout controller. An accept is taken when no readout is in progress and
// the buffer has been filled for the accept latency; it then reads slot
// (S - L) mod DEPTH one column every four cycles through the pair 0 read port,
// and the readout path passes the column on from pair to pair. The columns
// of the slot that pair 3 has still to read are reported as guarded, so that
// the write slot does not write them before they are read.
module readout_controller #(
    parameter DEPTH = 32
) (
    input clk,
    input rst_n,
    input scan_en,
    input l1a,
    input running,
    input [$clog2(DEPTH)-1:0] latency,
    input [$clog2(DEPTH)-1:0] slot,
    input [$clog2(DEPTH)-1:0] slots_written,
    input [DEPTH-1:0] complete,
    output reg read_enable,
    output reg [$clog2(DEPTH)+2:0] read_address,
    output reg incomplete,
    output reg accept_too_close,
    output reg accept_early,
    output reg readout_taken,
    output reg readout_incomplete,
    output guarded,
    output [2:0] guarded_column,
    output reg [$clog2(DEPTH)-1:0] guarded_slot
);

    localparam SLOT_BITS = $clog2(DEPTH);

    reg accept;
    reg active;
    reg [4:0] step;
    reg [SLOT_BITS-1:0] target;

    wire history_ready = running & (slots_written >= latency);
    wire take = accept & ~active & history_ready;
    wire [SLOT_BITS-1:0] accept_slot = slot - latency;
    wire read_column = active & (step[1:0] == 2'd0);
    wire guard_start = active & (step == 5'd3);

    // Accept register and sequencing
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accept <= 1'b0;
            active <= 1'b0;
            step <= 5'd0;
            read_enable <= 1'b0;
            accept_too_close <= 1'b0;
            accept_early <= 1'b0;
            readout_taken <= 1'b0;
            readout_incomplete <= 1'b0;
        end else begin
            accept <= l1a;
            if (take)
                active <= 1'b1;
            else if (step == 5'd30)
                active <= 1'b0;
            if (take)
                step <= 5'd0;
            else if (active)
                step <= step + 5'd1;
            read_enable <= read_column;
            accept_too_close <= accept & active;
            accept_early <= accept & ~history_ready;
            readout_taken <= take;
            readout_incomplete <= take & ~complete[accept_slot];
        end
    end

    // Accepted slot and its complete bit
    wire take_clk;

    clock_gate u_take_gate (
        .clk(clk),
        .enable(take),
        .test_enable(scan_en),
        .gated_clk(take_clk)
    );

    always @(posedge take_clk) begin
        target <= accept_slot;
        incomplete <= ~complete[accept_slot];
    end

    // Pair 0 read address
    wire address_clk;

    clock_gate u_address_gate (
        .clk(clk),
        .enable(read_column),
        .test_enable(scan_en),
        .gated_clk(address_clk)
    );

    always @(posedge address_clk)
        read_address <= {target, step[4:2]};

    // Guarded columns
    // Pair 3 latches the address of column c 8 + 4c edges after the take, so
    // a column of the slot read that is launched 7 + 4c edges after the take
    // or earlier would be written no later than it is read. guard_step
    // becomes 1 four edges after the take and counts up to 31, and a launch
    // sees columns guard_step[4:2] to 7 as guarded. The slot has its own copy
    // because the next take can come before pair 3 has finished. The write
    // slot needs five advances, at least 16 edges, to reach the slot read.
    reg [4:0] guard_step;
    wire guard_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            guard_step <= 5'd0;
        else if (guard_start)
            guard_step <= 5'd1;
        else if (guarded)
            guard_step <= guard_step + 5'd1;
    end

    assign guarded = (guard_step != 5'd0);
    assign guarded_column = guard_step[4:2];

    clock_gate u_guard_gate (
        .clk(clk),
        .enable(guard_start),
        .test_enable(scan_en),
        .gated_clk(guard_clk)
    );

    always @(posedge guard_clk)
        guarded_slot <= target;

endmodule
