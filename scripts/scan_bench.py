#!/usr/bin/env python3
# =============================================================================
# scan_bench.py
# Scan shift and capture testbenches from a chain map
# =============================================================================
"""Fill the shift or the capture testbench template with the chains of a map.

Every chain gets its own shift pattern: a marker, its index and a 0011
tail. The patterns are checked here to differ from each other and from
themselves under every shift and inversion, so that a chain of the wrong
length, a swapped output or a lost inversion shows as a mismatch.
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


def port_connections(data, args, driven=()):
    """Declarations and port connections of the device under test."""
    clocks = set(args.clocks.split(","))
    late_clocks = set(args.late_clocks.split(","))
    resets_high = set(args.resets_high.split(","))
    resets_low = set(args.resets_low.split(","))
    high = set(args.high.split(",")) - set(driven)
    declarations = []
    connections = []
    for port in data["ports"]:
        name = port["name"]
        width = 1 if port["msb"] is None else abs(port["msb"] - port["lsb"]) + 1
        span = "" if port["msb"] is None else f"[{port['msb']}:{port['lsb']}] "
        if name == args.scan_in:
            value = "scan_in_bits"
        elif name == args.scan_out:
            value = "scan_out_bits"
        elif port["direction"] == "output":
            value = f"unused_{name}"
            declarations.append(f"  wire {span}unused_{name};")
        elif name in driven:
            value = name
            declarations.append(f"  logic {span}{name} = '0;")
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
    return declarations, connections


# =============================================================================
# Capture bench
# =============================================================================
# Self-test writes put one background at each address into all six macros.
# The reads then alternate banks so that, in the second and fourth reads,
# the other bank's read pins still hold the complement of the word read.
ADDRESS_BITS = 8
WRITES = [(0x5A, 0b01), (0xA5, 0b11)]
READS = [(0, 0x5A), (1, 0xA5), (1, 0x5A), (0, 0xA5)]
BACKGROUNDS = {0: "zeros", 1: "checkerboard", 2: "ones", 3: "inverted checkerboard"}


def background_bit(pattern, bit):
    """Bit of the self-test word: bit 0 of the pattern selects the checkerboard, bit 1 inverts."""
    return ((pattern >> 1) & 1) ^ (pattern & 1 & bit)


def packed(bits):
    """SystemVerilog literal of a bit list, index 0 last."""
    value = 0
    for index, bit in enumerate(bits):
        value |= bit << index
    return f"{len(bits)}'h{value:0{(len(bits) + 3) // 4}x}"


def read_bit(register, bank, address, args):
    """Value of a capture set flop for a read, or None if the flop is not one of them."""
    if register == args.read_valid:
        return 1
    match = re.fullmatch(re.escape(args.read_tone) + r"\[(\d+)\]", register)
    if match is None:
        return None
    tone = (bank << args.bank_bit) | (address << args.address_lsb)
    return tone >> int(match.group(1)) & 1


def capture_bench(args, data, chains):
    steps = max(c["length"] for c in chains)
    pattern_of = dict(WRITES)
    for bank, address in READS:
        if address not in pattern_of or address >> ADDRESS_BITS:
            print(f"scan bench: read of address {address:#x}, which no write sets")
            return 1

    # Zero in every flop
    base = [[0] * steps for _ in chains]
    for chain in chains:
        position = 0
        for element in chain["elements"]:
            if element["kind"] == "flop":
                base[chain["index"]][steps - 1 - position] = element["in_parity"]
                position += 1
            elif element["kind"] != "latch":
                print(f"scan bench: chain {chain['index']} holds a {element['kind']}")
                return 1

    # Flops that issue each read
    sets = [entry for entry in data["capture_set"] if read_bit(entry["register"], 0, 0, args) is not None]
    needed = [args.read_valid] + [f"{args.read_tone}[{bit}]" for bit in range(args.address_lsb, args.bank_bit + 1)]
    missing = sorted(set(needed) - {entry["register"] for entry in sets})
    if missing:
        print(f"scan bench: no scan flop for {', '.join(missing)}")
        return 1

    # Flops that take both banks through the bank select
    observers = [entry for entry in data["reads"] if len({m["macro"] for m in entry["macros"]}) > 1]
    if not observers:
        print("scan bench: no flop takes the read data of both banks")
        return 1
    expected = []
    for entry in observers:
        by_bank = {}
        for source in entry["macros"]:
            match = re.search(args.bank_pattern, source["macro"])
            if match is None:
                print(f"scan bench: no bank in the name {source['macro']}")
                return 1
            by_bank[int(match.group(1))] = source
        if sorted(by_bank) != [0, 1] or len(entry["macros"]) != 2:
            print(f"scan bench: {entry['flop']} does not take one bit of each bank")
            return 1
        row = []
        for bank, address in READS:
            bit = background_bit(pattern_of[address], by_bank[bank]["bit"])
            row.append(bit ^ entry["out_parity"])
        expected.append(row)

    declarations, connections = port_connections(data, args, args.driven.split(","))
    names = [entry["register"] for entry in observers]
    read_rows = [f"bank {bank} address 0x{address:02X} ({BACKGROUNDS[pattern_of[address]]})"
                 for bank, address in READS]
    fields = {
        "GENERATED": f"Generated by scripts/scan_bench.py --capture from {Path(args.map).name} "
                     f"({data['netlist_name']}). Do not edit.",
        "CHAINS": str(len(chains)),
        "STEPS": str(steps),
        "WRITES": str(len(WRITES)),
        "READS": str(len(READS)),
        "SETS": str(len(sets)),
        "OBSERVERS": str(len(observers)),
        "WRITE_ADDRESSES": ", ".join(f"8'h{address:02x}" for address, _ in WRITES),
        "WRITE_PATTERNS": ", ".join(f"2'b{pattern:02b}" for _, pattern in WRITES),
        "READ_NAMES": ", ".join(f'"{row}"' for row in read_rows),
        "BASE": ",\n    ".join(packed(bits) for bits in base),
        "SET_CHAINS": ", ".join(str(entry["chain"]) for entry in sets),
        "SET_STEPS": ", ".join(str(steps - 1 - entry["position"]) for entry in sets),
        "SET_BITS": ",\n    ".join(
            packed([read_bit(entry["register"], bank, address, args) ^ entry["in_parity"] for entry in sets])
            for bank, address in READS),
        "OBSERVER_CHAINS": ", ".join(str(entry["chain"]) for entry in observers),
        "OBSERVER_STEPS": ", ".join(str(chains[entry["chain"]]["length"] - 1 - entry["position"])
                                    for entry in observers),
        "OBSERVER_BITS": ",\n    ".join(packed([row[k] for row in expected]) for k in range(len(READS))),
        "OBSERVER_NAMES": ",\n    ".join(f'"{name}"' for name in names),
        "MODULE": data["level"],
        "DECLARATIONS": "\n".join(declarations),
        "CONNECTIONS": ",\n".join(connections),
    }
    text = Path(args.template).read_text()
    for key, value in fields.items():
        text = text.replace(f"@{key}@", value)
    if re.search(r"@[A-Z_]+@", text):
        print("scan bench: template field left unfilled")
        return 1
    Path(args.out).write_text(text)
    print(f"scan bench: capture of {len(READS)} reads, {len(sets)} flops set, "
          f"{len(observers)} flops through the bank select, {steps} shifts a load")
    return 0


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
    parser.add_argument("--capture", action="store_true",
                        help="write the capture bench, which reads the macros through the bank select")
    parser.add_argument("--driven", default="scan_en,test_mode,bist_mode,bist_valid,bist_write,bist_addr,bist_pattern")
    parser.add_argument("--read-valid", default="u_data.waiting")
    parser.add_argument("--read-tone", default="u_data.waiting_tone")
    parser.add_argument("--bank-bit", type=int, default=10)
    parser.add_argument("--address-lsb", type=int, default=2)
    parser.add_argument("--bank-pattern", default=r"g_bank\[(\d+)\]")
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

    for name in (args.scan_in, args.scan_out):
        port = next((p for p in data["ports"] if p["name"] == name), None)
        if port is None or port["msb"] is None or abs(port["msb"] - port["lsb"]) + 1 != count:
            print(f"scan bench: port {name} is not {count} bits wide")
            return 1
    if args.capture:
        return capture_bench(args, data, chains)

    declarations, connections = port_connections(data, args)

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
