#!/usr/bin/env python3
"""Scan shift simulation of a level's netlist against its traced chains."""

import argparse
import os
import random
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
BUFFERS = re.compile(r"^(buf_|bufbuf_|clkbuf_|dlygate|dlymetal|clkdlybuf)")
INVERTERS = re.compile(r"^(inv_|clkinv_|clkinvlp_|bufinv_)")
ANDS = re.compile(r"^and2_")
SCAN_FLOPS = re.compile(r"^sdf")
PLAIN_FLOPS = re.compile(r"^(df|edf)")
CLOCK_GATES = re.compile(r"^(sdlclkp|dlclkp)_")
SPARE = re.compile(r"^(spare_[0-9]+)_")
MARKER = "0011"
PATTERN_BITS = 64
MARGIN_CYCLES = 64


class Level:
    """A level's module, its connectivity and its blocks' traced chains."""

    def __init__(self, module, blocks):
        self.module = module
        self.net = gate_netlist.Connectivity(module, {name: block.module for name, block in blocks.items()})
        self.blocks = blocks
        self.chains = {}

    def cell(self, name):
        return self.net.instance[name].cell

    def source_port(self, net, closed_gates=None, limit=64):
        """The input port that drives a net through buffers, inverters and clock gates.

        Clock gates whose test enable does not come from scan_en are added to
        closed_gates, since shift mode does not open them.
        """
        for _ in range(limit):
            kind, name, pin = self.net.driver.get(net, (None, None, None))
            if kind == "port":
                return name
            if kind != "cell":
                return None
            cell = gate_netlist.kit_cell(self.cell(name))
            if cell is None:
                return None
            if CLOCK_GATES.match(cell):
                enable = self.net.net_of(name, "SCE")
                if closed_gates is not None and (enable is None or self.source_port(enable) != "scan_en"):
                    closed_gates.add(name)
                net = self.net.net_of(name, "CLK")
            elif BUFFERS.match(cell) or INVERTERS.match(cell):
                net = self.net.net_of(name, "A")
            else:
                return None
        return None

    def clock_of(self, instance, closed_gates):
        return self.source_port(self.net.net_of(instance, "CLK"), closed_gates) or "unknown"

    def scan_enable_net(self, net):
        return self.source_port(net) == "scan_en"

    def next_links(self, net, inverted):
        """Chain elements that a net reaches through buffers, inverters and scan_en gates."""
        found = []
        frontier = [(net, inverted)]
        seen = set()
        while frontier:
            current, polarity = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            for kind, name, pin in self.net.loads.get(current, []):
                if kind == "port":
                    found.append(("port", name, None, polarity))
                    continue
                if self.cell(name) in self.blocks:
                    if pin.startswith("scan_in["):
                        found.append(("block", name, pin, polarity))
                    continue
                cell = gate_netlist.kit_cell(self.cell(name))
                if cell is None:
                    continue
                if SCAN_FLOPS.match(cell) and pin == "SCD":
                    found.append(("flop", name, pin, polarity))
                elif BUFFERS.match(cell) and pin == "A":
                    frontier.append((self.net.net_of(name, "X"), polarity))
                elif INVERTERS.match(cell) and pin == "A":
                    frontier.append((self.net.net_of(name, "Y"), not polarity))
                elif ANDS.match(cell) and pin in ("A", "B"):
                    other = self.net.net_of(name, "B" if pin == "A" else "A")
                    if self.scan_enable_net(other):
                        frontier.append((self.net.net_of(name, "X"), polarity))
        return found

    def trace(self, bit):
        """Follow scan_in[bit] to scan_out[bit]: flops, clocks, inversion, faults."""
        start = f"scan_in[{bit}]"
        end = f"scan_out[{bit}]"
        length = 0
        clocks = set()
        closed_gates = set()
        blocked = 0
        inverted = False
        faults = []
        visited = []
        members = set()
        net = start
        while True:
            links = self.next_links(net, inverted)
            chain_links = [link for link in links if link[0] != "port" or link[1].startswith("scan_out")]
            if not chain_links:
                faults.append(f"chain ends at net {net} after {length} flops")
                break
            if len(chain_links) > 1:
                names = ", ".join(f"{link[1]}/{link[2]}" if link[2] else link[1] for link in chain_links)
                faults.append(f"net {net} forks to {names}")
                break
            kind, name, pin, inverted = chain_links[0]
            if kind == "port":
                if name != end:
                    faults.append(f"chain reaches {name} instead of {end}")
                break
            if name in members:
                faults.append(f"chain loops at {name}")
                break
            if kind == "flop":
                visited.append(name)
                members.add(name)
                length += 1
                gates = set()
                clocks.add(self.clock_of(name, gates))
                if gates:
                    blocked += 1
                    closed_gates |= gates
                net = self.net.net_of(name, "Q")
                if net is None:
                    net = self.net.net_of(name, "Q_N")
                    inverted = not inverted
                if net is None:
                    faults.append(f"flop {name} drives nothing from Q")
                    break
                continue
            block = self.blocks[self.cell(name)]
            inner_bit = int(re.match(r"scan_in\[(\d+)\]$", pin).group(1)) if pin.startswith("scan_in[") else None
            if inner_bit is None:
                faults.append(f"chain enters {name} at {pin}")
                break
            inner = block.chains[inner_bit]
            length += inner["length"]
            inverted ^= inner["inverted"]
            faults.extend(f"{name}: {fault}" for fault in inner["faults"])
            for clock in inner["clocks"]:
                pin_net = self.net.net_of(name, clock)
                clocks.add(self.source_port(pin_net) if pin_net else "unknown")
            visited.append(f"{name}/{inner_bit}")
            net = self.net.net_of(name, f"scan_out[{inner_bit}]")
            if net is None:
                faults.append(f"{name}/scan_out[{inner_bit}] is not connected")
                break
        if blocked:
            gates = ", ".join(sorted(closed_gates))
            faults.append(f"{blocked} flops clocked through clock gates that scan_en does not open ({gates})")
        if len(clocks) > 1:
            faults.append("chain mixes clocks " + " and ".join(sorted(clocks)))
        return {"bit": bit, "length": length, "inverted": inverted, "clocks": sorted(clocks),
                "faults": faults, "flops": visited}

    def trace_all(self):
        width = len(self.module.port_bits("scan_in"))
        for bit in range(width):
            self.chains[bit] = self.trace(bit)
        return self.chains

    def is_spare_flop(self, name):
        """A spare flop: named under a spare cluster and clocked from that cluster's low tie net.

        Spare flops are kept off every chain by design (Waal-FEX specification,
        Floorplan, Spare cells). One whose clock is on any other net counts as a
        scan flop, so a spare that a change has put to use must be on a chain.
        """
        match = SPARE.match(name)
        return match is not None and self.net.net_of(name, "CLK") == f"{match.group(1)}_low"

    def flops_off_chains(self):
        on_chains = set()
        for chain in self.chains.values():
            on_chains.update(chain["flops"])
        off = []
        plain = []
        spares = []
        for instance in self.module.instances:
            cell = gate_netlist.kit_cell(instance.cell)
            if cell is None:
                continue
            if SCAN_FLOPS.match(cell) and instance.name not in on_chains:
                if self.is_spare_flop(instance.name):
                    spares.append(instance.name)
                else:
                    off.append(instance.name)
            elif PLAIN_FLOPS.match(cell):
                plain.append(instance.name)
        return off, plain, spares


