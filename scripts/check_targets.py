#!/usr/bin/env python3
# =============================================================================
# check_targets.py
# Floorplan and scan targets of a placed level
# =============================================================================
"""Hold a placed DEF and the flow's settings to the floorplan and scan targets.

Exit status 0 only when every check ran and passed. A file that is missing or
a line that cannot be read is a failure.
"""

import argparse
import json
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CELL_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef"]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]

SRAM = "fakeram_256x128"
PARTITION = "alcyone_part"
# A cell that carries no function and is left out of utilization checks
# other than the total (taps) or of every count (fill)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# Single-input cells that repair puts on a net (buffers, inverters, clock
# inverters, hold buffers), whose output continues it
REPEATER = ("BUF", "INV", "CKINV", "HB")

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
PART_UTILIZATION = (0.63, 0.015)      # sizing utilization and tolerance
PART_ASPECT = (1.5, 0.05)
PART_PLACED_UTILIZATION_MAX = 0.72
COLUMN_CHANNEL = (8.0, 0.1)
ROW_GAP = 48.0
FLUSH_TOLERANCE = 0.1
CHANNEL_MAX = 10.0
# The floorplan widens the spine beyond its least width where its nets need
# the tracks, so the layout is held to the floorplan's width.
SPINE_MIN = 30.0
STRAP_PERIOD = 8.64
CHAIN_SPREAD = 0.10
SCAN_ENABLE_FANOUT = 128
SPINE_UTILIZATION_MAX = 0.70
SLVT_SHARE_MAX = 0.28
SLVT_SUFFIX = "_ASAP7_75t_SL"
# The flop that synthesis may map to and that has no scan twin
UNSCANNABLE_FLOP = "DFFHQx4_"
SOUTH_PREFIXES = ("in_", "ring_", "scan_", "clk", "rst_n", "test_mode")
# Chains of the four partitions, which the top's scan ports pass straight through
PARTITION_CHAINS = 48
NORTH_PREFIXES = ("out_",)


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, ok, figure):
        print(f"{'PASS' if ok else 'FAIL'}  {name:<34} {figure}")
        if not ok:
            self.failures += 1


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------
def read_sizes(extra_lefs=()):
    sizes = {}
    for path in [PLATFORM / "lef" / name for name in CELL_LEFS] + [Path(p) for p in extra_lefs]:
        name = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
    return sizes


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*\??=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def statements(text):
    """DEF statements of a section, split on the semicolons that end them."""
    return [s.strip() for s in text.split(";") if s.strip()]


