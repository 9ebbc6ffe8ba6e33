#!/usr/bin/env python3
# ============================================================================
# collar_check.py
# Netlist check of the macro collars and read path
# ============================================================================
"""Check a flat gate-level netlist around every fakeram macro.

Each macro input other than clk must be driven by an AO22 collar gate, whose
data inputs come from a flop (or a top port, unless --registered is given)
through buffers and inverters only. Every read data bit must reach the
rd_data port with no gate between, and otherwise only the capture register of
its own bit. The netlist is the macro wrapper synthesized alone or with its
self-test unit, since lanes would load rd_data in a partition.
"""

import argparse
import re
import sys
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "rd_out", "CON", "SN"}
MACRO = "fakeram_256x128"
MACRO_BITS = {"rd_out": 128, "addr_in": 8, "wd_in": 128, "we_in": 1, "ce_in": 1, "clk": 1}


def is_register(cell):
    return cell.startswith(("DFF", "SDF", "ASYNC_DFF"))


def is_buffer(cell):
    return cell.startswith(("BUF", "INV", "HB"))


def split_list(text):
    text = text.strip()
    if text.startswith("{"):
        return [item.strip() for item in text[1:-1].split(",")]
    return [text]


def parse(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {"input": set(), "output": set()}
    instances = []
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        head = re.match(r"^(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if head:
            kind, _, high, low, name = head.groups()
            if high is None:
                ports[kind].add(name)
            else:
                for index in range(int(low), int(high) + 1):
                    ports[kind].add(f"{name}[{index}]")
            continue
        cell = re.match(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[\w$]+)\s*\((.*)\)$", statement)
        if not cell or cell.group(1) in ("module", "wire", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\})|[^()]*)\)", cell.group(3)):
            pins[pin] = split_list(net)
        instances.append((cell.group(1), cell.group(2).lstrip("\\"), pins))
    return ports, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--registered", action="store_true",
                        help="collar data inputs must come from flops, not ports")
    options = parser.parse_args()

    ports, instances = parse(options.netlist)
    driver = {}
    loads = defaultdict(list)
    for cell, name, pins in instances:
        for pin, nets in pins.items():
            output = pin in OUTPUT_PINS
            for position, net in enumerate(nets):
                if output:
                    driver[net] = (cell, name, pin)
                else:
                    loads[net].append((cell, name, pin, position))
    for net in ports["input"]:
        driver[net] = ("port", net, "")
    cell_by_name = {name: (cell, pins) for cell, name, pins in instances}

    errors = []
    macros = [(name, pins) for cell, name, pins in instances if cell == MACRO]
    if not macros:
        errors.append("no macro instance found")

    def origin(net, depth=0):
        """Follow buffers and inverters back to the first other driver."""
        if net not in driver:
            return ("undriven", net, "")
        cell, name, pin = driver[net]
        if is_buffer(cell) and depth < 8:
            return origin(cell_by_name[name][1]["A"][0], depth + 1)
        return driver[net]

    collars = 0
    for macro, pins in macros:
        for pin, width in MACRO_BITS.items():
            nets = pins.get(pin, [])
            if len(nets) != width:
                errors.append(f"{macro}/{pin}: {len(nets)} bits connected, expected {width}")
                continue
            if pin in ("clk", "rd_out"):
                continue
            for position, net in enumerate(nets):
                bit = f"{macro}/{pin}[{width - 1 - position}]"
                cell, name, _ = driver.get(net, ("undriven", net, ""))
                if not cell.startswith("AO22") or "u_collar_" not in name:
                    errors.append(f"{bit}: driven by {cell} {name}, not a collar AO22")
                    continue
                collars += 1
                for data_pin in ("A1", "B1"):
                    source = origin(cell_by_name[name][1][data_pin][0])
                    if source[0] == "port" and not options.registered:
                        continue
                    if not is_register(source[0]):
                        errors.append(f"{bit}: collar {data_pin} comes from {source[0]} {source[1]}")

        for position, net in enumerate(pins.get("rd_out", [])):
            index = 127 - position
            sinks = set()
            frontier = [(net, 0)]
            seen = set()
            while frontier:
                current, gates = frontier.pop()
                if current in seen:
                    continue
                seen.add(current)
                if current in ports["output"]:
                    sinks.add(("port", current, gates))
                for cell, name, pin, _ in loads[current]:
                    if is_register(cell) or cell == MACRO:
                        sinks.add((cell, name, gates))
                    else:
                        frontier.extend((following, gates + 1)
                                        for following in cell_by_name[name][1].get("Y", []))
            wanted_port = re.compile(r"(^|[./])rd_data\[\d+\]$")
            wanted_flop = re.compile(rf"capture\[{index}\]")
            port_sinks = [s for s in sinks if s[0] == "port"]
            flop_sinks = [s for s in sinks if s[0] != "port"]
            bad = [s for s in port_sinks if not wanted_port.search(s[1]) or s[2] > 0]
            bad += [s for s in flop_sinks if not (is_register(s[0]) and wanted_flop.search(s[1]))]
            if len(flop_sinks) != 1 or len(port_sinks) > 1 or bad:
                errors.append(f"{macro}/rd_out[{index}]: reaches {sorted(sinks)}")

    for error in errors[:40]:
        print("FAIL", error)
    if len(errors) > 40:
        print(f"FAIL and {len(errors) - 40} more")
    print(f"{len(macros)} macros, {collars} collar gates checked, {len(errors)} faults")
    print("COLLAR CHECK PASS" if not errors else "COLLAR CHECK FAIL")
    return 0 if not errors else 1


if __name__ == "__main__":
    sys.exit(main())