def load_level(netlist, block_netlists):
    blocks = {}
    for path in block_netlists:
        for name, module in gate_netlist.read_modules(path).items():
            block = Level(module, {})
            block.trace_all()
            blocks[name] = block
    modules = gate_netlist.read_modules(netlist)
    if len(modules) != 1:
        sys.exit(f"{netlist}: expected one module, found {len(modules)}")
    module = next(iter(modules.values()))
    level = Level(module, blocks)
    level.trace_all()
    return level


def chain_patterns(width):
    """One pattern a chain: the marker, then pseudo-random bits seeded by the bit."""
    patterns = {}
    for bit in range(width):
        generator = random.Random(1000 + bit)
        body = "".join(generator.choice("01") for _ in range(PATTERN_BITS - len(MARKER)))
        patterns[bit] = MARKER + body
    return patterns


def write_bench(level, patterns, cycles, work):
    module = level.module
    width = len(module.port_bits("scan_in"))
    ring_bits = [bit for bit, chain in level.chains.items() if chain["clocks"] == ["ring_clk"]]
    ring_mask = sum(1 << bit for bit in ring_bits)
    clk_mask = (1 << width) - 1 - ring_mask

    for clock, mask in (("clk", clk_mask), ("ring", ring_mask)):
        with open(os.path.join(work, f"{clock}_stimulus.mem"), "w") as handle:
            for cycle in range(cycles):
                word = ""
                for bit in range(width - 1, -1, -1):
                    pattern = patterns[bit]
                    value = pattern[cycle] if cycle < len(pattern) and mask >> bit & 1 else "0"
                    word += value
                handle.write(word + "\n")

    held = {"rst_n": 1, "ring_rst_n": 1, "scan_en": 1, "test_mode": 1}
    declarations = []
    connections = []
    for port in module.ports:
        direction = module.directions[port]
        if port in ("clk", "ring_clk", "scan_in", "scan_out"):
            connections.append(f"        .{port}({port})")
            continue
        if direction != "input":
            continue
        bits = len(module.port_bits(port))
        declarations.append(f"    reg [{bits - 1}:0] {port} = {bits}'d{held.get(port, 0)};")
        connections.append(f"        .{port}({port})")

    lines = [
        "// Generated by scripts/scan_shift.py; shift-mode bench of one netlist",
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "    reg clk = 1'b0;",
        "    reg ring_clk = 1'b0;",
        f"    reg [{width - 1}:0] scan_in_clk = {width}'d0;",
        f"    reg [{width - 1}:0] scan_in_ring = {width}'d0;",
        f"    wire [{width - 1}:0] scan_in = (scan_in_clk & {width}'d{clk_mask}) | (scan_in_ring & {width}'d{ring_mask});",
        f"    wire [{width - 1}:0] scan_out;",
        *declarations,
        f"    reg [{width - 1}:0] clk_stimulus [0:{cycles - 1}];",
        f"    reg [{width - 1}:0] ring_stimulus [0:{cycles - 1}];",
        "    integer clk_cycle;",
        "    integer ring_cycle;",
        "    integer clk_samples;",
        "    integer ring_samples;",
        "",
        f"    {module.name} dut (",
        ",\n".join(connections),
        "    );",
        "",
        "    // Both clocks at 20 MHz, ring_clk 10 ns behind clk",
        "    always #25 clk = ~clk;",
        "    initial begin",
        "        #10;",
        "        forever #25 ring_clk = ~ring_clk;",
        "    end",
        "",
        "    // Each domain samples scan_out and drives scan_in 20 ns before its rising edge",
        "    initial begin",
        '        $readmemb("clk_stimulus.mem", clk_stimulus);',
        '        clk_samples = $fopen("clk_samples.txt", "w");',
        "        #5;",
        f"        for (clk_cycle = 0; clk_cycle < {cycles}; clk_cycle = clk_cycle + 1) begin",
        '            $fwrite(clk_samples, "%b\\n", scan_out);',
        "            scan_in_clk = clk_stimulus[clk_cycle];",
        "            #50;",
        "        end",
        "        $fclose(clk_samples);",
        "    end",
        "",
        "    initial begin",
        '        $readmemb("ring_stimulus.mem", ring_stimulus);',
        '        ring_samples = $fopen("ring_samples.txt", "w");',
        "        #15;",
        f"        for (ring_cycle = 0; ring_cycle < {cycles}; ring_cycle = ring_cycle + 1) begin",
        '            $fwrite(ring_samples, "%b\\n", scan_out);',
        "            scan_in_ring = ring_stimulus[ring_cycle];",
        "            #50;",
        "        end",
        "        $fclose(ring_samples);",
        '        $display("SHIFT DONE");',
        "        $finish;",
        "    end",
        "endmodule",
    ]
    bench = os.path.join(work, "scan_shift_tb.v")
    with open(bench, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return bench


def read_samples(path, width, cycles):
    with open(path) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    if len(rows) != cycles or any(len(row) != width for row in rows):
        return None
    return rows


def seen_length(samples, bit, width, pattern, traced, inverted):
    """Delay at which the pattern leaves the chain, and the unknown cycles after the traced delay."""
    column = "".join(row[width - 1 - bit] for row in samples)
    expected = pattern if not inverted else pattern.translate(str.maketrans("01", "10"))
    complement = expected.translate(str.maketrans("01", "10"))
    found = None
    found_inverted = False
    for delay in range(len(column) - len(pattern) + 1):
        window = column[delay:delay + len(pattern)]
        if window == expected:
            found = delay
            break
        if window == complement:
            found = delay
            found_inverted = True
            break
    unknown = sum(1 for value in column[traced:] if value not in "01")
    return found, found_inverted, unknown


def run(command, log, cwd, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            return f"{command[0]} is not installed"
        except subprocess.TimeoutExpired:
            return f"{command[0]} ran past {timeout} s"
    if result.returncode != 0:
        return f"{command[0]} exited with {result.returncode}, see {log}"
    return None


def copy_netlist(source, work):
    """Copy a netlist into the work folder, so that a layout run cannot change it mid-check."""
    target = os.path.join(work, os.path.basename(source))
    if os.path.abspath(source) != os.path.abspath(target):
        with open(source) as reader, open(target, "w") as writer:
            writer.write(reader.read())
    return target


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the level's netlist")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block instantiated in it")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--work", required=True, help="folder for the bench, the run and its logs")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds allowed for the simulation")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    for path in [arguments.netlist, *arguments.block, *arguments.model]:
        if not os.path.isfile(path):
            print(f"SCAN SHIFT FAIL: {path} does not exist")
            return 1
    netlist = copy_netlist(arguments.netlist, arguments.work)
    blocks = [copy_netlist(path, arguments.work) for path in arguments.block]
    models = [os.path.abspath(path) for path in arguments.model]

    # Chains traced from the netlist
    level = load_level(netlist, blocks)
    width = len(level.module.port_bits("scan_in"))
    lengths = [chain["length"] for chain in level.chains.values()]
    cycles = max(lengths) + PATTERN_BITS + MARGIN_CYCLES
    patterns = chain_patterns(width)
    bench = write_bench(level, patterns, cycles, arguments.work)

    # Shift simulation. Flops take 1 ns from clock to Q: with no delay at all,
    # a flop behind a deeper zero-delay clock tree can take its neighbour's
    # new value in the same edge, and a chain looks one flop short.
    start = time.monotonic()
    executable = os.path.abspath(os.path.join(arguments.work, "scan_shift.vvp"))
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb",
                       "-o", executable, os.path.join(CELLS, "primitives.v"), os.path.join(CELLS, "sky130_fd_sc_hd.v"),
                       *[os.path.abspath(path) for path in blocks], *models, os.path.abspath(netlist), os.path.abspath(bench)]
    problem = run(compile_command, os.path.join(arguments.work, "compile.log"), arguments.work, arguments.timeout)
    if problem is None:
        problem = run(["vvp", "-n", executable], os.path.join(arguments.work, "simulation.log"),
                      arguments.work, arguments.timeout)
    seconds = time.monotonic() - start
    samples = {}
    if problem is None:
        for clock in ("clk", "ring"):
            samples[clock] = read_samples(os.path.join(arguments.work, f"{clock}_samples.txt"), width, cycles)
            if samples[clock] is None:
                problem = f"the {clock} samples are incomplete"
    if problem:
        print(f"SCAN SHIFT FAIL: {problem}")
        return 1
    print(f"simulated {cycles} shift cycles of {os.path.basename(arguments.netlist)} in {seconds:.0f} s")

    # One line a chain
    chain_failures = 0
    for bit, chain in level.chains.items():
        clock = chain["clocks"][0] if len(chain["clocks"]) == 1 else "+".join(chain["clocks"]) or "none"
        rows = samples["ring" if clock == "ring_clk" else "clk"]
        found, found_inverted, unknown = seen_length(rows, bit, width, patterns[bit], chain["length"], chain["inverted"])
        reasons = list(chain["faults"])
        if found is None:
            reasons.append("pattern never seen")
        elif found != chain["length"]:
            reasons.append(f"pattern seen after {found} clocks, not {chain['length']}")
        if found_inverted:
            reasons.append("pattern seen inverted")
        if unknown:
            reasons.append(f"X or Z in {unknown} of the cycles after the traced length")
        seen = "none" if found is None else str(found)
        if reasons:
            chain_failures += 1
            print(f"chain {bit} on {clock}: FAIL, traced {chain['length']}, seen {seen} ({'; '.join(reasons)})")
        else:
            print(f"chain {bit} on {clock}: pass, traced {chain['length']}, seen {seen}")

    failures = chain_failures
    off_chains, plain, spares = level.flops_off_chains()
    print(f"{len(spares)} spare flops off the chains, each clocked from its cluster's low tie net")
    if off_chains:
        failures += 1
        print(f"FAIL: {len(off_chains)} scan flops on no chain, first {off_chains[0]}")
    if plain:
        failures += 1
        print(f"FAIL: {len(plain)} flops without scan, first {plain[0]}")

    verdict = "FAIL" if failures else "PASS"
    count = len(level.chains)
    print(f"SCAN SHIFT {verdict}: {count} chains, {count - chain_failures} pass, {chain_failures} fail")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
