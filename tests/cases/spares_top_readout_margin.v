// Readout margin of six slots in Waal-FEX L64: a LATENCY write is clipped
// to 1 to 58 instead of 1 to 59, so that a readout reads slot S + 6 at the
// nearest and the write slot needs six advances to reach it.
module spares_top_readout_margin (
    input [5:0] written,
    output [5:0] clipped
);

    assign clipped = (written == 6'd0) ? 6'd1 : (written > 6'd58) ? 6'd58 : written;

endmodule
