#!/usr/bin/env python3
"""DRC probe on small clips of a GDS.

A debugging aid, not a sign-off check: the layout is cut to a few small
boxes, flattened, and the flow's KLayout deck runs on them. Markers within
a margin of a clip's edge are dropped, since the cut makes shapes that the
layout does not have. Each rule named with --rule is counted; the exit
status is 1 when any of them has a marker, 2 when the deck did not run.

    drc_probe.py --gds top.gds --box 37,539,49,551 --box 444,436,456,448 \
        --rule M4.W.3 --rule M4.S.2 --work /tmp/probe

With --layer L/D and no --box, the whole layout is kept on that one layer
alone, flattened, which serves rules that read only one layer (such as
M4.W.3 and M4.S.2 on 40/0) over the whole die.
"""

import argparse
import collections
import os
import re
import subprocess
import sys

import klayout.db as kdb

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
DECK = os.path.join(FLOW_HOME, "platforms/asap7/drc/asap7.lydrc")


def one_layer(gds, layer, out):
    layout = kdb.Layout()
    layout.read(gds)
    number, datatype = (int(v) for v in layer.split("/"))
    keep = layout.find_layer(number, datatype)
    if keep is None:
        raise SystemExit(f"drc_probe: the GDS has no layer {layer}")
    for index in layout.layer_indexes():
        if index != keep:
            layout.delete_layer(index)
    top = layout.top_cell()
    top.flatten(True)
    box = top.dbbox()
    options = kdb.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(out, options)
    return (box.left - 1, box.bottom - 1, box.right + 1, box.top + 1)


def clip(gds, boxes, out):
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.top_cell()
    wrap = layout.create_cell("PROBE_TOP")
    for box in boxes:
        cell = layout.clip(top.cell_index(), kdb.DBox(*box))
        wrap.insert(kdb.CellInstArray(cell, kdb.Trans()))
    wrap.flatten(True)
    options = kdb.SaveLayoutOptions()
    options.select_cell(wrap.cell_index())
    layout.write(out, options)


def markers(report, boxes, margin):
    """Rule name and centre of each marker that lies inside a box by margin."""
    text = open(report).read()
    found = []
    for item in re.findall(r"<item>.*?</item>", text, re.S):
        rule = re.search(r"<category>'?([^<']+)'?</category>", item).group(1)
        value = re.search(r"<value>(.*?)</value>", item, re.S)
        if value is None or ":" not in value.group(1):
            raise SystemExit(f"drc_probe: marker of {rule} has no readable shape")
        numbers = [float(v) for v in re.findall(r"-?\d+(?:\.\d+)?", value.group(1).split(":", 1)[1])]
        if len(numbers) < 2 or len(numbers) % 2:
            raise SystemExit(f"drc_probe: marker of {rule} has no readable shape: {value.group(1)}")
        x = sum(numbers[0::2]) / (len(numbers) // 2)
        y = sum(numbers[1::2]) / (len(numbers) // 2)
        if any(b[0] + margin < x < b[2] - margin and b[1] + margin < y < b[3] - margin for b in boxes):
            found.append((rule, x, y))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--box", action="append", default=[], help="x0,y0,x1,y1 in um")
    parser.add_argument("--layer", help="L/D: keep this layer alone, over the whole layout")
    parser.add_argument("--rule", action="append", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--margin", type=float, default=0.6)
    args = parser.parse_args()

    if bool(args.box) == bool(args.layer):
        raise SystemExit("drc_probe: give either --box or --layer")
    boxes = [tuple(float(v) for v in b.split(",")) for b in args.box]
    if any(len(b) != 4 or b[0] >= b[2] or b[1] >= b[3] for b in boxes):
        raise SystemExit("drc_probe: a box is x0,y0,x1,y1 with x0 < x1 and y0 < y1")
    os.makedirs(args.work, exist_ok=True)
    clipped = os.path.join(args.work, "probe.gds")
    report = os.path.join(args.work, "probe.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    if args.layer:
        boxes = [one_layer(args.gds, args.layer, clipped)]
        args.margin = 0.0
    else:
        clip(args.gds, boxes, clipped)
    run = subprocess.run(["klayout", "-b", "-r", DECK, "-rd", f"in_gds={clipped}", "-rd", f"report_file={report}"],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(args.work, "deck.log"), "w") as log:
        log.write(run.stdout)
    if run.returncode != 0 or not os.path.exists(report):
        print(f"drc_probe: the deck did not run (exit {run.returncode}); see {args.work}/deck.log")
        return 2
    found = markers(report, boxes, args.margin)
    counts = collections.Counter(rule for rule, _, _ in found)
    failed = False
    for rule in args.rule:
        first = next(((x, y) for r, x, y in found if r == rule), None)
        where = f" first at ({first[0]:.3f}, {first[1]:.3f})" if first else ""
        print(f"{'FAIL' if counts[rule] else 'PASS'}  {rule:10s} {counts[rule]} markers{where}")
        failed |= bool(counts[rule])
    others = {r: n for r, n in counts.items() if r not in args.rule}
    print(f"other rules with markers inside the clips: {dict(sorted(others.items())) or 'none'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
