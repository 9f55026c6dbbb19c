// Write slot of the latency buffer. The slot counts crossings by time: a
// launched column 0 advances it when at least four edges have passed since
// the last advance, and without one it advances every eight edges, so it
// keeps counting while the links are lost. Each slot keeps a complete bit,
// and the number of advances since the first locked column 0 tells the
// readout when the accept latency has been filled. A column that a readout
// has still to read is not written, and its crossing then leaves the complete
// bit clear.
module write_slot #(
    parameter DEPTH = 32
) (
    input clk,
    input rst_n,
    input scan_en,
    input column_valid,
    input [2:0] column_number,
    input [2:0] col_column,
    input guarded,
    input [2:0] guarded_column,
    input [$clog2(DEPTH)-1:0] guarded_slot,
    output reg write_enable,
    output reg [$clog2(DEPTH)-1:0] slot,
    output reg [DEPTH-1:0] complete,
    output reg [$clog2(DEPTH)-1:0] slots_written
);

    localparam SLOT_BITS = $clog2(DEPTH);
    localparam [SLOT_BITS-1:0] LAST_SLOT = {SLOT_BITS{1'b1}};

    reg [2:0] since_advance;
    reg started;

    wire launch_column0 = column_valid & (column_number == 3'd0);
    wire advance = launch_column0 ? (since_advance >= 3'd3) : (since_advance == 3'd7);
    wire [SLOT_BITS-1:0] next_slot = slot + 1'b1;

    // Slot counter
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= 0;
            since_advance <= 3'd0;
            started <= 1'b0;
            slots_written <= 0;
        end else begin
            if (advance)
                slot <= slot + 1'b1;
            if (advance | launch_column0)
                since_advance <= 3'd0;
            else
                since_advance <= since_advance + 3'd1;
            if (launch_column0)
                started <= 1'b1;
            if (started & advance & (slots_written != LAST_SLOT))
                slots_written <= slots_written + 1'b1;
        end
    end

    // Buffer write enable
    // A column launched on the bus at an edge is written at the next edge,
    // into the slot that the launch edge leaves, so that slot is compared
    // with the guarded slot here and the enable is a register. A crossing is
    // written one column an edge and read one column every four edges, so
    // once a column is held back so are the later ones, column 7 included,
    // and the crossing never sets the complete bit.
    wire [SLOT_BITS-1:0] write_slot_next = advance ? next_slot : slot;
    wire column_blocked = guarded & (write_slot_next == guarded_slot) & (column_number >= guarded_column);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            write_enable <= 1'b0;
        else
            write_enable <= column_valid & ~column_blocked;
    end

    // Complete bits
    wire write_column7 = write_enable & (col_column == 3'd7);
    wire complete_clk;
    integer i;

    clock_gate u_clock_gate (
        .clk(clk),
        .enable(advance | write_column7),
        .test_enable(scan_en),
        .gated_clk(complete_clk)
    );

    always @(posedge complete_clk or negedge rst_n) begin
        if (!rst_n) begin
            complete <= 0;
        end else begin
            for (i = 0; i < DEPTH; i = i + 1) begin
                if (advance && next_slot == i[SLOT_BITS-1:0])
                    complete[i] <= 1'b0;
                else if (write_column7 && slot == i[SLOT_BITS-1:0])
                    complete[i] <= 1'b1;
            end
        end
    end

endmodule
