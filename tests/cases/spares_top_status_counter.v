// Status counter 4 counts crossings that dropped a candidate rather than
// the candidates dropped. Its clock gate already opens only on a step
// below saturation, so the next count is the count plus one.
module spares_top_status_counter (
    input [15:0] count,
    output [15:0] next_count
);

    assign next_count = count + 16'd1;

endmodule
