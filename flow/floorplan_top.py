#!/usr/bin/env python3
# =============================================================================
# floorplan_top.py
# Top outline, partition arrangement and pin plan
# =============================================================================

import argparse
import json
from pathlib import Path

import floorplan_common as fc
from floorplan_part import read_ports

PARTITION = "alcyone_part"

# Bumps and the M9 straps under them (flow/pdn_top.tcl)
BUMP_PITCH = 50.0
PAD = 16.0
M9_OFFSET = 2.7
M9_PITCH = 5.4
SPINE_MIN = 30.0
SPINE_UTILIZATION = 0.55

# Vertical tracks a micron of spine on M3, M5 and M7 (pitches 36, 48 and
# 64 nm) at the global router's 0.25 adjustment, and the share of them
# that the nets along the spine may take. At 30 um the north half of the
# spine overflowed on these three layers (top run 6): 1,357 nets had to
# cross its edge against 1,451 tracks.
SPINE_TRACKS_PER_UM = (1 / 0.036 + 1 / 0.048 + 1 / 0.064) * 0.75
SPINE_ROUTE_SHARE = 0.6
MARGIN = 2.16
# Outline frozen at RTL freeze (width, height in um), 290,535 um2 against
# the die-area goal of 290,600 um2 in the locked limits. The spine is what
# the outline leaves between the partition columns.
FROZEN_OUTLINE = (468.666, 619.92)

# South and north pins alternate between M5 and M7, each layer on its own
# tracks, so a pin pair takes 0.144 um of M5 and 0.128 um of M7.
PIN_LAYERS = (("M5", 0.144, fc.M5_OFFSET, fc.M5_PITCH), ("M7", 0.128, fc.M7_OFFSET, fc.M7_PITCH))
PIN_PAIR = 0.144

SOUTH_GROUPS = [
    ("scan", ["scan_en", "test_mode", "scan_in", "scan_out"]),
    ("input", ["in_valid", "in_ready", "in_kind", "in_first", "in_data"]),
    ("clock", ["clk", "rst_n"]),
    ("ring", ["ring_clk", "ring_rst_n", "ring_in", "ring_out"]),
]
NORTH_GROUPS = [
    ("output", ["out_valid", "out_ready", "out_side", "out_data"]),
]

# The scan ports of the north pair sit on the north edge. From the south
# edge their paths crossed the whole spine and missed the functional
# mode's 380 ps port budget by up to 165 ps (top run 8). Chain c of
# partition p is bit SPINE_CHAINS + p * PART_CHAINS + c.
SPINE_CHAINS = 6
PART_CHAINS = 12
SCAN_BUSES = ("scan_in", "scan_out")

