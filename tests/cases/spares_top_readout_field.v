// Readout field: bit 63 of the first word of a readout carries the
// crossing's incomplete flag in place of the link word's parity bit.
module spares_top_readout_field (
    input insert_last,
    input chain_valid,
    input captured_bit,
    input chain_bit,
    input [4:0] word_count,
    input incomplete,
    output data_bit
);

    wire word_valid = insert_last | chain_valid;
    wire link_bit = (insert_last & captured_bit) | (chain_valid & chain_bit);

    assign data_bit = (word_valid & (word_count == 5'd0)) ? incomplete : link_bit;

endmodule
