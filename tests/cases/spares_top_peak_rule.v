// Peak rule of one seed changed to "not less than the previous crossing":
// the register that remembers the comparison takes newest >= current
// instead of newest > current, built new from the two sums.
module spares_top_peak_rule (
    input [11:0] current,
    input [11:0] newest,
    output above_next
);

    assign above_next = ~(current > newest);

endmodule
