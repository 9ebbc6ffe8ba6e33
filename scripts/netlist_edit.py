#!/usr/bin/env python3
# =============================================================================
# netlist_edit.py
# Port and driver edits on a flat gate netlist
# =============================================================================
"""Edit a copy of a flat netlist for the equivalence checker."""

import argparse
import re
import sys
from pathlib import Path

# Output pins of the kit's cells and of the SRAM
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}


def module_span(text, name):
    match = re.search(rf"^module\s+{re.escape(name)}\s*\((.*?)\);", text, re.S | re.M)
    if not match:
        sys.exit(f"netlist_edit: no module {name}")
    return match


# An output port becomes an internal wire, so that the checker does not
# compare it.
def drop_outputs(text, module, ports):
    header = module_span(text, module)
    names = [entry.strip() for entry in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"netlist_edit: {', '.join(missing)} not among the ports of {module}")
    kept = [entry for entry in names if entry not in ports]
    text = (text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):])
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2{port};", text)
        if count != 1:
            sys.exit(f"netlist_edit: {count} declarations of output {port}")
    return text


# The nets on the output pins of the two cells that drive the given nets
# are exchanged.
def swap_drivers(text, nets):
    drivers = []
    for net in nets:
        pattern = re.compile(r"\.(\w+)\(\s*" + re.escape(net) + r"\s*\)")
        found = [match for match in pattern.finditer(text) if match.group(1) in OUTPUT_PINS]
        if len(found) != 1:
            sys.exit(f"netlist_edit: {len(found)} cell outputs drive {net}, not one")
        drivers.append(found[0])
    first, second = sorted(drivers, key=lambda match: match.start())
    first_net = nets[drivers.index(first)]
    second_net = nets[drivers.index(second)]
    return (text[:first.start()] + f".{first.group(1)}({second_net})"
            + text[first.end():second.start()] + f".{second.group(1)}({first_net})"
            + text[second.end():])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    drop = commands.add_parser("drop-outputs")
    drop.add_argument("--module", required=True)
    drop.add_argument("--port", action="append", required=True)
    swap = commands.add_parser("swap-drivers")
    swap.add_argument("--net", nargs=2, required=True)
    for command in (drop, swap):
        command.add_argument("netlist", type=Path)
        command.add_argument("out", type=Path)
    args = parser.parse_args()

    text = args.netlist.read_text()
    if args.command == "drop-outputs":
        text = drop_outputs(text, args.module, args.port)
        print(f"netlist_edit: {', '.join(args.port)} of {args.module} made internal")
    else:
        text = swap_drivers(text, args.net)
        print(f"netlist_edit: drivers of {args.net[0]} and {args.net[1]} exchanged")
    args.out.write_text(text)


if __name__ == "__main__":
    main()
