// Link aligner. Each cycle it looks at the four FIFO heads, with the words
// sampled at the previous edge already appended, and takes exactly one action
// in priority order: overflow flush, excess-depth clear, drop of heads behind
// a newer head, release or discard of a matching column, or stall. A column
// 0 is released only from hunting and locks the aligner; while locked only
// the column after the last released one may leave.
module link_aligner (
    input clk,
    input rst_n,
    input scan_en,
    input [3:0] link_accept,
    input [3:0] word_valid,
    input [255:0] word_data,
    output reg locked,
    output releasing,
    output reg column_valid,
    output reg column_restart,
    output reg [2:0] column_number,
    output reg column_parity,
    output reg [3:0] column_links,
    output reg [239:0] column_energy,
    output reg [2:0] words_dropped,
    output reg [2:0] fifo_overflows,
    output reg realign
);

    wire [3:0] full;
    wire [3:0] head_valid;
    wire [11:0] fill;
    wire [15:0] head_sequence;
    wire [239:0] head_energy;
    wire [3:0] pop;
    wire [3:0] flush;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_fifo
            link_fifo u_link_fifo (
                .clk(clk),
                .rst_n(rst_n),
                .scan_en(scan_en),
                .enable(link_accept[k]),
                .in_valid(word_valid[k]),
                .in_word(word_data[64*k+63:64*k]),
                .pop(pop[k]),
                .flush(flush[k]),
                .full(full[k]),
                .fill(fill[3*k+2:3*k]),
                .head_valid(head_valid[k]),
                .head_sequence(head_sequence[4*k+3:4*k]),
                .head_energy(head_energy[60*k+59:60*k])
            );
        end
    endgenerate

    // Overflow
    wire [3:0] overflow = word_valid & full & link_accept;
    wire any_overflow = |overflow;

    // Excess depth
    wire any_link = |link_accept;
    wire [3:0] deep_link;

    assign deep_link[0] = ~link_accept[0] | (fill[2:0] >= 3'd2);
    assign deep_link[1] = ~link_accept[1] | (fill[5:3] >= 3'd2);
    assign deep_link[2] = ~link_accept[2] | (fill[8:6] >= 3'd2);
    assign deep_link[3] = ~link_accept[3] | (fill[11:9] >= 3'd2);

    wire deep = any_link & (&deep_link);

    // Heads behind a newer head
    reg [3:0] behind;
    reg [3:0] difference;
    integer a;
    integer b;

    always @(*) begin
        behind = 4'b0;
        for (b = 0; b < 4; b = b + 1) begin
            for (a = 0; a < 4; a = a + 1) begin
                difference = head_sequence[4*a+:4] - head_sequence[4*b+:4];
                if (a != b && head_valid[a] && head_valid[b] && !difference[3] && difference != 4'd0)
                    behind[b] = 1'b1;
            end
        end
    end

    wire any_behind = |behind;

    // Matching heads
    wire [3:0] sequence_masked0 = head_sequence[3:0] & {4{link_accept[0]}};
    wire [3:0] sequence_masked1 = head_sequence[7:4] & {4{link_accept[1]}};
    wire [3:0] sequence_masked2 = head_sequence[11:8] & {4{link_accept[2]}};
    wire [3:0] sequence_masked3 = head_sequence[15:12] & {4{link_accept[3]}};
    wire [3:0] common_sequence = sequence_masked0 | sequence_masked1 | sequence_masked2 | sequence_masked3;

    wire [3:0] same_sequence;

    assign same_sequence[0] = ~link_accept[0] | (head_sequence[3:0] == common_sequence);
    assign same_sequence[1] = ~link_accept[1] | (head_sequence[7:4] == common_sequence);
    assign same_sequence[2] = ~link_accept[2] | (head_sequence[11:8] == common_sequence);
    assign same_sequence[3] = ~link_accept[3] | (head_sequence[15:12] == common_sequence);

    wire every_head = &(head_valid | ~link_accept);
    wire match = any_link & every_head & (&same_sequence);

    // Action
    wire [3:0] expected_sequence = {column_parity, column_number} + 4'd1;
    wire in_order = locked & (common_sequence == expected_sequence);

    wire do_drop = ~any_overflow & ~deep & any_behind;
    wire do_match = ~any_overflow & ~deep & ~any_behind & match;
    wire do_stall = any_link & ~any_overflow & ~deep & ~any_behind & ~match;
    wire do_release = do_match & (in_order | (common_sequence[2:0] == 3'd0));

    assign releasing = do_release;

    assign flush = any_overflow ? overflow : {4{deep}};
    assign pop = do_drop ? behind : ({4{do_match}} & link_accept);

    // State and events
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            locked <= 1'b0;
            column_valid <= 1'b0;
            column_restart <= 1'b0;
            words_dropped <= 3'd0;
            fifo_overflows <= 3'd0;
            realign <= 1'b0;
        end else begin
            locked <= do_release;
            column_valid <= do_release;
            column_restart <= do_release & ~in_order;
            words_dropped <= do_drop ? ({2'b00, behind[0]} + {2'b00, behind[1]} + {2'b00, behind[2]} + {2'b00, behind[3]}) : 3'd0;
            fifo_overflows <= {2'b00, overflow[0]} + {2'b00, overflow[1]} + {2'b00, overflow[2]} + {2'b00, overflow[3]};
            realign <= (~any_overflow & deep) | (locked & do_match & ~in_order) | (locked & do_stall);
        end
    end

    // Released column
    wire column_clk;

    clock_gate u_clock_gate (
        .clk(clk),
        .enable(do_release),
        .test_enable(scan_en),
        .gated_clk(column_clk)
    );

    always @(posedge column_clk) begin
        column_number <= common_sequence[2:0];
        column_parity <= common_sequence[3];
        column_links <= link_accept;
        column_energy <= head_energy;
    end

endmodule
