#!/usr/bin/env python3
"""Corner ratios of the kit's flops and buffers, the SRAM view scaled by them, and the summary."""

import argparse
import math
import re
import statistics
import sys
from collections import defaultdict
from pathlib import Path

KIT = "sky130_fd_sc_hd__"
TYPICAL = "tt_025C_1v80"
CORNERS = {"ss_100C_1v60": "late", "ff_n40C_1v95": "early"}

# Cells whose ratios stand in for the SRAM's: the flop types of the top
# (the column bus launch and the read capture flops are sdfxtp_1) and the
# buffers of its repair
FLOPS = ["dfxtp_1", "sdfxtp_1", "sdfxtp_2", "sdfrtp_1"]
BUFFERS = ["buf_1", "buf_2", "buf_4", "buf_8"]

# Hold values closer to zero than this give no usable ratio
HOLD_FLOOR_NS = 0.010

# SRAM path groups and the order of the summary
GROUPS = ["write", "request", "read"]
MODES = ["func", "shift"]
CHECKS = ["setup", "hold"]


class Failure(Exception):
    pass


# Liberty reading

TOKEN = re.compile(r'\s*(?:/\*.*?\*/|\\\n|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"\\]+))', re.S)


def tokens(text):
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                break
            raise Failure(f"unreadable Liberty text near: {text[position:position + 60]!r}")
        position = match.end()
        string, punctuation, word = match.groups()
        if string is not None:
            found.append(("string", string[1:-1]))
        elif punctuation is not None:
            found.append((punctuation, punctuation))
        elif word is not None:
            found.append(("word", word))
    return found


def parse_group(items, index):
    """One group from its name: (name, arguments, attributes, children), next index."""
    name = items[index][1]
    if items[index + 1][0] != "(":
        raise Failure(f"group {name} without arguments")
    index += 2
    arguments = []
    while items[index][0] != ")":
        if items[index][0] != ",":
            arguments.append(items[index][1])
        index += 1
    index += 1
    if items[index][0] != "{":
        raise Failure(f"group {name} without a body")
    index += 1
    attributes = defaultdict(list)
    children = []
    while items[index][0] != "}":
        key = items[index][1]
        following = items[index + 1][0]
        if following == ":":
            index += 2
            value = []
            while items[index][0] != ";":
                value.append(items[index][1])
                index += 1
            attributes[key].append(" ".join(value))
            index += 1
        elif following == "(":
            close = index + 2
            depth = 1
            while depth:
                if items[close][0] == "(":
                    depth += 1
                elif items[close][0] == ")":
                    depth -= 1
                close += 1
            if close < len(items) and items[close][0] == "{":
                child, index = parse_group(items, index)
                children.append(child)
            else:
                attributes[key].append([item[1] for item in items[index + 2:close - 1] if item[0] != ","])
                index = close
                if index < len(items) and items[index][0] == ";":
                    index += 1
        else:
            raise Failure(f"unexpected Liberty statement at {key} {items[index + 1][1]}")
    return (name, arguments, attributes, children), index + 1


def cell_group(text, cell, path):
    start = text.find(f'cell ("{cell}")')
    if start < 0:
        raise Failure(f"{path} has no cell {cell}")
    depth = 0
    end = text.index("{", start)
    while True:
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                break
        end += 1
    group, _ = parse_group(tokens(text[start:end + 1]), 0)
    return group


def numbers(strings):
    return [float(value) for string in strings for value in string.split(",") if value.strip()]


def templates(text):
    found = {}
    for match in re.finditer(r'lu_table_template\s*\("?(\w+)"?\)\s*\{(.*?)\}', text, re.S):
        found[match.group(1)] = re.findall(r'variable_\d\s*:\s*"?(\w+)"?', match.group(2))
    return found


