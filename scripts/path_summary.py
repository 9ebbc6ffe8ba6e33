#!/usr/bin/env python3
# =============================================================================
# path_summary.py
# Worst paths and hold buffers of a signed-off level
# =============================================================================
"""Summarize a level's sign-off timing reports and its hold buffers.

  paths  OUT    five worst setup paths at SS and hold paths at FF in a mode,
                from the sign-off command's report folder OUT
  holds  DEF    hold buffers of a routed DEF by the unit of the register
                that each chain of them feeds

Exit status 1 when a report or DEF holds nothing that can be read.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")
POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)(.*)$")


def clean(name):
    return name.replace("\\", "")


def unit_of(name):
    """Module instance that holds a register or pin, [n] folded to [*]."""
    name = clean(name)
    if name == "(port)":
        return name
    if "/" in name:
        name = name.split("/")[0] + ".pin"
    if "." not in name and name.startswith("u_"):
        return re.sub(r"\d+$", "*", name)
    parts = name.split(".")[:-1]
    while parts and not parts[-1].startswith("u_"):
        parts.pop()
    if not parts:
        return "(level)"
    return re.sub(r"\[\d+\]", "[*]", ".".join(parts))


def read_paths(report):
    """Startpoint, endpoint and slack of each path in an OpenSTA report."""
    paths = []
    start = end = None
    for line in Path(report).read_text().splitlines():
        match = POINT.match(line)
        if match:
            if match.group(1) == "Startpoint":
                start = match.group(2)
            else:
                end = match.group(2)
            continue
        match = SLACK.match(line)
        if match and start and end:
            paths.append((float(match.group(1)), clean(start), clean(end)))
            start = end = None
    if not paths:
        raise SystemExit(f"path summary: no path with a slack in {report}")
    return sorted(paths)


def paths_command(args):
    rows = []
    for check, corner in (("setup", "SS"), ("hold", "FF")):
        report = Path(args.out) / "timing" / args.mode / corner / f"{check}.rpt"
        if not report.is_file():
            raise SystemExit(f"path summary: {report} is missing")
        for slack, start, end in read_paths(report)[:args.count]:
            rows.append((check, corner, start, end, slack * 1000.0, unit_of(end)))
    print(f"Worst paths of {args.out}, mode {args.mode}")
    print()
    print(f"{'Check':6} {'Corner':6} {'Slack (ps)':>10}  {'Unit of endpoint':34} Startpoint -> Endpoint")
    for check, corner, start, end, slack, unit in rows:
        print(f"{check:6} {corner:6} {slack:10.1f}  {unit:34} {start} -> {end}")
    return 0


def read_def(path, prefix):
    """Masters of the instances named PREFIX<n>, and each net's pins."""
    masters = {}
    drives = {}
    loads = defaultdict(list)
    section = None
    net = None
    pattern = re.compile(rf"^{re.escape(prefix)}\d+$")
    # Repair and port buffers carry flat names; a chain is followed through
    # them to the register that it feeds
    flat = re.compile(r"^(?!u_)[A-Za-z_]+\d+$")
    pin = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "components" and stripped.startswith("- "):
                fields = stripped.split()
                if pattern.match(fields[1]):
                    masters[fields[1]] = fields[2]
            elif section == "nets":
                if stripped.startswith("- "):
                    net = stripped.split()[1]
                    stripped = stripped[2 + len(net):]
                if net is None or stripped.startswith(("+", "NEW")):
                    if stripped.startswith("+"):
                        net = None
                    continue
                for instance, name in pin.findall(stripped):
                    if instance == "PIN":
                        loads[net].append("(port)")
                        continue
                    if name == "Y" and flat.match(instance):
                        drives[instance] = net
                    else:
                        loads[net].append(instance)
                if stripped.endswith(";"):
                    net = None
    if not drives:
        raise SystemExit(f"path summary: no net in {path} is driven by a buffer")
    return masters, drives, loads


def holds_command(args):
    masters, drives, loads = read_def(args.def_file, args.prefix)
    if not masters:
        raise SystemExit(f"path summary: no instance named {args.prefix}<n> in {args.def_file}")
    by_unit = Counter()
    for buffer in masters:
        seen = {buffer}
        frontier = [buffer]
        sinks = set()
        while frontier:
            current = frontier.pop()
            for load in loads.get(drives.get(current, ""), []):
                if load in drives or load in masters:
                    if load not in seen:
                        seen.add(load)
                        frontier.append(load)
                else:
                    sinks.add(unit_of(load))
        for unit in sinks or {"(no load)"}:
            by_unit[unit] += 1.0 / max(1, len(sinks))
    total = len(masters)
    print(f"Hold buffers of {args.def_file}: {total}, by the unit of the registers they feed")
    print()
    print(f"{'Unit':44} {'Buffers':>8} {'Share':>7}")
    for unit, count in by_unit.most_common(args.count):
        print(f"{unit:44} {count:8.0f} {100.0 * count / total:6.1f}%")
    rest = total - sum(count for _, count in by_unit.most_common(args.count))
    if rest > 0.5:
        print(f"{'(other units)':44} {rest:8.0f} {100.0 * rest / total:6.1f}%")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    paths = commands.add_parser("paths")
    paths.add_argument("out")
    paths.add_argument("--mode", default="func")
    paths.add_argument("--count", type=int, default=5)
    holds = commands.add_parser("holds")
    holds.add_argument("def_file")
    holds.add_argument("--prefix", default="hold")
    holds.add_argument("--count", type=int, default=12)
    args = parser.parse_args()
    return paths_command(args) if args.command == "paths" else holds_command(args)


if __name__ == "__main__":
    sys.exit(main())