# Partition p: (column, row, orientation). The west copies are mirrored
# about the vertical axis (FN, MY in the database).
PARTITIONS = {0: (0, 0, "MY"), 1: (1, 0, "R0"), 2: (0, 1, "MY"), 3: (1, 1, "R0")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--top", default="alcyone_top")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    part = json.loads(Path(args.partition).read_text())
    part_width = part["width_um"]
    part_height = part["height_um"]
    pair_offset = part["pair_offset_um"]

    blocks = {PARTITION: (part_width, part_height)}
    summary = fc.area_summary(args.netlist, args.top, blocks)
    ports = read_ports(args.netlist, args.top)
    count = sum(1 for master in summary["instances"].values() if master == PARTITION)
    if count != 4:
        raise SystemExit(f"{count} partitions in {args.top}, not 4")

    # -------------------------------------------------------------------------
    # Outline
    # -------------------------------------------------------------------------
    # The spine holds the spine's cells and the south pin field. Its width
    # places the east column on the site grid.
    height = 2 * MARGIN + pair_offset + part_height
    spine_cells = (summary["cell_area_um2"] + summary["scan_area_um2"]) / SPINE_UTILIZATION / height
    scan_width = ports["scan_in"][1]
    if scan_width != SPINE_CHAINS + 4 * PART_CHAINS:
        raise SystemExit(f"scan_in has {scan_width} bits, not {SPINE_CHAINS + 4 * PART_CHAINS}")
    north_bits = sorted(SPINE_CHAINS + p * PART_CHAINS + c
                        for p, (_, row, _) in PARTITIONS.items() if row == 1
                        for c in range(PART_CHAINS))
    south_bits = [b for b in range(scan_width) if b not in north_bits]
    south_groups = [(name, [item for bus in buses
                            for item in ([f"{bus}[{b}]" for b in south_bits] if bus in SCAN_BUSES else [bus])])
                    for name, buses in SOUTH_GROUPS]
    north_groups = NORTH_GROUPS + [("scan", [f"{bus}[{b}]" for bus in SCAN_BUSES for b in north_bits])]

    def width_of(item):
        return 1 if item.endswith("]") else ports[item][1]

    south_pins = sum(width_of(item) for _, items in south_groups for item in items)
    north_pins = sum(width_of(item) for _, items in north_groups for item in items)
    spine_pins = max(south_pins, north_pins) * PIN_PAIR / 2 + 2.0
    # The nets along one half of the spine are those of a partition pair
    # and the port bus at that end.
    spine_nets = 2 * part["signal_pins"] + max(south_pins, north_pins)
    spine_route = spine_nets / (SPINE_TRACKS_PER_UM * SPINE_ROUTE_SHARE)
    spine0 = max(SPINE_MIN, spine_cells, spine_pins, spine_route)
    width, height = FROZEN_OUTLINE
    spine = round(width - 2 * MARGIN - 2 * part_width, 3)
    east_x = round(MARGIN + part_width + spine, 3)
    if abs(2 * MARGIN + pair_offset + part_height - height) > 0.001:
        raise SystemExit(f"partition pair ({pair_offset} + {part_height} um) does not fill the frozen "
                         f"height {height} um")
    if abs(east_x / fc.SITE_WIDTH - round(east_x / fc.SITE_WIDTH)) > 1e-6:
        raise SystemExit(f"east column at {east_x} um is off the site grid")
    if spine0 > spine:
        raise SystemExit(f"the netlist needs a spine of {spine0:.2f} um, the frozen outline leaves {spine:.2f}")
    spine_utilization = (summary["cell_area_um2"] + summary["scan_area_um2"]) / (spine * height)
    spine_low = MARGIN + part_width
    spine_high = east_x

    sites = {}
    for index, (column, row, orient) in PARTITIONS.items():
        x = MARGIN if column == 0 else east_x
        y = MARGIN + row * pair_offset
        sites[index] = (round(x, 3), round(y, 3), orient)

    out = Path(args.out)
    die = f"0 0 {fc.um(width)} {fc.um(height)}"
    fc.write_if_changed(out / "floorplan.mk",
                        fc.banner("floorplan.mk", "Top outline, generated by floorplan_top.py")
                        + f"export DIE_AREA  = {die}\nexport CORE_AREA = {die}\n"
                        + f"export TOP_STRAP_OFFSET = {fc.um(MARGIN)}\n")

    # -------------------------------------------------------------------------
    # Partitions
    # -------------------------------------------------------------------------
    text = fc.banner("partitions.tcl", "Partition placement, generated by floorplan_top.py")
    text += fc.section("Sites by partition number")
    text += "array set partition_site {\n"
    for index, (x, y, orient) in sorted(sites.items()):
        text += f"  {index} {{{fc.um(x)} {fc.um(y)} {orient}}}\n"
    text += "}\n"
    text += fc.section("Partitions")
    text += f"""set block [ord::get_db_block]
set placed 0
foreach inst [get_cells -hierarchical -filter "ref_name == {PARTITION}"] {{
  set name [get_full_name $inst]
  if {{![regexp {{part\\D*(\\d+)}} $name -> index]}} {{
    error "no partition number in $name"
  }}
  lassign $partition_site($index) x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  [$block findInst $name] setPlacementStatus FIRM
  incr placed
}}
if {{$placed != 4}} {{
  error "placed $placed partitions of 4"
}}
"""
    fc.write_if_changed(out / "partitions.tcl", text)

    # -------------------------------------------------------------------------
    # Root clock gates
    # -------------------------------------------------------------------------
    # The four gates stand at the centre of the spine, west pair for the west
    # partitions, south pair for the south ones, so that the gated clocks
    # reach the four partition clock pins over equal lengths.
    centre_x = (spine_low + spine_high) / 2
    centre_y = height / 2
    gate_sites = {0: (centre_x - 4.0, centre_y - 1.08), 1: (centre_x + 2.0, centre_y - 1.08),
                  2: (centre_x - 4.0, centre_y + 0.54), 3: (centre_x + 2.0, centre_y + 0.54)}
    text = fc.banner("root_gates.tcl", "Root clock gates at the spine centre, generated")
    text += fc.section("Sites by partition number")
    text += "array set gate_site {\n"
    for index, (x, y) in sorted(gate_sites.items()):
        text += f"  {index} {{{fc.um(x)} {fc.um(y)}}}\n"
    text += "}\n"
    text += fc.section("Gates")
    text += """# Each gate takes the first free sites of the row at its site, after the
# taps, and is held there through placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc free_site {x y width} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    set site [[$row getSite] getWidth]
    set x [expr {[$box xMin] + (($x - [$box xMin]) / $site) * $site}]
    set taken {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] ne "NONE"} {
        set other [$inst getBBox]
        if {[$other yMin] == [$box yMin] && [$other xMax] > $x - 20 * $site && [$other xMin] < $x + 20 * $site + $width} {
          lappend taken [list [$other xMin] [$other xMax]]
        }
      }
    }
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span low high
      if {$low < $x + $width && $high > $x} {
        set x [expr {$high + ($site - ($high - [$box xMin]) % $site) % $site}]
      }
    }
    return [list $x [$box yMin] [$row getOrient]]
  }
  error "no row at $x $y"
}

set gates [lsort [get_cells -hierarchical -filter "ref_name =~ ICG* && full_name =~ *root*"]]
if {[llength $gates] != 4} {
  error "found [llength $gates] root clock gates, not 4"
}
foreach gate $gates {
  set name [get_full_name $gate]
  if {![regexp {(\d+)\D*$} [regsub {u_\w+$} $name ""] -> index]} {
    error "no partition number in $name"
  }
  lassign $gate_site($index) x y
  set inst [$block findInst $name]
  set width [[$inst getMaster] getWidth]
  lassign [free_site [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $width] x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
"""
    fc.write_if_changed(out / "root_gates.tcl", text)

    # -------------------------------------------------------------------------
    # Pins
    # -------------------------------------------------------------------------
    text = fc.banner("pins.tcl", "Top pin plan, generated by floorplan_top.py")
    text += """
# Pins sit on the south and north edges within the spine. Consecutive pins
# alternate between M5 and M7, each on its own tracks.
proc ports_of {buses} {
  set names {}
  foreach bus $buses {
    if {[regexp {^(.+)\[([0-9]+)\]$} $bus -> base index]} {
      set bits [get_ports -quiet "$base\\[$index\\]"]
    } else {
      set bits [get_ports -quiet [list $bus "$bus\\[*\\]"]]
    }
    if {[llength $bits] == 0} {
      error "no port $bus"
    }
    set bus_names {}
    foreach port $bits {
      lappend bus_names [get_name $port]
    }
    lappend names {*}[lsort -unique -dictionary $bus_names]
  }
  return $names
}
"""
    spans = {}
    for edge, groups, total, y in (("south", south_groups, south_pins, 0.0),
                                   ("north", north_groups, north_pins, height)):
        field = total * PIN_PAIR / 2
        start = (spine_low + spine_high) / 2 - field / 2
        text += fc.section(f"{edge.capitalize()} edge")
        for layer, step, offset, pitch in PIN_LAYERS:
            text += f"set x({layer}) {fc.um(fc.snap_up(start - offset, pitch) + offset)}\n"
        text += "set size(M5) {0.024 0.096}\nset size(M7) {0.032 0.128}\n"
        text += "set layer M5\n"
        buses = [bus for _, group in groups for bus in group]
        text += f"foreach pin [ports_of {{{' '.join(buses)}}}] {{\n"
        text += (f"  place_pin -pin_name $pin -layer $layer -location [list $x($layer) {fc.um(y)}] "
                 "-pin_size $size($layer) -force_to_die_boundary\n")
        text += "  set x($layer) [expr {$x($layer) + ($layer eq \"M5\" ? 0.144 : 0.128)}]\n"
        text += "  set layer [expr {$layer eq \"M5\" ? \"M7\" : \"M5\"}]\n"
        text += "}\n"
        spans[edge] = [start, start + field]
    placed = south_pins + north_pins
    total = sum(width for _, width in ports.values())
    if placed != total:
        grouped = {bus for _, buses in SOUTH_GROUPS + NORTH_GROUPS for bus in buses}
        raise SystemExit(f"ports outside the pin plan: {sorted(set(ports) - grouped)}")
    fc.write_if_changed(out / "pins.tcl", text)

    # -------------------------------------------------------------------------
    # Bump feed points
    # -------------------------------------------------------------------------
    # One bump a rail every 50 um both ways, VSS half a pitch off VDD. Each
    # bump feeds the M9 straps of its net under its 16 um pad, at three
    # points along each strap.
    sources = {"VDD": [], "VSS": []}
    for net, first in (("VDD", BUMP_PITCH / 2), ("VSS", BUMP_PITCH)):
        strap0 = M9_OFFSET + (0 if net == "VDD" else M9_PITCH / 2)
        y = first
        while y <= height - PAD / 2:
            x = first
            while x <= width - PAD / 2:
                k = max(0, int((x - PAD / 2 - strap0) // M9_PITCH))
                while strap0 + k * M9_PITCH <= x + PAD / 2:
                    strap = strap0 + k * M9_PITCH
                    if abs(strap - x) <= PAD / 2 - 0.8 and strap <= width:
                        for dy in (-PAD / 2 + 1, 0.0, PAD / 2 - 1):
                            sources[net].append(["M9", round(strap, 3), round(y + dy, 3)])
                    k += 1
                x += BUMP_PITCH
            y += BUMP_PITCH
    text = ("# Generated by flow/floorplan_top.py: bump feed points on the M9 straps\n"
            "[power.sources]\n")
    for net, points in sources.items():
        text += f"{net} = [\n" + "".join(f'  ["{l}", {x}, {y}],\n' for l, x, y in points) + "]\n"
    fc.write_if_changed(out / "bumps.toml", text)

    fc.write_json(out / "floorplan.json", {
        "level": "top",
        "design": args.top,
        "cells": summary["cells"],
        "cell_area_um2": round(summary["cell_area_um2"], 1),
        "scan_area_um2": round(summary["scan_area_um2"], 1),
        "macro_area_um2": round(summary["macro_area_um2"], 1),
        "width_um": round(width, 3),
        "height_um": round(height, 3),
        "spine_um": round(spine, 3),
        "spine_needed_um": round(spine0, 3),
        "spine_utilization": round(spine_utilization, 4),
        "spine_span_um": [round(spine_low, 3), round(spine_high, 3)],
        "channel_um": round(pair_offset - part_height, 3),
        "pair_offset_um": pair_offset,
        "margin_um": MARGIN,
        "partition_size_um": [part_width, part_height],
        "partitions": {str(i): list(site) for i, site in sites.items()},
        "pin_spans": spans,
        "pin_groups": {"south": [b for _, g in SOUTH_GROUPS for b in g],
                       "north": [b for _, g in NORTH_GROUPS for b in g]},
    })
    print(f"top {width:.3f} x {height:.3f} um (frozen), spine {spine:.2f} um "
          f"({spine0:.2f} needed, utilization {spine_utilization:.3f}), "
          f"channel {pair_offset - part_height:.2f} um")


if __name__ == "__main__":
    main()
