#!/usr/bin/env python3
"""Four-state reset check of a level's netlist: no control output unknown after reset."""

import argparse
import os
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402

CELLS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FOUR_STATE = os.path.join(ROOT, "tools", "four_state.sh")

# Timeline in ns: unknown start with clocks running, both resets low for the
# interface's 400 ns minimum, then functional idle until the end
RESET_START = 100.0
RESET_END = 500.0
RUN_END = 5500.0
CLOCK_PERIOD = 12.5
RING_PERIOD = 100.0
RING_DELAY = 37.0

# Top scan_out bits: the top's own chains end in an AND with scan_en, the
# engines' chains in a retiming flop
GATED_SCAN_BITS = [0, 1, 2, 3, 4]
RETIMED_SCAN_BITS = [5 * engine + 5 + chain for engine in range(4) for chain in range(5)]

# Outputs that must be known from the reset's release on: (port, bits or None
# for all, value they must hold or None, reason)
CONTROL = {
    "cluster_engine": [
        ("cand_valid", None, None, "cleared by the core reset, qualifies every cand_ field"),
        ("cfg_staged", None, None, "read by the top's apply control in every cycle"),
        ("ring_out_valid", None, None, "frames the ring bytes for the next node"),
        ("ring_out_data", None, None, "held low by the ring reset, idle bytes pass through as zero"),
        ("scan_out", None, 0, "every chain end passes an AND with scan_en, so low in functional mode"),
    ],
    "waal_fex": [
        ("obj_start", None, None, "marks slot 0 of every object frame"),
        ("obj_valid", None, None, "qualifies obj_data"),
        ("obj_data", None, None, "zero while obj_valid is low"),
        ("ro_valid", None, None, "qualifies ro_data"),
        ("ro_first", None, None, "marks the first readout word"),
        ("ro_last", None, None, "marks the last readout word"),
        ("ro_incomplete", None, None, "flags a readout of an incomplete crossing"),
        ("ro_data", None, None, "zero while ro_valid is low"),
        ("ring_out_valid", None, None, "frames the ring bytes for the chip"),
        ("ring_out_data", None, None, "held low by the ring reset, idle bytes pass through as zero"),
        ("scan_out", GATED_SCAN_BITS, 0,
         "the top's own chains end in an AND with scan_en"),
    ],
}

# Outputs left out of the check: (port, bits or None for all, reason)
DATA = {
    "cluster_engine": [
        ("cand_energy", None, "undefined after a core reset until the first update"),
        ("cand_eta", None, "undefined after a core reset until the first update"),
        ("cand_phi", None, "undefined after a core reset until the first update"),
        ("cand_frac", None, "undefined after a core reset until the first update"),
    ],
    "waal_fex": [
        ("scan_out", RETIMED_SCAN_BITS,
         "the engines' chains end in retiming flops without reset, undefined after power-on"),
    ],
}


def port_bits(module, port, bits):
    if port not in module.ranges:
        return [(port, None)]
    indices = range(len(module.port_bits(port))) if bits is None else bits
    return [(port, index) for index in indices]


def check_lists(module, level):
    """Every output bit of the level in exactly one list."""
    listed = {}
    for port, bits, _, _ in CONTROL[level]:
        for item in port_bits(module, port, bits):
            listed[item] = listed.get(item, 0) + 1
    for port, bits, _ in DATA[level]:
        for item in port_bits(module, port, bits):
            listed[item] = listed.get(item, 0) + 1
    problems = []
    for port in module.ports:
        if module.directions.get(port) != "output":
            continue
        for item in port_bits(module, port, None):
            count = listed.pop(item, 0)
            if count != 1:
                problems.append(f"output {bit_name(item)} is in {count} lists")
    for item in listed:
        problems.append(f"listed output {bit_name(item)} is not a port")
    return problems


def bit_name(item):
    port, index = item
    return port if index is None else f"{port}[{index}]"


