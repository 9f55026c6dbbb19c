// Four-word link FIFO of the aligner. The incoming word is written into the
// free entry every cycle whatever the aligner decides, and counts as
// appended; an empty FIFO shows the incoming word as its head at once.
// A disabled link is flushed and shows no head and zero energies.
module link_fifo (
    input clk,
    input rst_n,
    input scan_en,
    input enable,
    input in_valid,
    input [63:0] in_word,
    input pop,
    input flush,
    output full,
    output [2:0] fill,
    output head_valid,
    output [3:0] head_sequence,
    output [59:0] head_energy
);

    reg [2:0] count;
    reg [1:0] read_pointer;
    reg [63:0] entry0;
    reg [63:0] entry1;
    reg [63:0] entry2;
    reg [63:0] entry3;

    wire [1:0] write_pointer = read_pointer + count[1:0];
    wire empty = (count == 3'd0);

    assign full = count[2];
    assign fill = count + {2'b00, in_valid};
    assign head_valid = enable & (in_valid | ~empty);

    // Pointers. The pop decision comes late in the cycle, so both possible
    // counts are formed ahead of it and pop only selects between them.
    wire [2:0] count_if_pop = in_valid ? count : count - 3'd1;
    wire [2:0] count_if_kept = fill;
    wire [1:0] pointer_if_pop = read_pointer + 2'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 3'd0;
            read_pointer <= 2'd0;
        end else begin
            if (flush | ~enable)
                count <= 3'd0;
            else if (pop)
                count <= count_if_pop;
            else
                count <= count_if_kept;
            if (pop)
                read_pointer <= pointer_if_pop;
        end
    end

    // Storage
    wire [3:0] write_entry;
    wire [3:0] entry_clk;

    assign write_entry[0] = in_valid & ~full & (write_pointer == 2'd0);
    assign write_entry[1] = in_valid & ~full & (write_pointer == 2'd1);
    assign write_entry[2] = in_valid & ~full & (write_pointer == 2'd2);
    assign write_entry[3] = in_valid & ~full & (write_pointer == 2'd3);

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_entry
            clock_gate u_clock_gate (
                .clk(clk),
                .enable(write_entry[i]),
                .test_enable(scan_en),
                .gated_clk(entry_clk[i])
            );
        end
    endgenerate

    always @(posedge entry_clk[0])
        entry0 <= in_word;

    always @(posedge entry_clk[1])
        entry1 <= in_word;

    always @(posedge entry_clk[2])
        entry2 <= in_word;

    always @(posedge entry_clk[3])
        entry3 <= in_word;

    // Head
    reg [63:0] stored_head;

    always @(*) begin
        case (read_pointer)
            2'd0: stored_head = entry0;
            2'd1: stored_head = entry1;
            2'd2: stored_head = entry2;
            default: stored_head = entry3;
        endcase
    end

    wire select_input = enable & empty;
    wire select_stored = enable & ~empty;

    assign head_sequence = empty ? in_word[63:60] : stored_head[63:60];
    assign head_energy = (in_word[59:0] & {60{select_input}}) | (stored_head[59:0] & {60{select_stored}});

endmodule