class Table:
    def __init__(self, group, variables):
        name, arguments, attributes, _ = group
        self.variables = variables
        self.index = [numbers(attributes[f"index_{n}"][0]) for n in (1, 2)]
        rows = [numbers([row]) for row in attributes["values"][0]]
        if len(rows) != len(self.index[0]) or any(len(row) != len(self.index[1]) for row in rows):
            raise Failure(f"table {name} ({arguments}) has values that don't fit its indices")
        self.values = rows

    def at(self, first, second):
        """Bilinear lookup, extrapolated beyond the edge as the timer does."""
        def bracket(axis, value):
            upper = next((n for n in range(1, len(axis)) if axis[n] >= value), len(axis) - 1)
            lower = upper - 1
            return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])

        row, row_next, row_part = bracket(self.index[0], first)
        column, column_next, column_part = bracket(self.index[1], second)
        near = self.values[row][column] + column_part * (self.values[row][column_next] - self.values[row][column])
        far = self.values[row_next][column] + column_part * (self.values[row_next][column_next] - self.values[row_next][column])
        value = near + row_part * (far - near)
        points = (f"{self.variables[0]} {self.index[0][row]:g}-{self.index[0][row_next]:g}, "
                  f"{self.variables[1]} {self.index[1][column]:g}-{self.index[1][column_next]:g}")
        return value, points


def arcs(library, cell, point):
    """Figures of one cell at the table point: {(arc, kind, edge): (value, points)}."""
    text, path, layouts = library
    _, _, _, pins = cell_group(text, KIT + cell, path)
    found = {}
    for pin_name, pin_arguments, _, timings in pins:
        if pin_name != "pin":
            continue
        for timing_name, _, attributes, tables in timings:
            if timing_name != "timing":
                continue
            related = attributes["related_pin"][0] if attributes["related_pin"] else ""
            kind = attributes["timing_type"][0] if attributes["timing_type"] else "combinational"
            if attributes["when"] or attributes["sdf_cond"]:
                continue
            arc = f"{related}->{pin_arguments[0]}"
            for table in tables:
                table_name, table_arguments = table[0], table[1]
                edge = "rise" if "rise" in table_name else "fall"
                if kind in ("rising_edge", "combinational") and table_name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
                    measure = "delay" if table_name.startswith("cell") else "transition"
                    variables = layouts[table_arguments[0]]
                    first, second = point["delay_slew"], point["load"]
                    if kind == "rising_edge":
                        first = point["clock_slew"]
                    if variables != ["input_net_transition", "total_output_net_capacitance"]:
                        raise Failure(f"{cell} {arc} {table_name}: unexpected table variables {variables}")
                elif kind in ("setup_rising", "hold_rising") and table_name in ("rise_constraint", "fall_constraint"):
                    measure = kind.split("_")[0]
                    variables = layouts[table_arguments[0]]
                    if variables != ["related_pin_transition", "constrained_pin_transition"]:
                        raise Failure(f"{cell} {arc} {table_name}: unexpected table variables {variables}")
                    first, second = point["clock_slew"], point["data_slew"]
                else:
                    continue
                found[(arc, measure, edge)] = Table(table, variables).at(first, second)
    return found


def read_library(directory, corner):
    path = Path(directory) / f"{KIT}{corner}.lib"
    try:
        text = path.read_text()
    except OSError as error:
        raise Failure(f"cell library {path} can't be read: {error.strerror}")
    return text, path, templates(text)


# Table point from the routed top

def table_point(pins_path, corner):
    """Median clock slew, data slew and read data load over the SRAM pins."""
    figures = defaultdict(list)
    try:
        lines = Path(pins_path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"SRAM pin figures {pins_path} can't be read: {error.strerror}")
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("clock_slew", "input_slew", "output_load"):
            raise Failure(f"{pins_path}:{number}: unparsed line: {line!r}")
        if fields[0] != corner:
            raise Failure(f"{pins_path}:{number}: figure of corner {fields[0]}, expected {corner}")
        try:
            figures[fields[1]].append(float(fields[3]))
        except ValueError:
            raise Failure(f"{pins_path}:{number}: unparsed value: {line!r}")
    for kind in ("clock_slew", "input_slew", "output_load"):
        if not figures[kind]:
            raise Failure(f"{pins_path} gives no {kind} of an SRAM pin")
    spans = {kind: (min(values), statistics.median(values), max(values)) for kind, values in figures.items()}
    point = {
        "clock_slew": spans["clock_slew"][1],
        "data_slew": spans["input_slew"][1],
        "delay_slew": spans["input_slew"][1],
        "load": spans["output_load"][1],
    }
    return point, spans