def write_bench(module, work):
    held = {"rst_n": None, "ring_rst_n": None, "scan_en": 0, "test_mode": 0}
    declarations = []
    connections = []
    outputs = []
    for port in module.ports:
        direction = module.directions[port]
        width = len(module.port_bits(port))
        if port in ("clk", "ring_clk", "rst_n", "ring_rst_n"):
            connections.append(f"        .{port}({port})")
        elif direction == "input":
            declarations.append(f"    reg [{width - 1}:0] {port} = {width}'d{held.get(port, 0)};")
            connections.append(f"        .{port}({port})")
        else:
            declarations.append(f"    wire [{width - 1}:0] {port};")
            connections.append(f"        .{port}({port})")
            outputs.append(port)

    format_string = " ".join(["%b"] * len(outputs))
    lines = [
        "// Generated by scripts/reset_check.py; power-on reset bench of one netlist",
        "`timescale 1ns/1ps",
        "module reset_check_tb;",
        "    reg clk = 1'b0;",
        "    reg ring_clk = 1'b0;",
        "    reg rst_n = 1'b1;",
        "    reg ring_rst_n = 1'b1;",
        *declarations,
        "",
        f"    {module.name} dut (",
        ",\n".join(connections),
        "    );",
        "",
        "    // Core clock at 80 MHz, ring clock at 10 MHz and out of phase with it",
        "    initial begin",
        f"        #{CLOCK_PERIOD / 4};",
        f"        forever #{CLOCK_PERIOD / 2} clk = ~clk;",
        "    end",
        "    initial begin",
        f"        #{RING_DELAY};",
        f"        forever #{RING_PERIOD / 2} ring_clk = ~ring_clk;",
        "    end",
        "",
        "    // Both resets low together for the minimum length",
        "    initial begin",
        f"        #{RESET_START};",
        "        rst_n = 1'b0;",
        "        ring_rst_n = 1'b0;",
        f"        #{RESET_END - RESET_START};",
        "        rst_n = 1'b1;",
        "        ring_rst_n = 1'b1;",
        f"        #{RUN_END - RESET_END};",
        '        $display("RESET CHECK DONE");',
        "        $finish;",
        "    end",
        "",
        "    // Every output in the middle of every core cycle",
        "    always @(negedge clk) begin",
        f'        $display("SAMPLE %0.2f {format_string}", $realtime, {", ".join(outputs)});',
        "    end",
        "endmodule",
    ]
    bench = os.path.join(work, "reset_check_tb.v")
    with open(bench, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return bench, outputs


def read_samples(log, module, outputs):
    """Sample times and, for each output bit, its value at each sample."""
    samples = []
    finished = False
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if fields[:1] == ["SAMPLE"]:
                values = fields[2:]
                if len(values) != len(outputs):
                    return None, False
                row = {}
                for port, value in zip(outputs, values):
                    bits = module.port_bits(port)
                    if len(value) != len(bits):
                        return None, False
                    if port in module.ranges:
                        for name, character in zip(bits, value):
                            index = int(name[len(port) + 1:-1])
                            row[(port, index)] = character.lower()
                    else:
                        row[(port, None)] = value.lower()
                samples.append((float(fields[1]), row))
            elif line.startswith("RESET CHECK DONE"):
                finished = True
    return samples, finished


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(CONTROL))
    parser.add_argument("netlist", help="the level's netlist")
    parser.add_argument("--module", help="the netlist's top module, with the level's ports (default: the level)")
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block instantiated in it")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--work", required=True, help="folder for the bench, the run and its log")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds allowed for the simulation")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    for path in [arguments.netlist, *arguments.block, *arguments.model]:
        if not os.path.isfile(path):
            print(f"RESET CHECK FAIL: {path} does not exist")
            return 1
    if not os.environ.get("SIMULATOR"):
        print("RESET CHECK FAIL: SIMULATOR is not set; the tool include of the Makefile names the simulator")
        return 1

    # Netlists copied, so that a layout run cannot change them mid-check
    copies = []
    for path in [arguments.netlist, *arguments.block]:
        copy = os.path.join(os.path.abspath(arguments.work), os.path.basename(path))
        if os.path.abspath(path) != copy:
            with open(path) as reader, open(copy, "w") as writer:
                writer.write(reader.read())
        copies.append(copy)
    netlist, blocks = copies[0], copies[1:]

    modules = gate_netlist.read_modules(netlist)
    name = arguments.module or arguments.level
    module = modules.get(name)
    if module is None:
        print(f"RESET CHECK FAIL: {arguments.netlist} has no module {name}")
        return 1
    problems = check_lists(module, arguments.level)
    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        print("RESET CHECK FAIL: the output lists do not match the netlist's ports")
        return 1
    bench, outputs = write_bench(module, arguments.work)

    # Four-state run from an unknown start. Flops take 1 ns from clock to Q,
    # so that the zero-delay clock tree's depth cannot race the data.
    log = os.path.join(arguments.work, "simulation.log")
    command = [FOUR_STATE, "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "--top", "reset_check_tb",
               os.path.join(CELLS, "primitives.v"), os.path.join(CELLS, "sky130_fd_sc_hd.v"),
               *blocks, *[os.path.abspath(path) for path in arguments.model], netlist, os.path.abspath(bench)]
    start = time.monotonic()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=arguments.work, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=arguments.timeout)
            problem = None if result.returncode == 0 else f"the simulator exited with {result.returncode}, see {log}"
        except subprocess.TimeoutExpired:
            problem = f"the simulation ran past {arguments.timeout} s"
    seconds = time.monotonic() - start
    if problem:
        print(f"RESET CHECK FAIL: {problem}")
        return 1
    samples, finished = read_samples(log, module, outputs)
    if samples is None or not finished:
        print(f"RESET CHECK FAIL: the run did not finish or printed unreadable samples, see {log}")
        return 1
    print(f"simulated {RUN_END / 1000:.1f} us of {os.path.basename(arguments.netlist)} in {seconds:.0f} s, "
          f"resets low from {RESET_START:.0f} to {RESET_END:.0f} ns")

    # The run must start unknown, or it shows nothing about the reset
    failures = 0
    before = [row for when, row in samples if when < RESET_START]
    after = [(when, row) for when, row in samples if when >= RESET_END]
    checked = [item for port, bits, _, _ in CONTROL[arguments.level] for item in port_bits(module, port, bits)]
    unknown_before = {item for row in before for item in checked if row[item] not in "01"}
    print(f"before reset: {len(unknown_before)} of {len(checked)} checked output bits unknown")
    if not unknown_before:
        failures += 1
        print("FAIL: no checked output is unknown before reset, so the run did not start from X")

    # One line an output
    failing_outputs = 0
    for port, bits, value, reason in CONTROL[arguments.level]:
        items = port_bits(module, port, bits)
        unknown = [(when, item) for when, row in after for item in items if row[item] not in "01"]
        wrong = [(when, item) for when, row in after for item in items
                 if value is not None and row[item] in "01" and int(row[item]) != value]
        label = port if bits is None else f"{port}[{','.join(str(bit) for bit in bits)}]"
        if unknown:
            failing_outputs += 1
            when, item = unknown[0]
            names = sorted({bit_name(name) for _, name in unknown})
            print(f"output {label}: FAIL, {bit_name(item)} is X or Z at {when:.2f} ns "
                  f"({len(unknown)} samples; {', '.join(names[:8])}) [{reason}]")
        elif wrong:
            failing_outputs += 1
            when, item = wrong[0]
            print(f"output {label}: FAIL, {bit_name(item)} is not {value} at {when:.2f} ns [{reason}]")
        else:
            print(f"output {label}: pass [{reason}]")
    for port, bits, reason in DATA[arguments.level]:
        label = port if bits is None else f"{port}[{','.join(str(bit) for bit in bits)}]"
        print(f"output {label}: not checked [{reason}]")

    failures += failing_outputs
    verdict = "FAIL" if failures else "PASS"
    count = len(CONTROL[arguments.level])
    print(f"RESET CHECK {verdict}: {count} outputs checked over {len(after)} cycles, "
          f"{count - failing_outputs} pass, {failing_outputs} fail")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
