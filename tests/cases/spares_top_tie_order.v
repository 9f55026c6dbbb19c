// Sorter tie order: of the two seeds of one engine, a tie now goes to
// eta 3. The frozen comparison of the pair (lower key not less than the
// higher one) loses where both keys, the selection bit and the energy,
// are equal.
module spares_top_tie_order (
    input [16:0] lower_key,
    input [16:0] higher_key,
    input lower_not_less,
    output lower_wins
);

    assign lower_wins = lower_not_less & (lower_key != higher_key);

endmodule
