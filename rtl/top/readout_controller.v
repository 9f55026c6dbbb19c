// Readout controller. An accept is taken when no readout is in progress and
// the buffer has been filled for the accept latency; it then reads slot
// (S - L) mod 32 one column every four cycles through the pair 0 read port,
// and the readout path passes the column on from pair to pair.
module readout_controller (
    input clk,
    input rst_n,
    input scan_en,
    input l1a,
    input running,
    input [4:0] latency,
    input [4:0] slot,
    input [4:0] slots_written,
    input [31:0] complete,
    output reg read_enable,
    output reg [7:0] read_address,
    output reg incomplete,
    output reg accept_too_close,
    output reg accept_early,
    output reg readout_taken,
    output reg readout_incomplete
);

    reg accept;
    reg active;
    reg [4:0] step;
    reg [4:0] target;

    wire history_ready = running & (slots_written >= latency);
    wire take = accept & ~active & history_ready;
    wire [4:0] accept_slot = slot - latency;
    wire read_column = active & (step[1:0] == 2'd0);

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

endmodule