# Ratios

def ratios(kit, corner, point):
    typical = read_library(kit, TYPICAL)
    other = read_library(kit, corner)
    rows = []
    for cell in FLOPS + BUFFERS:
        base = arcs(typical, cell, point)
        scaled = arcs(other, cell, point)
        if not base or set(base) != set(scaled):
            raise Failure(f"{cell}: arcs differ between {TYPICAL} and {corner}, or none found")
        for key in sorted(base):
            arc, measure, edge = key
            if cell in BUFFERS and measure not in ("delay", "transition"):
                continue
            if cell in FLOPS and arc != ("CLK->D" if measure in ("setup", "hold") else "CLK->Q"):
                continue
            typical_value, points = base[key]
            corner_value, _ = scaled[key]
            usable = True
            if measure == "hold":
                usable = abs(typical_value) >= HOLD_FLOOR_NS and typical_value * corner_value > 0
            elif typical_value <= 0:
                raise Failure(f"{cell} {arc} {measure} {edge}: {typical_value:.4f} ns at {TYPICAL} gives no ratio")
            ratio = corner_value / typical_value if usable else math.nan
            rows.append((cell, arc, measure, edge, typical_value, corner_value, ratio, points))
    return rows


def chosen(rows, side, sram_hold):
    """One ratio for each measure, taken where it costs the SRAM paths most."""
    picks = {}
    for measure in ("delay", "transition", "setup", "hold"):
        values = [row[6] for row in rows if row[2] == measure and not math.isnan(row[6])]
        if not values:
            raise Failure(f"no usable {measure} ratio")
        if measure in ("delay", "transition"):
            picks[measure] = max(values) if side == "late" else min(values)
        elif measure == "setup":
            picks[measure] = max(values)
        else:
            picks[measure] = min(values) if sram_hold < 0 else max(values)
    return picks


# Scaled SRAM view

SCALED_TABLES = {
    "cell_rise": "delay", "cell_fall": "delay",
    "rise_transition": "transition", "fall_transition": "transition",
}
CHECK_KINDS = {
    "setup_rising": "setup", "hold_rising": "hold",
    "min_pulse_width": "delay", "minimum_period": "delay",
}


def scale_view(source, target, corner, picks):
    """Copy of the SRAM view with its delays and checks scaled; its power is left alone."""
    try:
        lines = Path(source).read_text().splitlines()
    except OSError as error:
        raise Failure(f"SRAM timing view {source} can't be read: {error.strerror}")
    written = []
    stack = []
    timing_kind = None
    table_measure = None
    continuing = False
    counts = defaultdict(int)
    holds = []
    for number, line in enumerate(lines, 1):
        opened = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", line)
        if opened:
            name = opened.group(1)
            stack.append(name)
            if name == "timing":
                timing_kind = None
            elif "timing" in stack[:-1]:
                if name in SCALED_TABLES:
                    table_measure = SCALED_TABLES[name]
                elif name in ("rise_constraint", "fall_constraint"):
                    if timing_kind not in CHECK_KINDS:
                        raise Failure(f"{source}:{number}: check table under timing type {timing_kind}")
                    table_measure = CHECK_KINDS[timing_kind]
                else:
                    raise Failure(f"{source}:{number}: unexpected table {name} in a timing group")
                if timing_kind is None:
                    raise Failure(f"{source}:{number}: table {name} before its timing type")
        kind = re.match(r'\s*timing_type\s*:\s*"?(\w+)"?\s*;', line)
        if kind and stack and stack[-1] == "timing":
            timing_kind = kind.group(1)
        if stack and stack[0] == "library" and line.lstrip().startswith("library"):
            line = re.sub(r"library\s*\(\s*(\w+)\s*\)", rf"library (\1_scaled_{corner})", line)
        if table_measure is not None and re.match(r"\s*values\s*\(", line):
            continuing = True
        if table_measure is not None and continuing:
            ratio = picks[table_measure]

            def scaled(match):
                value = float(match.group(0))
                if table_measure == "hold":
                    holds.append(value)
                return f"{value * ratio:.4f}"

            head, quote, rest = line.partition('"')
            line = head + quote + re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", scaled, rest)
            counts[table_measure] += 1
            continuing = ")" not in line
        closes = line.count("}") - (1 if opened else 0)
        for _ in range(closes):
            if not stack:
                raise Failure(f"{source}:{number}: unbalanced braces")
            closed = stack.pop()
            if closed in SCALED_TABLES or closed in ("rise_constraint", "fall_constraint"):
                table_measure = None
        written.append(line)
    if stack:
        raise Failure(f"{source}: groups left open: {stack}")
    for measure in ("delay", "transition", "setup", "hold"):
        if not counts[measure]:
            raise Failure(f"{source}: no {measure} table found to scale")
    Path(target).write_text("\n".join(written) + "\n")
    return counts


