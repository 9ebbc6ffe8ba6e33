#!/usr/bin/env python3
# =============================================================================
# pin_map.py
# Pin map tables of a block from its DEF
# =============================================================================

import argparse
import re
import sys
from collections import OrderedDict
from pathlib import Path

EDGE_TOLERANCE_UM = 0.5

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)(.*)$")
LAYER_RECT = re.compile(r"\+\s*LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACEMENT = re.compile(r"\+\s*(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
BUS_BIT = re.compile(r"^(.*)\[(\d+)\]$")


class DefError(Exception):
    pass


# -----------------------------------------------------------------------------
# Reading
# -----------------------------------------------------------------------------

def read_def(path):
    units = None
    die = None
    pins = []
    current = None
    in_pins = False
    with open(path) as handle:
        for line in handle:
            if not in_pins:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                    die = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif line.startswith("PINS "):
                    in_pins = True
                continue
            if line.startswith("END PINS"):
                break
            match = PIN_START.match(line)
            if match:
                current = {"name": match.group(1), "direction": "", "use": "SIGNAL",
                           "shapes": [], "origin": None}
                pins.append(current)
                line = match.group(3)
            if current is None:
                continue
            direction = re.search(r"DIRECTION\s+(\w+)", line)
            if direction:
                current["direction"] = direction.group(1)
            use = re.search(r"USE\s+(\w+)", line)
            if use:
                current["use"] = use.group(1)
            for layer in LAYER_RECT.finditer(line):
                current["shapes"].append((layer.group(1), *[int(v) for v in layer.groups()[1:]]))
            place = PLACEMENT.search(line)
            if place:
                current["origin"] = (int(place.group(1)), int(place.group(2)), place.group(3))
    if units is None or die is None:
        raise DefError(f"{path}: no UNITS or DIEAREA line")
    if not in_pins or not pins:
        raise DefError(f"{path}: no PINS section")
    for pin in pins:
        if pin["origin"] is None or not pin["shapes"]:
            raise DefError(f"{path}: pin {pin['name']} has no placed shape")
        if pin["origin"][2] != "N":
            raise DefError(f"{path}: pin {pin['name']} is placed {pin['origin'][2]}, only N is read")
    return units, die, pins


def shape_boxes(pin, units):
    x0, y0, _ = pin["origin"]
    for layer, ax, ay, bx, by in pin["shapes"]:
        yield layer, ((x0 + ax) / units, (y0 + ay) / units, (x0 + bx) / units, (y0 + by) / units)


def edge_of(box, die):
    x_low, y_low, x_high, y_high = die
    left, bottom, right, top = box
    if bottom - y_low <= EDGE_TOLERANCE_UM:
        return "south"
    if y_high - top <= EDGE_TOLERANCE_UM:
        return "north"
    if left - x_low <= EDGE_TOLERANCE_UM:
        return "west"
    if x_high - right <= EDGE_TOLERANCE_UM:
        return "east"
    return "inside"


# -----------------------------------------------------------------------------
# Grouping
# -----------------------------------------------------------------------------

def signal_groups(pins, units, die):
    """Rows of buses and single pins, split where the edge changes."""
    die_um = tuple(v / units for v in die)
    groups = OrderedDict()
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        match = BUS_BIT.match(pin["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (pin["name"], None)
        layers = set()
        centres = []
        edges = set()
        for layer, box in shape_boxes(pin, units):
            layers.add(layer)
            edges.add(edge_of(box, die_um))
            centres.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        if len(edges) != 1:
            raise DefError(f"pin {pin['name']} lies on several edges: {sorted(edges)}")
        edge = edges.pop()
        key = (base, edge)
        row = groups.setdefault(key, {"port": base, "edge": edge, "direction": pin["direction"],
                                      "bits": [], "layers": set(), "along": []})
        if bit is not None:
            row["bits"].append(bit)
        row["layers"] |= layers
        for x, y in centres:
            row["along"].append(x if edge in ("south", "north") else y)
    rows = []
    for row in groups.values():
        row["bits"].sort()
        rows.append(row)
    order = {"south": 0, "west": 1, "east": 2, "north": 3, "inside": 4}
    rows.sort(key=lambda r: (order[r["edge"]], min(r["along"])))
    return rows


def bit_ranges(bits):
    if not bits:
        return ""
    spans = []
    start = previous = bits[0]
    for bit in bits[1:]:
        if bit != previous + 1:
            spans.append((start, previous))
            start = bit
        previous = bit
    spans.append((start, previous))
    return ", ".join(f"{b}:{a}" if a != b else f"{a}" for a, b in reversed(spans))


def supply_rows(pins, units):
    rows = []
    for pin in pins:
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = OrderedDict()
        for layer, box in shape_boxes(pin, units):
            by_layer.setdefault(layer, []).append(box)
        for layer, boxes in by_layer.items():
            vertical = all(b[3] - b[1] > b[2] - b[0] for b in boxes)
            widths = sorted({round((b[2] - b[0]) if vertical else (b[3] - b[1]), 3) for b in boxes})
            centres = sorted((b[0] + b[2]) / 2 if vertical else (b[1] + b[3]) / 2 for b in boxes)
            pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            rows.append({"net": pin["name"], "layer": layer, "count": len(boxes),
                         "direction": "vertical" if vertical else "horizontal",
                         "width": widths, "pitch": pitches,
                         "first": centres[0], "last": centres[-1]})
    return rows


# -----------------------------------------------------------------------------
# Writing
# -----------------------------------------------------------------------------

def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(w) for w in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    lines.append("")
    return lines


def render(path, units, die, pins, source_name):
    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    signals = signal_groups(pins, units, die)
    supplies = supply_rows(pins, units)
    count = sum(1 for p in pins if p["use"] not in ("POWER", "GROUND"))

    out = [f".. Generated by scripts/pin_map.py from {source_name}; do not edit", ""]
    out.append(f"The {count} signal pins of the {width:.3f} x {height:.3f} um outline are listed "
               "below by edge and port, in the order of each port's first pin from west to east "
               "(south to north on the west and east edges), with the span of their centres "
               "from the south-west corner.")
    out.append("")
    header = ["Port", "Bits", "Dir", "Edge", "Layers", "Span (um)"]
    rows = []
    for row in signals:
        along = row["along"]
        span = f"{min(along):.3f}" if len(along) == 1 else f"{min(along):.3f} to {max(along):.3f}"
        rows.append([f"``{row['port']}``", bit_ranges(row["bits"]) or "-",
                     row["direction"].lower().replace("input", "in").replace("output", "out"),
                     row["edge"], ", ".join(sorted(row["layers"])), span])
    out += list_table(header, rows, [22, 14, 8, 10, 12, 34])
    out.append("The supply pins are listed below. Offsets are strap centres from the west or "
               "south edge.")
    out.append("")
    header = ["Net", "Layer", "Straps", "Direction", "Width (um)", "Pitch (um)", "Centres (um)"]
    rows = []
    for row in supplies:
        rows.append([row["net"], row["layer"], str(row["count"]), row["direction"],
                     ", ".join(f"{w:.3f}" for w in row["width"]),
                     ", ".join(f"{p:.3f}" for p in row["pitch"]),
                     f"{row['first']:.3f} to {row['last']:.3f}"])
    out += list_table(header, rows)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", help="name of the layout in the generated note")
    args = parser.parse_args()
    try:
        units, die, pins = read_def(args.def_file)
        text = render(args.def_file, units, die, pins, args.source or Path(args.def_file).name)
    except (DefError, OSError) as error:
        print(f"pin_map: {error}", file=sys.stderr)
        return 1
    Path(args.out).write_text(text)
    print(f"pin_map: {len(pins)} pins of {args.def_file} written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
