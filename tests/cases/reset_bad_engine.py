#!/usr/bin/env python3
"""Bad engine netlist for the reset check: the register behind cand_valid[0] cut from its reset."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import gate_netlist  # noqa: E402

source, target = sys.argv[1], sys.argv[2]
module = gate_netlist.read_modules(source)["cluster_engine"]
net = gate_netlist.Connectivity(module, {})

# Walk back from the port through buffers to its register
driver = "cand_valid[0]"
for _ in range(16):
    kind, instance, pin = net.driver[driver]
    if "RESET_B" in net.instance[instance].pins:
        break
    driver = net.net_of(instance, "A")
else:
    sys.exit("no register with a reset drives cand_valid[0]")

with open(source) as handle:
    text = handle.read()
start = re.search(r"\\?" + re.escape(instance) + r"\s+\(", text)
end = text.index(";", start.end())
statement = re.sub(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", text[start.start():end])
with open(target, "w") as handle:
    handle.write(text[:start.start()] + statement + text[end:])
