#!/usr/bin/env python3
"""Compare two LEF abstracts of one block in outline and pins.

Usage: scripts/lef_compare.py SIGNED_OFF.lef OTHER.lef

Size, origin, and every pin's direction, use, layers and shapes must be
equal; obstructions may differ. Each difference is printed as a FAIL line.
"""
import re
import sys


def read(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M)
    if len(macros) != 1:
        sys.exit(f"FAIL: {path} holds {len(macros)} macros, expected one")
    name, body = macros[0]
    outline = {}
    for key in ("SIZE", "ORIGIN", "CLASS"):
        found = re.search(rf"^\s*{key}\s+(.*?)\s*;", body, re.M)
        outline[key] = " ".join(found.group(1).split()) if found else None
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", body, re.S | re.M):
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        attributes = tuple(" ".join(line.replace(";", "").split()) for line in pin_body.splitlines()
                           if line.split() and line.split()[0] in ("DIRECTION", "USE"))
        pins[pin] = (attributes, sorted(shapes))
    if not pins:
        sys.exit(f"FAIL: no pin read from {path}")
    return name, outline, pins


signed, other = sys.argv[1], sys.argv[2]
name_a, outline_a, pins_a = read(signed)
name_b, outline_b, pins_b = read(other)
faults = []
if name_a != name_b:
    faults.append(f"macro {name_a} against {name_b}")
for key in outline_a:
    if outline_a[key] != outline_b[key]:
        faults.append(f"{key} {outline_a[key]} against {outline_b[key]}")
for pin in sorted(set(pins_a) | set(pins_b)):
    if pin not in pins_b:
        faults.append(f"pin {pin} missing in {other}")
    elif pin not in pins_a:
        faults.append(f"pin {pin} not in {signed}")
    elif pins_a[pin] != pins_b[pin]:
        faults.append(f"pin {pin} differs: {pins_a[pin]} against {pins_b[pin]}")
for fault in faults:
    print(f"FAIL: {fault}")
if faults:
    sys.exit(1)
print(f"PASS: {name_b} has the outline ({outline_b['SIZE']}) and the {len(pins_b)} pins of {signed}")
