# =============================================================================
# floorplan_common.py
# Netlist area, grids and file output for floorplans
# =============================================================================

import json
import math
import os
import re
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEF_FILES = [
    PLATFORM / "lef" / "asap7sc7p5t_28_R_1x_220121a.lef",
    PLATFORM / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef",
    PLATFORM / "lef" / "asap7sc7p5t_28_SL_1x_220121a.lef",
    PLATFORM / "lef" / "fakeram_256x128.lef",
]

# -----------------------------------------------------------------------------
# Grids of the kit (um)
# -----------------------------------------------------------------------------
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
M4_PITCH = 0.048
M4_OFFSET = 0.012
M5_PITCH = 0.048
M5_OFFSET = 0.012
M7_PITCH = 0.064
M7_OFFSET = 0.016

# Every grid of the levels (sites, rows, M4 to M9 tracks and the top's
# M8 strap pitch) divides this, so a partition placed at a multiple of
# it keeps its pins and straps on the top's tracks in either orientation.
PLACEMENT_GRID = 8.64

SRAM_MASTER = "fakeram_256x128"
SRAM_WIDTH = 16.72
SRAM_HEIGHT = 84.0


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_near(value, grid):
    return round(value / grid) * grid


def um(value):
    return f"{value:.3f}"


# -----------------------------------------------------------------------------
# Library and netlist
# -----------------------------------------------------------------------------
def read_macro_sizes(lef_files=LEF_FILES):
    sizes = {}
    name = None
    for path in lef_files:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                name = None
    return sizes


INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")


def read_instances(netlist, top):
    """Masters of the instances in module top, by instance name."""
    instances = {}
    inside = False
    for line in Path(netlist).read_text().splitlines():
        if not inside:
            match = re.match(r"^\s*module\s+(\S+?)\s*[(;]", line)
            if match and match.group(1) == top:
                inside = True
            continue
        if line.strip().startswith("endmodule"):
            break
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("input", "output", "inout", "wire", "assign", "reg"):
            instances[match.group(2).lstrip("\\")] = match.group(1)
    if not inside:
        raise SystemExit(f"module {top} not found in {netlist}")
    return instances


def scan_swap_delta(masters, sizes):
    """Area that the swap of every plain flop to its scan twin adds."""
    delta = 0.0
    for master in masters:
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", master)
        if match:
            twin = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
            if twin in sizes and master in sizes:
                delta += sizes[twin][0] * sizes[twin][1] - sizes[master][0] * sizes[master][1]
    return delta


def area_summary(netlist, top, blocks=None):
    sizes = read_macro_sizes()
    blocks = blocks or {}
    instances = read_instances(netlist, top)
    cell_area = 0.0
    macro_area = 0.0
    unknown = set()
    for master in instances.values():
        if master in blocks:
            macro_area += blocks[master][0] * blocks[master][1]
        elif master == SRAM_MASTER:
            macro_area += SRAM_WIDTH * SRAM_HEIGHT
        elif master in sizes:
            cell_area += sizes[master][0] * sizes[master][1]
        else:
            unknown.add(master)
    if unknown:
        raise SystemExit(f"no size for masters: {' '.join(sorted(unknown))}")
    return {
        "instances": instances,
        "cells": sum(1 for m in instances.values() if m not in blocks and m != SRAM_MASTER),
        "cell_area_um2": cell_area,
        "scan_area_um2": scan_swap_delta(instances.values(), sizes),
        "macro_area_um2": macro_area,
    }


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------
def write_if_changed(path, text):
    """Write only on a change, so that make keeps the stages downstream."""
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    if path.exists() and path.read_text() == text:
        return
    path.write_text(text)


def write_json(path, data):
    write_if_changed(path, json.dumps(data, indent=2, sort_keys=True) + "\n")
    Path(path).touch()


def banner(name, description):
    rule = "# " + "=" * 77
    return f"{rule}\n# {name}\n# {description}\n{rule}\n"


def section(title):
    rule = "# " + "-" * 77
    return f"\n{rule}\n# {title}\n{rule}\n"


def pin_column(count, low, high, pitch, offset):
    """Track centres for count pins spread evenly over [low, high]."""
    tracks = int((high - low) / pitch)
    if count > tracks:
        raise SystemExit(f"{count} pins do not fit {high - low:.2f} um at {pitch} um")
    step = max(1, tracks // max(count, 1))
    first = snap_up(low - offset, pitch) + offset
    return [round(first + i * step * pitch, 4) for i in range(count)]
