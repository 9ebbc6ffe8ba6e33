#!/usr/bin/env python3
# =============================================================================
# check_route.py
# Router violations, unrouted nets and slack of a level
# =============================================================================
"""Hold a routed level to a clean route and to non-negative slack."""

import argparse
import fnmatch
import re
import sys
from pathlib import Path

VIOLATION = re.compile(r"^\s*violation type:", re.IGNORECASE)
NET_FIGURE = re.compile(r"^(design|unrouted_nets|open_supply_pins)\s+(\S+)\s*$")
WORST_SLACK = re.compile(r"^worst slack (max|min)\s+(-?[0-9.]+(?:e-?[0-9]+)?)\s*$")
KIND = {"max": "setup", "min": "hold"}


def read_pending(path):
    keys = []
    if not path.exists():
        return keys
    for line in path.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


# A row keyed LEVEL:slack or LEVEL:slack:ITEM, with * in LEVEL and ITEM as
# the sign-off command allows, covers a negative slack.
def listed(pending, level, item):
    key = f"{level}:slack:{item}"
    for row in pending:
        parts = row.split(":")
        if len(parts) == 2 and fnmatch.fnmatchcase(level, parts[0]) and parts[1] == "slack":
            return row
        if len(parts) == 3 and fnmatch.fnmatchcase(key, row):
            return row
    return None


def drc_count(path, faults):
    if not path.exists():
        faults.append(f"{path}: no DRC report")
        return None
    text = path.read_text()
    count = sum(1 for line in text.splitlines() if VIOLATION.match(line))
    if text.strip() and count == 0:
        faults.append(f"{path}: not empty, but no violation could be read")
        return None
    return count


def net_figures(path, level, faults):
    if not path.exists():
        faults.append(f"{path}: no net report")
        return {}
    figures = {}
    for line in path.read_text().splitlines():
        match = NET_FIGURE.match(line)
        if match:
            figures[match.group(1)] = match.group(2)
    if figures.get("design") != level:
        faults.append(f"{path}: report of design {figures.get('design')}, not {level}")
    for name in ("unrouted_nets", "open_supply_pins"):
        if not figures.get(name, "").isdigit():
            faults.append(f"{path}: no figure {name}")
            figures.pop(name, None)
        else:
            figures[name] = int(figures[name])
    return figures


def worst_slacks(path, faults):
    if not path.exists():
        faults.append(f"{path}: no slack log")
        return {}
    slacks = {}
    for line in path.read_text().splitlines():
        match = WORST_SLACK.match(line.strip())
        if match:
            slacks[KIND[match.group(1)]] = float(match.group(2))
    for kind in ("setup", "hold"):
        if kind not in slacks:
            faults.append(f"{path}: no worst {kind} slack")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--level", required=True)
    parser.add_argument("--drc", type=Path, required=True, help="router DRC report")
    parser.add_argument("--nets", type=Path, required=True, help="report of route_nets.tcl")
    parser.add_argument("--slack-dir", type=Path, required=True, help="MODE.CORNER.log of the final report")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "bist"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    parser.add_argument("--unit", default="ps")
    args = parser.parse_args()

    faults = []
    rows = []

    # Route
    count = drc_count(args.drc, faults)
    if count is not None:
        rows.append(("drc", "router violations", count, "fail" if count else "pass"))
        if count:
            faults.append(f"{count} router DRC violations in {args.drc}")
    figures = net_figures(args.nets, args.level, faults)
    for name in ("unrouted_nets", "open_supply_pins"):
        if name in figures:
            rows.append(("nets", name.replace("_", " "), figures[name], "fail" if figures[name] else "pass"))
            if figures[name]:
                faults.append(f"{figures[name]} {name.replace('_', ' ')} in {args.nets}")

    # Slack
    pending = read_pending(args.pending)
    for mode in args.modes:
        for corner in args.corners:
            slacks = worst_slacks(args.slack_dir / f"{mode}.{corner}.log", faults)
            for kind in [kind for kind in ("setup", "hold") if kind in slacks]:
                value = slacks[kind]
                item = f"{kind}/{mode}/{corner}"
                status = "pass"
                if value < 0:
                    row = listed(pending, args.level, item)
                    status = f"open ({row})" if row else "fail"
                    if not row:
                        faults.append(f"{item}: {value:+.2f} {args.unit}, not listed in {args.pending}")
                rows.append(("slack", item, f"{value:+.2f} {args.unit}", status))

    print(f"{'group':<6} {'item':<22} {'value':>12}  status")
    for group, item, value, status in rows:
        print(f"{group:<6} {item:<22} {str(value):>12}  {status}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"ROUTE CHECK {'FAIL' if faults else 'PASS'} {args.level}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
