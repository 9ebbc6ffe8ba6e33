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

sys.path.insert(0, str(Path(__file__).resolve().parent))
import scan_chains  # noqa: E402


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


def read_entry(reads, register):
    entry = next((e for e in reads if e["register"] == register), None)
    if entry is None:
        raise SystemExit(f"scan mutate: {register} takes no macro read data")
    return entry


def select_input(path, entry, flag):
    """Gate input in the cone of a flop that carries a bank flag and no read data."""
    module, _ = scan_chains.read_netlist(path)
    design = scan_chains.Design(module, {})
    flag_flop = next((f for f in entry["flops"] if scan_chains.register_name(f) == flag), None)
    if flag_flop is None:
        raise SystemExit(f"scan mutate: {flag} does not feed {entry['register']}")
    seen = set()
    frontier = [design.pin_net(entry["flop"], "D")]
    for _ in range(scan_chains.CONE_DEPTH):
        following = []
        for net in frontier:
            source = design.driver.get(net)
            if net in seen or source is None or source[0] != "pin":
                continue
            seen.add(net)
            name = source[1]
            master, pins = module.instances[name]
            if not scan_chains.STD_CELL.search(master) or scan_chains.sequential(master, pins):
                continue
            inputs = sorted(pin for pin in pins if pin not in design.output_pins(master, pins))
            cones = {pin: scan_chains.backward(design, design.net(pins[pin])) for pin in inputs}
            carries_flag = [pin for pin in inputs if ("flop", flag_flop) in cones[pin]
                            and not any(s[0] == "macro" for s in cones[pin])]
            carries_data = [pin for pin in inputs if any(s[0] == "macro" for s in cones[pin])]
            if carries_flag and carries_data:
                return name, master, carries_flag[0]
            following += [design.net(pins[pin]) for pin in inputs]
        frontier = following
    raise SystemExit(f"scan mutate: no gate joins {flag} and read data ahead of {entry['register']}")


def stick_macro_output(netlist, macro, bit):
    """Cut one read data bit from its macro pin and tie its net to 1."""
    start, end = netlist.span(macro)
    body = netlist.text[start:end]
    match = re.search(r"\.rd_out\(\{([^{}]*)\}\)", body)
    if match is None:
        raise SystemExit(f"scan mutate: {macro} has no rd_out concatenation")
    nets = re.findall(r"\\\S+ |[^,\s]+", match.group(1))
    if not 0 <= bit < len(nets):
        raise SystemExit(f"scan mutate: {macro} has no rd_out[{bit}]")
    original = nets[len(nets) - 1 - bit]
    nets[len(nets) - 1 - bit] = "cut_read_bit"
    changed = body[:match.start(1)] + ",\n    ".join(nets) + body[match.end(1):]
    netlist.text = netlist.text[:start] + changed + netlist.text[end:]

    # The new net is declared ahead of its first use
    header = re.search(r"\bmodule\s+\S+\s*\(.*?\);", netlist.text, re.S)
    netlist.text = netlist.text[:header.end()] + "\n wire cut_read_bit;" + netlist.text[header.end():]
    last = netlist.text.rindex("endmodule")
    netlist.text = netlist.text[:last] + f" assign {original} = 1'b1;\n" + netlist.text[last:]
    return original.strip()


def main():
    faults = """faults:
  cut CHAIN POSITION     the flop at POSITION takes its scan input from 0
  swap CHAIN OTHER       the two scan outputs exchange their drivers
  longer CHAIN FRACTION  the head of the next chain moves to the head of CHAIN
  bypass CHAIN           the lockup latch is removed, the flop behind it
                         takes the latch's input
  end CHAIN              the flop behind the lockup latch moves to the end
  select FLOP FLAG       the input of the bank select gate ahead of FLOP that
                         carries the bank flag FLAG is tied to 0
  read MACRO BIT         rd_out[BIT] of MACRO is cut from its net, which is
                         tied to 1"""
    parser = argparse.ArgumentParser(description=__doc__, epilog=faults,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("map")
    parser.add_argument("--out", required=True)
    parser.add_argument("fault", choices=["cut", "swap", "longer", "bypass", "end", "select", "read"])
    parser.add_argument("values", nargs="*")
    args = parser.parse_args()

    netlist = Netlist(Path(args.netlist).read_text())
    data = json.loads(Path(args.map).read_text())
    chains = data["chains"]
    chain = chains[int(args.values[0])] if args.fault not in ("select", "read") else None

    if args.fault == "select":
        entry = read_entry(data.get("reads", []), args.values[0])
        gate, master, pin = select_input(args.netlist, entry, args.values[1])
        netlist.connect(gate, pin, "1'b0")
        note = f"{master} {gate} input {pin} ({args.values[1]} ahead of {entry['register']}) tied to 0"

    elif args.fault == "read":
        macro, bit = args.values[0], int(args.values[1])
        seen_by = [e["register"] for e in scan_chains.bank_select(data.get("reads", []))
                   if {"macro": macro, "bit": bit} in e["macros"]]
        net = stick_macro_output(netlist, macro, bit)
        note = (f"{macro} rd_out[{bit}] cut from {net}, which is tied to 1; through the bank select "
                f"it reaches {', '.join(seen_by) or 'no flop'}")

    elif args.fault == "cut":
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
