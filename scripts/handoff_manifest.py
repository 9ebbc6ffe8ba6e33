#!/usr/bin/env python3
# =============================================================================
# handoff_manifest.py
# Manifest table of the hand-off folder
# =============================================================================

import argparse
import hashlib
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("alcyone_part", "alcyone_top")
LIBERTY_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
SPEF_CORNERS = ("SS", "TT", "FF")
INCLUDE = re.compile(r"^\s*source \[file join \[file dirname \[info script\]\] (\S+)\]\s*$", re.M)
HEAD_BYTES = 1 << 16
# First entry of each clock-to-output table of a timing view
CLOCK_TO_OUTPUT = re.compile(r"timing_type\s*:\s*rising_edge\s*;.*?cell_(?:rise|fall)\s*\(\s*\w*\s*\)\s*\{\s*"
                             r"values\s*\(\s*\"\s*([-\d.eE+]+)", re.S)


class Entry:
    def __init__(self, path, level, view, setting, rule):
        self.path, self.level, self.view, self.setting, self.rule = path, level, view, setting, rule


# -----------------------------------------------------------------------------
# Expected files
# -----------------------------------------------------------------------------
def expected(level, modes):
    made_by_views = "part-views" if level == "alcyone_part" else "handoff"
    gds_rule = ("part-final, the flow's GDS merge" if level == "alcyone_part"
                else "top-final, the flow's GDS merge with the partition's GDS")
    files = [
        (f"{level}.final.gds", "GDS", "", gds_rule),
        (f"{level}.lef", "LEF abstract", "", f"{made_by_views}, flow/write_views.tcl in the slow session"),
        (f"{level}.v", "Netlist with scan", "", "handoff, flow/write_handoff.tcl"),
    ]
    for name, corner in LIBERTY_CORNERS.items():
        rule = f"{made_by_views}, flow/write_views.tcl in a session of its own"
        if level == "alcyone_top":
            rule += " with the partition's view of the corner"
        files.append((f"{level}_{name}.lib", "Liberty", corner, rule))
    for corner in SPEF_CORNERS:
        files.append((f"{level}.{corner}.spef", "SPEF", corner, "handoff, flow/write_handoff.tcl"))
    for mode in modes:
        files.append((f"{level}.{mode}.sdc", "SDC", mode, f"handoff, copy of constraints/{level}.{mode}.sdc"))
    return files


# -----------------------------------------------------------------------------
# Content checks
# -----------------------------------------------------------------------------
def head(path):
    with open(path, "rb") as stream:
        return stream.read(HEAD_BYTES)


def content_faults(path, level, view, setting):
    text = head(path).decode("latin-1")
    if view == "GDS":
        if not text.startswith("\x00\x06\x00\x02"):
            return ["no GDS header record"]
    elif view == "LEF abstract":
        if not re.search(rf"^MACRO {level}\s*$", path.read_text(errors="replace"), re.M):
            return [f"no MACRO {level}"]
    elif view == "Liberty":
        name = f"{level}_{next(key for key, value in LIBERTY_CORNERS.items() if value == setting)}"
        if not re.search(rf"^\s*library\s*\(\s*\"?{name}\"?\s*\)", text, re.M):
            return [f"no library ({name})"]
    elif view == "Netlist with scan":
        netlist = path.read_text(errors="replace")
        faults = []
        if not re.search(rf"^module {level}\b", netlist, re.M):
            faults.append(f"no module {level}")
        if not re.search(r"\bscan_en\b", netlist) or not re.search(r"^\s*SDFH\w*_ASAP7_75t_\w+\s", netlist, re.M):
            faults.append("no scan port or scan flop")
        return faults
    elif view == "SPEF":
        if f'*DESIGN "{level}"' not in text:
            return [f'no *DESIGN "{level}"']
    elif view == "SDC" and setting:
        if "create_clock" not in path.read_text(errors="replace"):
            return ["no create_clock"]
    return []


# A view written with several corners loaded takes the slow corner's
# clock-to-output at every corner, which hides hold misses at the top.
def clock_to_output(folder, level):
    means, faults = {}, []
    for name, corner in LIBERTY_CORNERS.items():
        path = folder / f"{level}_{name}.lib"
        if not path.is_file():
            continue
        values = [float(value) for value in CLOCK_TO_OUTPUT.findall(path.read_text(errors="replace"))]
        if not values:
            faults.append(f"{level}/{path.name}: no clock-to-output arc")
            continue
        means[corner] = sum(values) / len(values)
    if len(means) == len(LIBERTY_CORNERS) and not means["FF"] < means["TT"] < means["SS"]:
        faults.append(f"{level}: mean clock-to-output FF {means['FF']:.1f}, TT {means['TT']:.1f}, SS {means['SS']:.1f} ps "
                      "does not rise from FF to SS")
    return means, faults


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


