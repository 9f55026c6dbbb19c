#!/usr/bin/env python3
"""Bad ECO for the touched-instance check: a DEF with 400 logic cells moved one site east."""

import sys

source, target = sys.argv[1], sys.argv[2]
count = int(sys.argv[3]) if len(sys.argv) > 3 else 400
site = 460

moved = 0
inside = False
with open(source) as before, open(target, "w") as after:
    for line in before:
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        tokens = line.split()
        if inside and moved < count and tokens[:1] == ["-"] and "PLACED" in tokens \
                and "__fill_" not in tokens[2] and "__tapvpwrvgnd_" not in tokens[2]:
            at = tokens.index("PLACED")
            tokens[at + 2] = str(int(tokens[at + 2]) + site)
            line = "    " + " ".join(tokens) + "\n"
            moved += 1
        after.write(line)

if moved != count:
    sys.exit(f"only {moved} cells moved")
