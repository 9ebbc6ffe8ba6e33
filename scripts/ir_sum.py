#!/usr/bin/env python3
# =============================================================================
# ir_sum.py
# Static drop of both levels added per rail
# =============================================================================
"""Add the worst static drop per rail of the partition's and the top's runs.

Each input is a sign-off report.json, the output folder of a run, or its ir
folder. A missing or unreadable input, or a rail that one level lacks, is a
failure.
"""

import argparse
import csv
import json
import re
import sys
from pathlib import Path

TOTAL_PCT = 3.0
LEVEL_PCT = {"partition": 1.0, "top": 2.0}
RAILS = ("VDD", "VSS")
# Supply of the typical corner, at which sign-off analyses the drop
SUPPLY_VOLTS = 0.7


class Unreadable(Exception):
    pass


def from_report(path):
    """{rail: drop in percent} from the items drop/NET of the ir check."""
    try:
        report = json.loads(path.read_text())
        check = report["checks"]["ir"]
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        raise Unreadable(f"{path}: no ir check ({error!r})")
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\S+)", item.get("name", ""))
        if not match:
            continue
        value = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
        if item.get("status") == "error" or not value:
            raise Unreadable(f"{path}: {item['name']} has no figure ({item.get('text', '')[:80]})")
        drops[match.group(1)] = float(value.group(1))
    if not drops:
        raise Unreadable(f"{path}: the ir check holds no drop item (status {check.get('status')})")
    return drops


def from_voltages(folder, supply):
    """{rail: drop in percent} from the solver's voltage of each instance."""
    drops = {}
    for path in sorted(folder.glob("*.voltage.csv")):
        rail = path.name[: -len(".voltage.csv")]
        with open(path, newline="") as stream:
            volts = [float(row["Voltage"]) for row in csv.DictReader(stream)]
        if not volts:
            raise Unreadable(f"{path}: no voltages")
        worst = supply - min(volts) if max(volts) > supply / 2 else max(volts)
        drops[rail] = 100.0 * worst / supply
    if not drops:
        raise Unreadable(f"{folder}: no NET.voltage.csv")
    return drops


def read_level(path, supply):
    path = Path(path)
    if path.is_file():
        return from_report(path)
    if path.is_dir():
        if (path / "report.json").is_file():
            return from_report(path / "report.json")
        if (path / "ir").is_dir():
            return from_voltages(path / "ir", supply)
        return from_voltages(path, supply)
    raise Unreadable(f"{path} is missing")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="sign-off output of the partition")
    parser.add_argument("--top", required=True, help="sign-off output of the top")
    parser.add_argument("--supply", type=float, default=SUPPLY_VOLTS, help="volts, for voltage files only")
    args = parser.parse_args()

    failures = 0

    def item(name, ok, figure):
        nonlocal failures
        print(f"{'PASS' if ok else 'FAIL'}  {name:<34} {figure}")
        failures += not ok

    levels = {}
    for level, path in (("partition", args.partition), ("top", args.top)):
        try:
            levels[level] = read_level(path, args.supply)
            item(f"{level} drop read", True, ", ".join(f"{r} {v:.3f}%" for r, v in sorted(levels[level].items())))
        except (Unreadable, OSError, ValueError, KeyError) as error:
            item(f"{level} drop read", False, str(error))
    if len(levels) < 2:
        print("ir_sum: FAIL")
        return 1

    for rail in RAILS:
        shares = {level: drops.get(rail) for level, drops in levels.items()}
        for level, share in shares.items():
            if share is None:
                item(f"{rail} {level} share", False, f"no {rail} drop")
            else:
                item(f"{rail} {level} share", share <= LEVEL_PCT[level],
                     f"{share:.3f}% (at most {LEVEL_PCT[level]:g}%)")
        if None not in shares.values():
            total = sum(shares.values())
            item(f"{rail} drop over both levels", total <= TOTAL_PCT,
                 f"{total:.3f}% (at most {TOTAL_PCT:g}%)")
    print(f"ir_sum: {'PASS' if failures == 0 else 'FAIL'} ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