# -----------------------------------------------------------------------------
# Folder
# -----------------------------------------------------------------------------
def survey(handoff, modes):
    entries, delays, faults = [], {}, []
    found = sorted(path for path in handoff.iterdir())
    for path in found:
        if path.is_file():
            faults.append(f"{path.name}: a file outside the level folders")
        elif path.name not in LEVELS:
            faults.append(f"{path.name}: not a level of the design")
    for level in LEVELS:
        folder = handoff / level
        if not folder.is_dir():
            faults.append(f"{level}: no folder")
            continue
        listed = set()
        for name, view, setting, rule in expected(level, modes):
            path = folder / name
            listed.add(name)
            if not path.is_file() or path.stat().st_size == 0:
                faults.append(f"{level}/{name}: missing or empty")
                continue
            faults += [f"{level}/{name}: {fault}" for fault in content_faults(path, level, view, setting)]
            entries.append(Entry(path, level, view, setting, rule))

        # Files that the mode SDCs source
        sourced = {}
        for mode in modes:
            sdc = folder / f"{level}.{mode}.sdc"
            if sdc.is_file():
                for include in INCLUDE.findall(sdc.read_text()):
                    sourced.setdefault(include, []).append(mode)
        for include, users in sorted(sourced.items()):
            path = folder / include
            listed.add(include)
            if not path.is_file():
                faults.append(f"{level}/{include}: sourced by {', '.join(users)} but missing")
                continue
            rule = f"handoff, copy of constraints/{include}, sourced by the mode files"
            entries.append(Entry(path, level, "SDC include", ", ".join(users), rule))

        for path in sorted(folder.iterdir()):
            if path.name not in listed:
                faults.append(f"{level}/{path.name}: not a hand-off file")

        means, found = clock_to_output(folder, level)
        delays[level] = means
        faults += found
    return entries, delays, faults


def commit():
    try:
        head_commit = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"],
                                     capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "a build of an unknown commit"
    return f"the build of commit {head_commit}"


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
def manifest(entries, delays, source):
    lines = [
        ".. Generated by scripts/handoff_manifest.py from the hand-off folder of make handoff. Do not edit.",
        "",
        "The hand-off folder holds one folder for each level, and the table below",
        "lists every file in it with the make target and script that write it.",
        "The Liberty files are named after the flow's corners (slow, typical, fast)",
        "and the SPEF files after the extraction corners of sign-off (SS, TT, FF).",
        "ASAP7 has one set of extraction rules for all corners, so the three SPEF",
        "files of a level hold the same extraction. The timing views were written",
        "from the SDC without its driving cells, one corner a session. The mode",
        "SDCs source the sign-off command's clock-arrival helper",
        "(/opt/signoff/sdc.tcl), which must be installed where they are read.",
        f"Sizes and checksums (the first 12 digits of SHA-256) are those of {source}.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "   :widths: 26 12 14 10 26 12 14",
        "",
        "   * - File",
        "     - Level",
        "     - View",
        "     - Corner or mode",
        "     - Made by",
        "     - Size (bytes)",
        "     - SHA-256",
    ]
    for entry in entries:
        lines += [
            f"   * - ``{entry.level}/{entry.path.name}``",
            f"     - {entry.level}",
            f"     - {entry.view}",
            f"     - {entry.setting}".rstrip(),
            f"     - {entry.rule}",
            f"     - {entry.path.stat().st_size:,}",
            f"     - ``{checksum(entry.path)}``",
        ]
    lines += [
        "",
        "The mean of the clock-to-output delays of each timing view is given",
        "below, at the smallest slew and load of its tables. The generator fails",
        "unless it rises from FF to SS at each level.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Level",
        "     - FF (ps)",
        "     - TT (ps)",
        "     - SS (ps)",
    ]
    for level, means in delays.items():
        lines.append(f"   * - {level}")
        lines += [f"     - {means[corner]:.1f}" for corner in ("FF", "TT", "SS")]
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", type=Path, required=True, help="the hand-off folder, one folder a level")
    parser.add_argument("--modes", default="func shift bist")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--source", help="the build named in the text; default the checkout's commit")
    args = parser.parse_args(argv)

    if not args.handoff.is_dir():
        print(f"handoff_manifest: {args.handoff} is not a folder", file=sys.stderr)
        return 1
    entries, delays, faults = survey(args.handoff, args.modes.split())
    if faults:
        for fault in faults:
            print(f"handoff_manifest: {fault}", file=sys.stderr)
        print(f"handoff_manifest: {len(faults)} faults, {args.out} not written", file=sys.stderr)
        return 1
    args.out.write_text(manifest(entries, delays, args.source or commit()))
    print(f"handoff_manifest: {len(entries)} files listed in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
