#!/usr/bin/env python3
"""Compare a chain file with the chains that the scan shift check saw."""

import re
import sys

CHAIN = re.compile(r"^chain (\d+) (\S+) (\d+)$")
POSITION = re.compile(r"^(\d+) (\S+)$")
SEEN = re.compile(r"^chain (\d+) on (\S+): (pass|FAIL), traced (\d+), seen (\S+)")


def read_chain_file(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            match = CHAIN.match(line)
            if match:
                current = int(match.group(1))
                chains[current] = {"clock": match.group(2), "length": int(match.group(3)), "flops": []}
                continue
            match = POSITION.match(line)
            if match and current is not None and int(match.group(1)) == len(chains[current]["flops"]) + 1:
                chains[current]["flops"].append(match.group(2))
                continue
            raise ValueError(f"{path}:{number}: unexpected line: {line}")
    return chains


def read_seen(path):
    seen = {}
    with open(path) as handle:
        for line in handle:
            match = SEEN.match(line)
            if match:
                seen[int(match.group(1))] = (match.group(2), match.group(3), int(match.group(4)), match.group(5))
    return seen


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: chain_file_check.py CHAIN_FILE SCAN_SHIFT_LOG")
    try:
        chains = read_chain_file(sys.argv[1])
        seen = read_seen(sys.argv[2])
    except (OSError, ValueError) as problem:
        print(f"FAIL: {problem}")
        return 1
    failures = []
    if not chains:
        failures.append("the chain file holds no chain")
    if not seen:
        failures.append("the scan shift log shows no chain")
    for bit in sorted(set(chains) | set(seen)):
        if bit not in chains:
            failures.append(f"chain {bit} is in the scan shift log only")
            continue
        if bit not in seen:
            failures.append(f"chain {bit} is in the chain file only")
            continue
        chain = chains[bit]
        clock, verdict, traced, observed = seen[bit]
        if len(chain["flops"]) != chain["length"]:
            failures.append(f"chain {bit} lists {len(chain['flops'])} flops under a length of {chain['length']}")
        if chain["clock"] != clock:
            failures.append(f"chain {bit} is on {chain['clock']} in the file and on {clock} in the simulation")
        if verdict != "pass" or observed != str(chain["length"]):
            failures.append(f"chain {bit} has {chain['length']} flops in the file, and the simulation saw {observed} ({verdict})")
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"chain file matches the simulation: {len(chains)} chains, {', '.join(str(chains[bit]['length']) for bit in sorted(chains))} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
