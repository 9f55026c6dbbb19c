// Logic that the metal-only ECO adds at the top for each seed tower of the
// peak check. The frozen netlist already compares the next crossing with
// the current one; the ECO widens that comparison by an equality, so that a
// plateau peaks at its later crossing, and moves every load of the old
// comparison onto the new net.
module peak_plateau_spares (
    input [11:0] current,
    input [11:0] newest,
    input next_greater,
    output next_not_less
);

    assign next_not_less = next_greater | (current == newest);

endmodule