def sram_hold(source):
    text = Path(source).read_text()
    values = []
    for match in re.finditer(r"timing_type\s*:\s*hold_rising\s*;.*?values\(([^)]*)\)", text, re.S):
        values += [float(value) for value in re.findall(r"-?\d+\.\d+", match.group(1))]
    if not values:
        raise Failure(f"{source}: no hold check found")
    return max(values)


# Commands

def command_ratios(arguments):
    side = CORNERS.get(arguments.corner)
    if side is None:
        raise Failure(f"corner {arguments.corner} has no ratio side, expected one of {list(CORNERS)}")
    point, spans = table_point(arguments.pins, arguments.corner)
    rows = ratios(arguments.kit, arguments.corner, point)
    hold = sram_hold(arguments.sram)
    picks = chosen(rows, side, hold)
    counts = scale_view(arguments.sram, arguments.scaled, arguments.corner, picks)

    report = [f"Kit cells at {arguments.corner} against {TYPICAL}, {side} side, "
              f"at the SRAM pins' median figures of the routed top at {arguments.corner}",
              ""]
    report.append("SRAM pins (min, median, max): " + "; ".join(
        f"{kind} {low:.4f}, {middle:.4f}, {high:.4f}" for kind, (low, middle, high) in sorted(spans.items())))
    report.append(f"Table point: clock slew {point['clock_slew']:.4f} ns, data slew {point['data_slew']:.4f} ns, "
                  f"load {point['load']:.5f} pF")
    report.append("")
    rows_out = [("cell", "arc", "measure", "edge", TYPICAL, arguments.corner, "ratio", "table points")]
    for cell, arc, measure, edge, base, other, ratio, points in rows:
        rows_out.append((cell, arc, measure, edge, f"{base:.4f}", f"{other:.4f}",
                         "unused" if math.isnan(ratio) else f"{ratio:.3f}", points))
    widths = [max(len(row[n]) for row in rows_out) for n in range(len(rows_out[0]))]
    report += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows_out]
    report.append("")
    report.append(f"Ratios applied to the SRAM view: " + ", ".join(f"{measure} {value:.3f}" for measure, value in picks.items()))
    report.append("Tables scaled: " + ", ".join(f"{measure} {count} value lines" for measure, count in sorted(counts.items())))
    Path(arguments.report).write_text("\n".join(report) + "\n")
    with open(arguments.picks, "w") as stream:
        for measure, value in picks.items():
            stream.write(f"{arguments.corner}\t{measure}\t{value:.4f}\n")
    print("\n".join(report))