def section(text, name):
    match = re.search(rf"^{name}\b[^\n]*\n(.*?)^END {name}\b", text, re.S | re.M)
    return match.group(1) if match else None


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
        if not units or not die:
            raise ValueError("no UNITS or DIEAREA")
        self.dbu = int(units.group(1))
        self.die = [int(v) / self.dbu for v in die.groups()]
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special_layers = defaultdict(set)
        self.wire_layers = set()

        components = section(text, "COMPONENTS")
        if components is None:
            raise ValueError("no COMPONENTS")
        for entry in statements(components):
            words = entry.split()
            if words[0] != "-":
                raise ValueError(f"component not read: {entry[:60]}")
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            self.components[words[1]] = {
                "master": words[2],
                "status": placed.group(1) if placed else "UNPLACED",
                "x": int(placed.group(2)) / self.dbu if placed else None,
                "y": int(placed.group(3)) / self.dbu if placed else None,
                "orient": placed.group(4) if placed else None,
            }

        pins = section(text, "PINS")
        if pins is None:
            raise ValueError("no PINS")
        for entry in statements(pins):
            words = entry.split()
            name = words[1]
            use = re.search(r"\+ USE (\w+)", entry)
            layer = re.search(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", entry)
            self.pins[name] = {
                "use": use.group(1) if use else "SIGNAL",
                "layer": layer.group(1) if layer else None,
                "layers": set(re.findall(r"\+ LAYER (\w+)", entry)),
                "x": int(placed.group(2)) / self.dbu if placed else None,
                "y": int(placed.group(3)) / self.dbu if placed else None,
            }

        nets = section(text, "NETS")
        if nets is None:
            raise ValueError("no NETS")
        for entry in statements(nets):
            words = entry.split()
            name = words[1]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", entry.split("+")[0])
            for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", entry):
                self.wire_layers.add(layer)

        # Placement blockages, such as the halo around a partition
        self.blockages = []
        for entry in statements(section(text, "BLOCKAGES") or ""):
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if entry.split()[1] == "PLACEMENT" and rect:
                owner = re.search(r"\+ COMPONENT (\S+)", entry)
                self.blockages.append({
                    "component": owner.group(1) if owner else None,
                    "rect": [int(v) / self.dbu for v in rect.groups()],
                })

        special = section(text, "SPECIALNETS") or ""
        for entry in statements(special):
            name = entry.split()[1]
            for layer in re.findall(r"(?:ROUTED|NEW) (\w+)", entry):
                self.special_layers[name].add(layer)

    @property
    def width(self):
        return self.die[2] - self.die[0]

    @property
    def height(self):
        return self.die[3] - self.die[1]

    def box(self, name, sizes):
        comp = self.components[name]
        width, height = sizes[comp["master"]]
        if comp["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return comp["x"], comp["y"], comp["x"] + width, comp["y"] + height


# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
def trace_chains(design, count, first):
    """Follow each chain from scan_in to scan_out through SI, QN, latches and buffers."""
    pin_nets = defaultdict(list)
    for net, terms in design.nets.items():
        for inst, pin in terms:
            pin_nets[(inst, pin)].append(net)
    chains = {}
    for chain in range(first, first + count):
        start = f"scan_in[{chain}]"
        nets = pin_nets.get(("PIN", start))
        if not nets:
            chains[chain] = (None, f"{start} has no net")
            continue
        net = nets[0]
        flops = 0
        last = None
        seen = set()
        result = None
        while result is None:
            if net in seen:
                result = (None, f"loop at net {net}")
                break
            seen.add(net)
            # Scan inputs on this net, or behind the buffers and inverter pairs that
            # repair put on it
            scan_steps = []
            frontier = [net]
            while frontier:
                here = frontier.pop()
                for inst, pin in design.nets.get(here, []):
                    if inst == "PIN":
                        if pin == f"scan_out[{chain}]":
                            scan_steps.append(("end", None))
                        continue
                    master = design.components.get(inst, {}).get("master", "")
                    if pin == "SI" and master.startswith("SDFH"):
                        scan_steps.append(("flop", (inst, "QN")))
                    elif pin == "D" and master.startswith("DLL"):
                        scan_steps.append(("latch", (inst, "Q")))
                    elif pin == "scan_in" or (master == PARTITION and pin.startswith("scan_in")):
                        scan_steps.append(("partition", None))
                    elif pin == "A" and master.startswith(REPEATER):
                        frontier += [n for n in pin_nets.get((inst, "Y"), []) if n not in seen]
                        seen.update(pin_nets.get((inst, "Y"), []))
            if len(scan_steps) != 1:
                result = (None, f"net {net} reaches {len(scan_steps)} scan inputs")
                break
            kind, target = scan_steps[0]
            if kind == "end":
                if last is not None and "stage_first" in last:
                    result = (None, f"ends on the synchronizer stage {last}")
                else:
                    result = (flops, None)
            elif kind == "partition":
                result = (None, "passes through a partition")
            else:
                flops += kind == "flop"
                last = target[0]
                outputs = pin_nets.get(target)
                if not outputs:
                    result = (None, f"{target[0]} {target[1]} drives nothing")
                else:
                    net = outputs[0]
        chains[chain] = result
    return chains


def partition_passes(design, first, count):
    """Top chains that run straight into a partition and back out."""
    faults = []
    for chain in range(first, first + count):
        for port, pin in ((f"scan_in[{chain}]", "scan_in"), (f"scan_out[{chain}]", "scan_out")):
            nets = [n for n, t in design.nets.items() if ("PIN", port) in t]
            reached = False
            frontier = list(nets)
            visited = set()
            while frontier and not reached:
                net = frontier.pop()
                if net in visited:
                    continue
                visited.add(net)
                for inst, term in design.nets.get(net, []):
                    master = design.components.get(inst, {}).get("master", "")
                    if master == PARTITION and term.startswith(pin):
                        reached = True
                    elif master.startswith(REPEATER):
                        other = "Y" if term == "A" else "A"
                        frontier += [n for n, t in design.nets.items() if (inst, other) in t]
            if not reached:
                faults.append(port)
    return faults


def check_chains(report, design, settings, first, label):
    count = int(settings.get("SCAN_CHAINS", "0"))
    if count <= 0:
        report.item(f"{label} scan chain count", False, "SCAN_CHAINS missing from the settings")
        return
    chains = trace_chains(design, count, first)
    broken = {c: why for c, (n, why) in chains.items() if n is None}
    report.item(f"{label} scan chains traced", not broken,
                f"{count - len(broken)} of {count}" + (f"; chain {min(broken)}: {broken[min(broken)]}" if broken else ""))
    lengths = [n for n, _ in chains.values() if n is not None]
    scan_flops = sum(1 for c in design.components.values() if c["master"].startswith("SDFH"))
    report.item(f"{label} scan flops on chains", sum(lengths) == scan_flops and not broken,
                f"{sum(lengths)} of {scan_flops}")
    if lengths and min(lengths) > 0:
        spread = max(lengths) / min(lengths) - 1
        report.item(f"{label} scan chain balance", spread <= CHAIN_SPREAD and not broken,
                    f"{min(lengths)} to {max(lengths)} flops, spread {spread:.1%} (limit {CHAIN_SPREAD:.0%})")
    else:
        report.item(f"{label} scan chain balance", False, "no chain with flops")


def check_scan_enable(report, design):
    """scan_en reaches every scan flop through a tree of buffers and inverters."""
    pin_nets = defaultdict(list)
    for net, terms in design.nets.items():
        for inst, pin in terms:
            pin_nets[(inst, pin)].append(net)
    frontier = list(pin_nets.get(("PIN", "scan_en"), []))
    seen = set(frontier)
    reached = 0
    widest = 0
    while frontier:
        net = frontier.pop()
        loads = 0
        for inst, pin in design.nets.get(net, []):
            if inst == "PIN":
                continue
            loads += 1
            master = design.components.get(inst, {}).get("master", "")
            if pin == "SE" and master.startswith("SDFH"):
                reached += 1
            elif pin == "A" and master.startswith(REPEATER):
                for out in pin_nets.get((inst, "Y"), []):
                    if out not in seen:
                        seen.add(out)
                        frontier.append(out)
        widest = max(widest, loads)
    flops = sum(1 for c in design.components.values() if c["master"].startswith("SDFH"))
    report.item("scan enable tree", flops > 0 and reached == flops and widest <= SCAN_ENABLE_FANOUT,
                f"{reached} of {flops} scan flops, widest net {widest} loads (at most {SCAN_ENABLE_FANOUT})")


def check_layers(report, design, settings, supply_layer):
    top = settings.get("MAX_ROUTING_LAYER")
    if top not in LAYERS:
        report.item("routing layers", False, f"MAX_ROUTING_LAYER '{top}' not read")
        return
    limit = LAYERS.index(top)
    high = sorted(l for l in design.wire_layers if l in LAYERS and LAYERS.index(l) > limit)
    pins = sorted({p["layer"] for p in design.pins.values()
                   if p["use"] == "SIGNAL" and p["layer"] in LAYERS and LAYERS.index(p["layer"]) > limit})
    report.item("routing layers", not high and not pins,
                f"top {top}; signal wires above it on {high or 'none'}, pins on {pins or 'none'}")
    supply = set()
    for pin in design.pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            supply |= pin["layers"]
    report.item("supply pin layer", supply == {supply_layer}, f"{sorted(supply) or 'none'} (target {supply_layer})")


def check_cells(report, design):
    logic = [c["master"] for c in design.components.values()
             if c["master"] not in (SRAM, PARTITION) and not PHYSICAL.match(c["master"])]
    slvt = sum(1 for master in logic if master.endswith(SLVT_SUFFIX))
    share = slvt / len(logic) if logic else 1.0
    report.item("SLVT share", bool(logic) and share <= SLVT_SHARE_MAX,
                f"{slvt} of {len(logic)} cells, {100 * share:.1f}% (at most {100 * SLVT_SHARE_MAX:.0f}%)")
    unscannable = [master for master in logic if master.startswith(UNSCANNABLE_FLOP)]
    report.item("flops without a scan twin", not unscannable, f"{len(unscannable)} {UNSCANNABLE_FLOP.rstrip('_')}")


# -----------------------------------------------------------------------------
# Partition
# -----------------------------------------------------------------------------
def check_part(report, design, plan, settings, sizes):
    width, height = design.width, design.height
    macro_area = cell_area = 0.0
    unplaced = []
    for name, comp in design.components.items():
        if comp["status"] == "UNPLACED":
            unplaced.append(name)
        size = sizes.get(comp["master"])
        if size is None:
            report.item("cell sizes", False, f"no size for {comp['master']}")
            return
        if comp["master"] == SRAM:
            macro_area += size[0] * size[1]
        elif not comp["master"].startswith(("FILLER", "DECAP")):
            cell_area += size[0] * size[1]
    report.item("every cell placed", not unplaced, f"{len(unplaced)} unplaced")

    sizing = plan["utilization"]
    target, tolerance = PART_UTILIZATION
    report.item("sizing utilization", abs(sizing - target) <= tolerance,
                f"{sizing:.3f} (target {target} +- {tolerance})")
    placed = (cell_area + macro_area) / (width * height)
    report.item("placed utilization", placed <= PART_PLACED_UTILIZATION_MAX,
                f"{placed:.3f} (at most {PART_PLACED_UTILIZATION_MAX})")
    aspect = height / width
    target, tolerance = PART_ASPECT
    report.item("aspect ratio", abs(aspect - target) <= tolerance,
                f"{aspect:.3f} ({width:.2f} x {height:.2f} um, target {target} +- {tolerance})")

    # Macros
    macros = sorted((name for name, c in design.components.items() if c["master"] == SRAM),
                    key=lambda n: (design.components[n]["x"] or 0, design.components[n]["y"] or 0))
    report.item("macro count", len(macros) == 6, f"{len(macros)} of 6")
    if len(macros) != 6 or any(design.components[m]["x"] is None for m in macros):
        return
    boxes = {m: design.box(m, sizes) for m in macros}
    wrong = [m for m in macros
             if design.components[m]["orient"] != ("FS" if boxes[m][1] < height / 2 else "N")]
    report.item("macro orientation", not wrong,
                "south row FS, north row N" if not wrong else f"{len(wrong)} wrong, e.g. {wrong[0]}")
    fixed = [m for m in macros if design.components[m]["status"] not in ("FIXED", "FIRM")]
    report.item("macros fixed", not fixed, f"{len(fixed)} movable")

    columns = sorted({round(b[0], 3) for b in boxes.values()})
    south = [b for b in boxes.values() if b[1] < height / 2]
    north = [b for b in boxes.values() if b[1] >= height / 2]
    flush = (len(columns) == 3 and len(south) == 3 and len(north) == 3
             and abs(max(b[2] for b in boxes.values()) - design.die[2]) <= FLUSH_TOLERANCE)
    report.item("macro columns flush east", flush,
                f"{len(columns)} columns, {len(south)} south, {len(north)} north")
    if len(south) == 3 and len(north) == 3:
        south_top = max(b[3] for b in south)
        north_low = min(b[1] for b in north)
        gap = north_low - south_top
        middle = (north_low + south_top) / 2 - design.die[1]
        edges = (min(b[1] for b in south) - design.die[1] <= FLUSH_TOLERANCE
                 and design.die[3] - max(b[3] for b in north) <= FLUSH_TOLERANCE)
        centred = abs(middle - height / 2) <= 0.5 and gap <= ROW_GAP + 0.2
        report.item("macro rows about the middle", (centred or edges) and gap >= 0,
                    f"gap {gap:.3f} um centred at {middle:.2f} um of {height:.2f}"
                    f" (gap at most {ROW_GAP}, or rows flush with the edges)")
    if len(columns) == 3:
        right = {round(b[0], 3): b[2] for b in boxes.values()}
        gaps = [columns[i + 1] - right[columns[i]] for i in range(2)]
        target, tolerance = COLUMN_CHANNEL
        report.item("column channels", all(abs(g - target) <= tolerance for g in gaps),
                    " ".join(f"{g:.3f}" for g in gaps) + f" um (target {target} +- {tolerance})")

    overlaps = [(a, b) for i, a in enumerate(macros) for b in macros[i + 1:]
                if boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2]
                and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    report.item("macro overlaps", not overlaps, f"{len(overlaps)}")

    halo = float(settings.get("MACRO_ROWS_HALO_X", "nan"))
    if halo != halo:
        report.item("macro keep-out", False, "MACRO_ROWS_HALO_X not read")
    else:
        inside = []
        for name, comp in design.components.items():
            if comp["master"] == SRAM or comp["x"] is None:
                continue
            cx0, cy0, cx1, cy1 = design.box(name, sizes)
            for box in boxes.values():
                if cx0 < box[2] + halo - 1e-6 and box[0] - halo + 1e-6 < cx1 \
                        and cy0 < box[3] + halo - 1e-6 and box[1] - halo + 1e-6 < cy1:
                    inside.append(name)
                    break
        report.item("macro keep-out", not inside,
                    f"{len(inside)} cells within {halo} um of a macro" + (f", e.g. {inside[0]}" if inside else ""))

    # Pins
    signal = {n: p for n, p in design.pins.items() if p["use"] == "SIGNAL"}
    off_edge = [n for n, p in signal.items() if p["x"] is None or p["x"] - design.die[0] > 0.2]
    report.item("pins on the spine side", not off_edge and bool(signal),
                f"{len(signal) - len(off_edge)} of {len(signal)} on the west edge")
    spans = plan["pin_groups"]
    misplaced = []
    for name, group in spans.items():
        low, high = group["span"]
        for pin, p in signal.items():
            bus = pin.split("[")[0]
            if bus in group["buses"] and p["y"] is not None and not (low - 0.5 <= p["y"] <= high + 0.5):
                misplaced.append(pin)
    input_top = max((p["y"] for n, p in signal.items() if n.startswith("in_")), default=None)
    output_low = min((p["y"] for n, p in signal.items() if n.startswith("out_")), default=None)
    order = input_top is not None and output_low is not None and input_top < height / 2 < output_low
    report.item("pin groups", not misplaced and order,
                f"in_ up to {input_top} um, out_ from {output_low} um, {len(misplaced)} outside their span")

    check_chains(report, design, settings, 0, "partition")
    check_scan_enable(report, design)
    check_layers(report, design, settings, "M6")


# -----------------------------------------------------------------------------
# Top
# -----------------------------------------------------------------------------
def spine_channels(design, numbered, boxes, sizes):
    """Width of the strip between each partition and the spine's cells.

    The strip is the partition's placement halo on its spine side where the
    layout has one. A routed layout has lost its halos, and the strip then
    runs up to the nearest standard cell beside the partition. A share of
    the cells is no measure there, since the spine is sparse and its cells
    thin out gradually towards the partitions.
    """
    west = max(boxes[0][2], boxes[2][2])
    east = min(boxes[1][0], boxes[3][0])
    beside = {i: [] for i in boxes}
    for name, comp in design.components.items():
        if comp["master"] == PARTITION or comp["x"] is None or PHYSICAL.match(comp["master"]):
            continue
        if comp["master"] not in sizes:
            continue
        x0, y0, x1, y1 = design.box(name, sizes)
        if x1 <= west or x0 >= east:
            continue
        for i, box in boxes.items():
            if y0 < box[3] and box[1] < y1:
                beside[i].append((x0, x1))
    gaps = {}
    for i, box in boxes.items():
        facing_east = box[2] <= west + 1e-6
        halo = [b["rect"] for b in design.blockages if b["component"] == numbered[i]]
        if halo:
            gaps[i] = max(r[2] for r in halo) - box[2] if facing_east else box[0] - min(r[0] for r in halo)
        elif beside[i]:
            gaps[i] = (min(x0 for x0, _ in beside[i]) - box[2] if facing_east
                       else box[0] - max(x1 for _, x1 in beside[i]))
        else:
            gaps[i] = east - west
    return gaps


def check_top(report, design, plan, settings, sizes):
    width, height = design.width, design.height
    parts = {name: c for name, c in design.components.items() if c["master"] == PARTITION}
    report.item("partition count", len(parts) == 4, f"{len(parts)} of 4")
    if len(parts) != 4 or any(c["x"] is None for c in parts.values()):
        return
    numbered = {}
    for name, comp in parts.items():
        match = re.search(r"part\D*(\d+)", name)
        if match:
            numbered[int(match.group(1))] = name
    report.item("partition numbers", sorted(numbered) == [0, 1, 2, 3], f"{sorted(numbered)}")
    if sorted(numbered) != [0, 1, 2, 3]:
        return
    boxes = {i: design.box(numbered[i], sizes) for i in numbered}
    orient = {i: parts[numbered[i]]["orient"] for i in numbered}
    expected = {0: "FN", 1: "N", 2: "FN", 3: "N"}
    report.item("partition orientation", orient == expected,
                " ".join(f"{i}:{orient[i]}" for i in sorted(orient)) + " (west FN, east N)")
    quadrants = (boxes[0][0] < boxes[1][0] and boxes[2][0] < boxes[3][0]
                 and boxes[0][1] < boxes[2][1] and boxes[1][1] < boxes[3][1])
    report.item("partition quadrants", quadrants, "0 south-west, 1 south-east, 2 north-west, 3 north-east")
    channels = [boxes[2][1] - boxes[0][3], boxes[3][1] - boxes[1][3]]
    report.item("north-south channels", all(0 <= round(c, 3) <= CHANNEL_MAX for c in channels),
                " ".join(f"{c:.3f}" for c in channels) + f" um (at most {CHANNEL_MAX})")
    offsets = [boxes[2][1] - boxes[0][1], boxes[3][1] - boxes[1][1]]
    aligned = all(abs(o / STRAP_PERIOD - round(o / STRAP_PERIOD)) < 1e-4 for o in offsets)
    report.item("pair offset on the strap period", aligned,
                " ".join(f"{o:.3f}" for o in offsets) + f" um (period {STRAP_PERIOD})")
    spine = min(boxes[1][0], boxes[3][0]) - max(boxes[0][2], boxes[2][2])
    planned = plan.get("spine_um")
    report.item("spine width", planned is not None and abs(spine - planned) <= FLUSH_TOLERANCE
                and spine >= SPINE_MIN - 1e-6,
                f"{spine:.3f} um (floorplan {planned}, at least {SPINE_MIN})")
    gaps = spine_channels(design, numbered, boxes, sizes)
    report.item("partition to spine channels", all(0 <= round(g, 3) <= CHANNEL_MAX for g in gaps.values()),
                " ".join(f"{i}:{gaps[i]:.3f}" for i in sorted(gaps)) + f" um (at most {CHANNEL_MAX})")

    spine_low = max(boxes[0][2], boxes[2][2])
    spine_high = min(boxes[1][0], boxes[3][0])
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in design.components.values()
                    if c["master"] != PARTITION and not c["master"].startswith(("FILLER", "DECAP"))
                    and c["master"] in sizes)
    missing = {c["master"] for c in design.components.values() if c["master"] not in sizes}
    spine_util = cell_area / ((spine_high - spine_low) * height) if spine_high > spine_low else 1.0
    report.item("spine utilization", not missing and spine_util <= SPINE_UTILIZATION_MAX,
                f"{spine_util:.3f} (at most {SPINE_UTILIZATION_MAX})" + (f"; no size for {sorted(missing)[0]}" if missing else ""))

    signal = {n: p for n, p in design.pins.items() if p["use"] == "SIGNAL"}
    # The scan ports of a partition's chains sit on the edge of its row, so
    # that their paths stay within the port budget.
    spine_chains = int(settings.get("SCAN_CHAINS", "0"))
    north_row = {i for i, box in boxes.items() if box[1] >= height / 2}
    wrong = []
    for name, pin in signal.items():
        if pin["x"] is None:
            wrong.append(name)
            continue
        edge = "south" if pin["y"] <= 0.2 else "north" if pin["y"] >= height - 0.2 else "side"
        want = "north" if name.startswith(NORTH_PREFIXES) else "south" if name.startswith(SOUTH_PREFIXES) else None
        bit = re.fullmatch(r"scan_(?:in|out)\[(\d+)\]", name)
        if bit and int(bit.group(1)) >= spine_chains:
            partition = (int(bit.group(1)) - spine_chains) // (PARTITION_CHAINS // 4)
            want = "north" if partition in north_row else "south"
        if edge != want or not (spine_low <= pin["x"] <= spine_high):
            wrong.append(name)
    report.item("pin sides", not wrong and bool(signal),
                f"{len(signal) - len(wrong)} of {len(signal)} on their edge within the spine"
                + (f", e.g. {wrong[0]}" if wrong else ""))

    check_chains(report, design, settings, 0, "spine")
    check_scan_enable(report, design)
    count = int(settings.get("SCAN_CHAINS", "0"))
    passes = partition_passes(design, count, PARTITION_CHAINS)
    report.item("partition chains joined", not passes, f"{PARTITION_CHAINS - len(passes) // 2} of {PARTITION_CHAINS} ports reach their partition"
                if not passes else f"{len(passes)} ports do not reach a partition, e.g. {passes[0]}")
    check_layers(report, design, settings, "M9")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=["part", "top"], required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a partition view")
    args = parser.parse_args()

    report = Report()
    try:
        plan = json.loads(Path(args.floorplan).read_text())
        settings = read_config(args.config)
        extra = list(args.lef)
        sizes = read_sizes(extra)
        if args.level == "top" and PARTITION not in sizes:
            width, height = plan["partition_size_um"]
            sizes[PARTITION] = (width, height)
        design = Def(args.def_file)
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        report.item("inputs read", False, str(error))
        print("check_targets: FAIL")
        return 1

    if args.level == "part":
        check_part(report, design, plan, settings, sizes)
    else:
        check_top(report, design, plan, settings, sizes)
    check_cells(report, design)
    print(f"check_targets: {'PASS' if report.failures == 0 else 'FAIL'} ({report.failures} failed)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
