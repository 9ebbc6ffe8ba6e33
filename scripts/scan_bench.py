#!/usr/bin/env python3
# =============================================================================
# scan_bench.py
# Scan shift testbench from a chain map
# =============================================================================
"""Fill the shift testbench template with the chains of a map.

Every chain gets its own pattern: a marker, its index and a 0011 tail. The
patterns are checked here to differ from each other and from themselves
under every shift and inversion, so that a chain of the wrong length, a
swapped output or a lost inversion shows as a mismatch.
"""

import argparse
import json
import re
import sys
from pathlib import Path

MARKER = [1, 1, 1, 0]
INDEX_BITS = 8
TAIL = [0, 0, 1, 1] * 4


def sequence(index):
    bits = list(MARKER)
    for position in reversed(range(INDEX_BITS)):
        bit = (index >> position) & 1
        bits += [bit, 1 - bit]
    return bits + TAIL


def seen_at_output(bits, shift, invert, fill):
    """What a chain longer by shift (shorter if negative) shows in the window."""
    shown = []
    for position in range(len(bits)):
        source = position - shift
        if source < 0:
            value = 0
        elif source < len(bits):
            value = bits[source]
        else:
            value = fill(source)
        shown.append(value ^ invert)
    return shown


def patterns_distinct(chains, reach):
    """True when no chain's window can be mistaken for another's or its own."""
    fill = lambda step: (step >> 1) & 1
    for mine in chains:
        expected = seen_at_output(sequence(mine), 0, 0, fill)
        for other in chains:
            for shift in range(-reach, reach + 1):
                for invert in (0, 1):
                    if other == mine and shift == 0 and invert == 0:
                        continue
                    if seen_at_output(sequence(other), shift, invert, fill) == expected:
                        return False, (mine, other, shift, invert)
    return True, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("map")
    parser.add_argument("--template", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clocks", default="clk")
    parser.add_argument("--late-clocks", default="ring_clk")
    parser.add_argument("--resets-high", default="rst,ring_rst")
    parser.add_argument("--resets-low", default="rst_n,ring_rst_n")
    parser.add_argument("--high", default="scan_en,test_mode")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    args = parser.parse_args()

    data = json.loads(Path(args.map).read_text())
    if data["failures"]:
        print(f"scan bench: the map of {data['level']} has failed checks")
        return 1
    chains = sorted(data["chains"], key=lambda c: int(re.search(r"\d+", c["in"]).group()))
    count = len(chains)
    for position, chain in enumerate(chains):
        if chain["in"] != f"{args.scan_in}[{position}]":
            print(f"scan bench: chain {position} starts at {chain['in']}")
            return 1
    if count >= 1 << INDEX_BITS:
        print(f"scan bench: {count} chains exceed the index field")
        return 1
    distinct, clash = patterns_distinct(range(count), len(sequence(0)))
    if not distinct:
        print(f"scan bench: patterns of chains {clash[0]} and {clash[1]} match at shift {clash[2]}")
        return 1

    # Port connections
    clocks = set(args.clocks.split(","))
    late_clocks = set(args.late_clocks.split(","))
    resets_high = set(args.resets_high.split(","))
    resets_low = set(args.resets_low.split(","))
    high = set(args.high.split(","))
    declarations = []
    connections = []
    for port in data["ports"]:
        name = port["name"]
        width = 1 if port["msb"] is None else abs(port["msb"] - port["lsb"]) + 1
        if name == args.scan_in:
            value = "scan_in_bits"
        elif name == args.scan_out:
            value = "scan_out_bits"
        elif port["direction"] == "output":
            value = f"unused_{name}"
            span = "" if port["msb"] is None else f"[{port['msb']}:{port['lsb']}] "
            declarations.append(f"  wire {span}unused_{name};")
        elif name in clocks:
            value = "clock"
        elif name in late_clocks:
            value = "late_clock"
        elif name in resets_high:
            value = "reset"
        elif name in resets_low:
            value = "~reset"
        elif name in high:
            value = "1'b1"
        else:
            value = f"{width}'d0"
        connections.append(f"    .{name}({value})")
    for name in (args.scan_in, args.scan_out):
        port = next((p for p in data["ports"] if p["name"] == name), None)
        if port is None or port["msb"] is None or abs(port["msb"] - port["lsb"]) + 1 != count:
            print(f"scan bench: port {name} is not {count} bits wide")
            return 1

    pattern = len(sequence(0))
    fields = {
        "GENERATED": f"Generated by scripts/scan_bench.py from {Path(args.map).name} "
                     f"({data['netlist_name']}). Do not edit.",
        "CHAINS": str(count),
        "PATTERN": str(pattern),
        "STEPS": str(max(c["length"] for c in chains) + pattern + 1),
        "LENGTHS": ", ".join(str(c["length"]) for c in chains),
        "PARITIES": ", ".join(f"1'b{c['parity']}" for c in chains),
        "SEQUENCES": ", ".join(f"{pattern}'b" + "".join(map(str, sequence(c))) for c in range(count)),
        "MODULE": data["level"],
        "DECLARATIONS": "\n".join(declarations),
        "CONNECTIONS": ",\n".join(connections),
    }
    text = Path(args.template).read_text()
    for key, value in fields.items():
        text = text.replace(f"@{key}@", value)
    if re.search(r"@[A-Z]+@", text):
        print("scan bench: template field left unfilled")
        return 1
    Path(args.out).write_text(text)
    print(f"scan bench: {count} chains of {min(c['length'] for c in chains)} to "
          f"{max(c['length'] for c in chains)} flops, {fields['STEPS']} steps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
