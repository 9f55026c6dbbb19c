#!/usr/bin/env python3
"""Bad engine netlist for the scan shift check: chain 2 cut, one chain 1 flop out of shift,
and a spare cluster of two flops, one tied off as the spare plan says and one clocked by clk."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_shift  # noqa: E402


def reconnect(text, instance, pin, net):
    """Connect one pin of one instance to another net."""
    start = re.search(r"\\?" + re.escape(instance) + r"\s+\(", text)
    if start is None:
        sys.exit(f"no instance {instance}")
    end = text.index(";", start.end())
    statement, count = re.subn(r"\." + pin + r"\([^)]*\)", f".{pin}({net})", text[start.start():end])
    if count != 1:
        sys.exit(f"{instance} has no pin {pin}")
    return text[:start.start()] + statement + text[end:]


source, target = sys.argv[1], sys.argv[2]
level = scan_shift.load_level(source, [])
with open(source) as handle:
    text = handle.read()

# The 100th flop of chain 2 takes a constant on SCD, so the chain ends after 99
text = reconnect(text, level.chains[2]["flops"][99], "SCD", "1'b0")

# The 50th flop of chain 1 keeps its functional input in shift, which the
# netlist's structure does not show and only the simulation finds
text = reconnect(text, level.chains[1]["flops"][49], "SCE", "1'b0")

# A spare cluster: spare_1_sdfrtp_1_1 is tied off as planned and stays off
# the chains; spare_1_sdfrtp_1_2 is clocked by clk, as a change that used it
# would clock it, and so must be reported as a scan flop on no chain
spares = """
  wire spare_1_low;
  wire spare_1_high;
  sky130_fd_sc_hd__conb_1 spare_1_tie (.HI(spare_1_high), .LO(spare_1_low));
  sky130_fd_sc_hd__sdfrtp_1 spare_1_sdfrtp_1_1 (.D(spare_1_low), .RESET_B(spare_1_high),
    .SCD(spare_1_low), .SCE(spare_1_low), .CLK(spare_1_low));
  sky130_fd_sc_hd__sdfrtp_1 spare_1_sdfrtp_1_2 (.D(spare_1_low), .RESET_B(spare_1_high),
    .SCD(spare_1_low), .SCE(spare_1_low), .CLK(clk));
"""
end = text.rindex("endmodule")
text = text[:end] + spares + text[end:]

with open(target, "w") as handle:
    handle.write(text)