def command_summary(arguments):
    directory = Path(arguments.directory)
    slack = {}
    for label in ("unscaled", "scaled"):
        for mode in MODES:
            for corner in CORNERS:
                path = directory / f"{label}_{mode}_{corner}.slack"
                try:
                    lines = path.read_text().splitlines()
                except OSError:
                    raise Failure(f"{path} is missing")
                for number, line in enumerate(lines, 1):
                    fields = line.split("\t")
                    if len(fields) != 9 or fields[:3] != [label, mode, corner] or fields[3] not in GROUPS or fields[4] not in CHECKS:
                        raise Failure(f"{path}:{number}: unparsed line: {line!r}")
                    try:
                        count, worst = int(fields[5]), float(fields[6])
                    except ValueError:
                        raise Failure(f"{path}:{number}: unparsed figures: {line!r}")
                    if count == 0:
                        raise Failure(f"{path}:{number}: no timed path")
                    slack[(label, mode, corner, fields[3], fields[4])] = (count, worst, fields[7], fields[8])
    picks = {}
    for corner in CORNERS:
        path = directory / f"{corner}.picks"
        try:
            lines = path.read_text().splitlines()
        except OSError:
            raise Failure(f"{path} is missing")
        for number, line in enumerate(lines, 1):
            fields = line.split("\t")
            if len(fields) != 3 or fields[0] != corner:
                raise Failure(f"{path}:{number}: unparsed line: {line!r}")
            picks[(corner, fields[1])] = float(fields[2])

    out = ["SRAM paths of the routed top with the SRAM's delays and checks scaled by the kit's corner ratios (ns).",
           "An estimate from the typical view, not sign-off. Slack is unscaled -> scaled.", ""]
    for corner in CORNERS:
        out.append(f"{corner}: " + ", ".join(f"{measure} x{picks[(corner, measure)]:.3f}"
                                             for measure in ("delay", "transition", "setup", "hold")))
    out.append("")
    header = ["group", "check", "endpoints"] + [f"{mode} {corner}" for mode in MODES for corner in CORNERS]
    table = [header]
    missing = []
    negative = []
    for group in GROUPS:
        for check in CHECKS:
            row = [group, check]
            counts = set()
            for mode in MODES:
                for corner in CORNERS:
                    keys = [(label, mode, corner, group, check) for label in ("unscaled", "scaled")]
                    if any(key not in slack for key in keys):
                        missing.append(f"{group} {check} {mode} {corner}")
                        row.append("missing")
                        continue
                    before, after = slack[keys[0]][1], slack[keys[1]][1]
                    counts.add(slack[keys[0]][0])
                    row.append(f"{before:+.3f} -> {after:+.3f}")
                    if after < 0:
                        negative.append(f"{group} {check} {mode} {corner}: {after:+.3f} ns ({slack[keys[1]][2]} to {slack[keys[1]][3]})")
            row.insert(2, "/".join(str(count) for count in sorted(counts)))
            table.append(row)
    widths = [max(len(row[n]) for row in table) for n in range(len(header))]
    out += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in table]
    out.append("")
    out.append("Worst scaled paths:")
    for group in GROUPS:
        for check in CHECKS:
            worst = min(((slack[key][1], key, slack[key]) for key in slack
                         if key[0] == "scaled" and key[3] == group and key[4] == check), default=None)
            if worst:
                _, key, (_, value, start, end) = worst
                out.append(f"  {group} {check}: {value:+.3f} ns, {key[1]} {key[2]}, {start} to {end}")
    if negative:
        out.append("")
        out.append("Negative scaled slack (an estimate, not a sign-off failure):")
        out += [f"  {line}" for line in negative]
    Path(arguments.output).write_text("\n".join(out) + "\n")
    print("\n".join(out))
    if missing:
        raise Failure(f"groups without a figure: {', '.join(missing)}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    ratio = commands.add_parser("ratios")
    ratio.add_argument("--corner", required=True)
    ratio.add_argument("--pins", required=True)
    ratio.add_argument("--kit", required=True)
    ratio.add_argument("--sram", required=True)
    ratio.add_argument("--scaled", required=True)
    ratio.add_argument("--report", required=True)
    ratio.add_argument("--picks", required=True)
    summary = commands.add_parser("summary")
    summary.add_argument("--directory", required=True)
    summary.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "ratios":
            command_ratios(arguments)
        else:
            command_summary(arguments)
    except Failure as failure:
        print(f"FAIL: {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
