#!/usr/bin/env python3
"""Instances that an ECO touched, from the DEFs of the start and the ECO'd database."""

import argparse
import fnmatch
import math
import re
import sys
from collections import Counter

FILL = "sky130_fd_sc_hd__fill_*"
TAP = "sky130_fd_sc_hd__tapvpwrvgnd_*"


def sections(path):
    """The DEF's die area and its COMPONENTS, PINS and NETS sections as text."""
    with open(path) as file:
        text = file.read()
    found = {}
    area = re.search(r"^DIEAREA (.*);$", text, re.M)
    if not area:
        raise ValueError(f"{path}: no DIEAREA")
    found["DIEAREA"] = area.group(1).strip()
    for name in ("COMPONENTS", "PINS", "NETS"):
        match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.M | re.S)
        if not match:
            raise ValueError(f"{path}: no {name} section")
        found[name] = (int(match.group(1)), match.group(2))
    return found


def components(path, count, text):
    """{name: (master, place)} with place as (status, x, y, orientation)."""
    found = {}
    for statement in text.split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 3:
            raise ValueError(f"{path}: unread component {statement.strip()[:80]}")
        name, master = tokens[1], tokens[2]
        place = ("UNPLACED",)
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "FIRM", "COVER"):
                if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                    raise ValueError(f"{path}: unread place of {name}")
                place = (token, int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
        found[name] = (master, place)
    if len(found) != count:
        raise ValueError(f"{path}: {len(found)} components read, the section says {count}")
    return found


def connections(path, count, text):
    """{instance: {pin: net}} from the NETS section; ports are left out."""
    pins = {}
    nets = 0
    for statement in text.split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise ValueError(f"{path}: unread net {statement.strip()[:80]}")
        nets += 1
        net = tokens[1]
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            if index + 3 >= len(tokens) or tokens[index + 3] != ")":
                raise ValueError(f"{path}: unread connection of net {net}")
            instance, pin = tokens[index + 1], tokens[index + 2]
            if instance != "PIN":
                pins.setdefault(instance, {})[pin] = net
            index += 4
        if index < len(tokens) and tokens[index] != "+":
            raise ValueError(f"{path}: unread connection of net {net}")
    if nets != count:
        raise ValueError(f"{path}: {nets} nets read, the section says {count}")
    return pins


def physical(master):
    return fnmatch.fnmatch(master, FILL) or fnmatch.fnmatch(master, TAP)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start", help="DEF of the signed-off database")
    parser.add_argument("changed", help="DEF of the ECO'd database")
    parser.add_argument("--share", type=float, default=2.0,
                        help="allowed share of the start's placed cells, in percent")
    arguments = parser.parse_args()

    try:
        start = sections(arguments.start)
        changed = sections(arguments.changed)
        start_cells = components(arguments.start, *start["COMPONENTS"])
        changed_cells = components(arguments.changed, *changed["COMPONENTS"])
        start_pins = connections(arguments.start, *start["NETS"])
        changed_pins = connections(arguments.changed, *changed["NETS"])
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    failed = False
    if start["DIEAREA"] != changed["DIEAREA"]:
        print(f"FAIL: outline changed from {start['DIEAREA']} to {changed['DIEAREA']}")
        failed = True
    if start["PINS"] != changed["PINS"]:
        print("FAIL: pins changed")
        failed = True

    # Logic cells by name. A cell counts once, whether added, removed,
    # resized (another master), moved (another place or orientation) or
    # reconnected (any pin on another net).
    placed = sum(1 for master, _ in start_cells.values() if not physical(master))
    limit = math.floor(placed * arguments.share / 100)
    kinds = {kind: set() for kind in ("added", "removed", "resized", "moved", "reconnected")}
    for name, (master, place) in changed_cells.items():
        if physical(master):
            continue
        if name not in start_cells:
            kinds["added"].add(name)
            continue
        start_master, start_place = start_cells[name]
        if start_master != master:
            kinds["resized"].add(name)
        if start_place[1:] != place[1:]:
            kinds["moved"].add(name)
        if start_pins.get(name, {}) != changed_pins.get(name, {}):
            kinds["reconnected"].add(name)
    for name, (master, _) in start_cells.items():
        if not physical(master) and name not in changed_cells:
            kinds["removed"].add(name)
    touched = set().union(*kinds.values())

    # Fill and taps apart, by master and place, since fill is laid again
    # under new names
    def laid(cells, pattern):
        return Counter((master, place) for master, place in cells.values() if fnmatch.fnmatch(master, pattern))

    print(f"placed cells of the start, taps and fill apart: {placed}")
    print(f"touched instances: {len(touched)} of at most {limit} ({arguments.share:g}%)")
    for kind, names in kinds.items():
        print(f"  {kind}: {len(names)}")
    for label, pattern in (("fill", FILL), ("taps", TAP)):
        before = laid(start_cells, pattern)
        after = laid(changed_cells, pattern)
        gone = sum((before - after).values())
        new = sum((after - before).values())
        print(f"{label}: {sum(before.values())} before, {sum(after.values())} after, "
              f"{gone} removed or moved, {new} added or moved")

    if len(touched) > limit:
        print(f"FAIL: {len(touched)} instances touched, above the limit of {limit}")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
