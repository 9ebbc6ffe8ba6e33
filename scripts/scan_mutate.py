#!/usr/bin/env python3
# =============================================================================
# scan_mutate.py
# Netlist copies with one scan fault each
# =============================================================================
"""Write a copy of a netlist with one scan fault, for the checks to find."""

import argparse
import json
import math
import re
import sys
from pathlib import Path


def reference(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", name) else f"\\{name} "


class Netlist:
    def __init__(self, text):
        self.text = text

    def span(self, instance):
        match = re.search(r"\n\s*\w+\s+" + re.escape(reference(instance)) + r"\s*\(", self.text)
        if match is None:
            raise SystemExit(f"scan mutate: no instance {instance}")
        end = self.text.index(");", match.end())
        return match.start(), end

    def remove(self, instance):
        start, end = self.span(instance)
        self.text = self.text[:start] + self.text[end + 2:]

    def pin(self, instance, pin):
        start, end = self.span(instance)
        match = re.search(r"\." + pin + r"\(((?:\\\S+ |[^()\s])+)\s*\)", self.text[start:end])
        if match is None:
            raise SystemExit(f"scan mutate: {instance} has no pin {pin}")
        return match.group(1)

    def connect(self, instance, pin, net):
        start, end = self.span(instance)
        body = self.text[start:end]
        changed = re.sub(r"\." + pin + r"\(((?:\\\S+ |[^()\s])+)\s*\)", lambda _: f".{pin}({net})", body, count=1)
        self.text = self.text[:start] + changed + self.text[end:]

    def drive_output(self, port, net):
        pattern = r"assign\s+" + re.escape(port) + r"\s*=\s*((?:\\\S+ |[^;\s])+)\s*;"
        if re.search(pattern, self.text):
            self.text = re.sub(pattern, lambda _: f"assign {port} = {net};", self.text, count=1)
            return
        match = re.search(r"\n\s*\w+\s+(\\\S+ |\S+)\s*\(\.A\(((?:\\\S+ |[^()\s])+)\),\s*\.Y\(" +
                          re.escape(port) + r"\)\);", self.text)
        if match is None:
            raise SystemExit(f"scan mutate: cannot find the driver of {port}")
        buffer = match.group(1).strip().lstrip("\\")
        self.connect(buffer, "A", net)

    def output_of(self, port):
        pattern = r"assign\s+" + re.escape(port) + r"\s*=\s*((?:\\\S+ |[^;\s])+)\s*;"
        match = re.search(pattern, self.text)
        if match:
            return match.group(1)
        match = re.search(r"\.A\(((?:\\\S+ |[^()\s])+)\),\s*\.Y\(" + re.escape(port) + r"\)", self.text)
        if match is None:
            raise SystemExit(f"scan mutate: cannot find the driver of {port}")
        return match.group(1)


def flops(chain):
    return [e for e in chain["elements"] if e["kind"] == "flop"]


def main():
    faults = """faults:
  cut CHAIN POSITION     the flop at POSITION takes its scan input from 0
  swap CHAIN OTHER       the two scan outputs exchange their drivers
  longer CHAIN FRACTION  the head of the next chain moves to the head of CHAIN
  bypass CHAIN           the lockup latch is removed, the flop behind it
                         takes the latch's input
  end CHAIN              the flop behind the lockup latch moves to the end"""
    parser = argparse.ArgumentParser(description=__doc__, epilog=faults,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("map")
    parser.add_argument("--out", required=True)
    parser.add_argument("fault", choices=["cut", "swap", "longer", "bypass", "end"])
    parser.add_argument("values", nargs="*")
    args = parser.parse_args()

    netlist = Netlist(Path(args.netlist).read_text())
    chains = json.loads(Path(args.map).read_text())["chains"]
    chain = chains[int(args.values[0])]

    if args.fault == "cut":
        victim = flops(chain)[int(args.values[1])]["name"]
        netlist.connect(victim, "SI", "1'b0")
        note = f"{victim} scan input tied to 0"

    elif args.fault == "swap":
        other = chains[int(args.values[1])]
        mine, theirs = netlist.output_of(chain["out"]), netlist.output_of(other["out"])
        netlist.drive_output(chain["out"], theirs)
        netlist.drive_output(other["out"], mine)
        note = f"{chain['out']} and {other['out']} exchanged"

    elif args.fault == "longer":
        donor = chains[(chain["index"] + 1) % len(chains)]
        count = math.ceil(float(args.values[1]) * chain["length"])
        moved = flops(donor)[:count]
        head = flops(chain)[0]["name"]
        after = flops(donor)[count]["name"]
        chain_input = netlist.pin(head, "SI")
        donor_input = netlist.pin(moved[0]["name"], "SI")
        moved_output = netlist.pin(after, "SI")
        netlist.connect(moved[0]["name"], "SI", chain_input)
        netlist.connect(head, "SI", moved_output)
        netlist.connect(after, "SI", donor_input)
        note = f"{count} flops of {donor['in']} moved to the head of {chain['in']}"

    elif args.fault in ("bypass", "end"):
        elements = chain["elements"]
        position = next(i for i, e in enumerate(elements) if e["kind"] == "latch")
        latch, first = elements[position]["name"], elements[position + 1]["name"]
        if args.fault == "bypass":
            netlist.connect(first, "SI", netlist.pin(latch, "D"))
            netlist.remove(latch)
            note = f"{latch} removed, {first} takes its input"
        else:
            second = elements[position + 2]["name"]
            last_output = netlist.output_of(chain["out"])
            netlist.connect(second, "SI", netlist.pin(first, "SI"))
            netlist.connect(first, "SI", last_output)
            netlist.drive_output(chain["out"], netlist.pin(first, "QN"))
            note = f"{first} moved to the end of {chain['in']}"

    Path(args.out).write_text(netlist.text)
    print(f"scan mutate: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
