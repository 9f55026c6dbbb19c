// Logic that the metal-only ECO adds at the top for each seed tower of the
// peak check. The frozen netlist already compares the next crossing with
// the current one; the ECO adds the equality of the two sums, so that a
// plateau peaks at its later crossing, and moves every load of the old
// comparison onto the new net. Which module a seed takes follows the
// polarity of the net where its comparison is taken over.

// Where the net carries "the next sum is greater"
module peak_plateau_spares (
    input [11:0] current,
    input [11:0] newest,
    input next_greater,
    output next_not_less
);

    assign next_not_less = next_greater | (current == newest);

endmodule

// Where the net carries "the current sum is not less than the next"
module peak_plateau_spares_inverted (
    input [11:0] current,
    input [11:0] newest,
    input not_below_next,
    output greater_than_next
);

    assign greater_than_next = not_below_next & (current != newest);

endmodule
