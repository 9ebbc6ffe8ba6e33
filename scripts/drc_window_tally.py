#!/usr/bin/env python3
# =============================================================================
# drc_window_tally.py
# Deck markers of sampled windows, by window and margin
# =============================================================================
"""Tally the deck's markers of the sign-off command's DRC windows.

Each windowN.gds of the folder is a clip of the die with a margin around
one window of the grid, and windowN.lyrdb holds the deck's markers on it.
The window a clip belongs to is the grid cell under the centre of its V1
cuts (21/0), or of its markers where the cuts cover less than 9 um. Each
marker is then counted as lying in the window or in the margin, per rule,
beside the count of that rule in violations.txt.

    drc_window_tally.py --drc build/signoff/alcyone_top/drc \
        --die 468.666,619.92 --show M6.W.5 --show M5.W.5

A debugging aid, not a sign-off check. A clip or report that cannot be
read ends the run with exit status 2.
"""

import argparse
import collections
import glob
import math
import os
import re
import sys

import klayout.db as kdb

CUT_LAYER = (21, 0)


def marker_centres(report):
    text = open(report).read()
    found = []
    for item in re.findall(r"<item>.*?</item>", text, re.S):
        rule = re.search(r"<category>'?([^<']*)'?</category>", item).group(1)
        value = re.search(r"<value>(.*?)</value>", item, re.S)
        if value is None or ":" not in value.group(1):
            raise SystemExit(f"drc_window_tally: {report}: marker of {rule!r} has no readable shape")
        numbers = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", value.group(1).split(":", 1)[1])]
        if len(numbers) < 2 or len(numbers) % 2:
            raise SystemExit(f"drc_window_tally: {report}: marker of {rule!r} has no readable shape")
        count = len(numbers) // 2
        found.append((rule, sum(numbers[0::2]) / count, sum(numbers[1::2]) / count))
    return found


def cut_extent(clip):
    layout = kdb.Layout()
    layout.read(clip)
    layer = layout.find_layer(*CUT_LAYER)
    if layer is None:
        return None
    box = kdb.Region(layout.top_cell().begin_shapes_rec(layer)).bbox()
    return None if box.empty() else box.to_dtype(layout.dbu)


# The deck names a few rules oddly: M1.S.2 as two blanks, and some with
# their description run on behind the name.
def rule_name(category):
    name = category.strip().split(" ")[0]
    if not name:
        return "M1.S.2"
    half = len(name) // 2
    if len(name) % 2 == 0 and name[:half] == name[half:]:
        return name[:half]
    return name


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--drc", required=True, help="the sign-off run's drc folder")
    parser.add_argument("--die", required=True, help="width,height in um")
    parser.add_argument("--window", type=float, default=10.0, help="nominal window size in um")
    parser.add_argument("--show", action="append", default=[], help="print each marker of this rule")
    args = parser.parse_args()

    width, height = (float(v) for v in args.die.split(","))
    columns = math.ceil(width / args.window)
    rows = math.ceil(height / args.window)
    pitch_x = width / columns
    pitch_y = height / rows

    reports = sorted(glob.glob(os.path.join(args.drc, "window*.lyrdb")))
    if not reports:
        print(f"drc_window_tally: no window reports in {args.drc}")
        return 2

    inside = collections.Counter()
    margin = collections.Counter()
    shown = []
    cells = {}
    for report in reports:
        window = os.path.basename(report)[: -len(".lyrdb")]
        clip = os.path.join(args.drc, window + ".gds")
        if not os.path.exists(clip):
            print(f"drc_window_tally: {clip} is missing")
            return 2
        found = marker_centres(report)
        box = cut_extent(clip)
        if box is None or box.width() < 9 or box.height() < 9:
            xs = [x for _, x, _ in found] + ([box.left, box.right] if box else [])
            ys = [y for _, _, y in found] + ([box.bottom, box.top] if box else [])
            if not xs:
                print(f"drc_window_tally: {window} has neither cuts nor markers")
                return 2
            centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
        else:
            centre = (box.center().x, box.center().y)
        column = int(centre[0] // pitch_x)
        row = int(centre[1] // pitch_y)
        cells.setdefault((column, row), []).append(window)
        x0, y0 = column * pitch_x, row * pitch_y
        for category, x, y in found:
            rule = rule_name(category)
            if x0 <= x < x0 + pitch_x and y0 <= y < y0 + pitch_y:
                inside[rule] += 1
                where = "window"
            else:
                margin[rule] += 1
                where = "margin"
            if rule in args.show:
                shown.append((rule, window, column, row, x, y, where))

    shared = {cell: names for cell, names in cells.items() if len(names) > 1}
    if shared:
        print(f"drc_window_tally: clips placed on the same window: {sorted(shared.values())[:5]}")
        return 2

    counted = collections.Counter()
    violations = os.path.join(args.drc, "violations.txt")
    if os.path.exists(violations):
        for line in open(violations):
            if line.strip():
                counted[line.split()[0]] += 1

    print(f"{len(reports)} clips on a grid of {columns} x {rows} windows of {pitch_x:.3f} x {pitch_y:.3f} um")
    print(f"{'rule':18s} {'window':>9s} {'margin':>9s} {'counted':>9s}")
    for rule in sorted(set(inside) | set(margin), key=lambda r: (-(inside[r] + margin[r]), r)):
        print(f"{rule:18s} {inside[rule]:9d} {margin[rule]:9d} {counted[rule]:9d}")
    for rule, window, column, row, x, y, where in shown:
        print(f"{rule:10s} {window:10s} column {column:2d} row {row:2d} at ({x:.3f}, {y:.3f}) in the {where}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
