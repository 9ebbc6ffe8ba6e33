#!/usr/bin/env python3
# =============================================================================
# flat_timing.py
# Flat timing sessions of both levels, and their verdict
# =============================================================================

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ("func", "shift", "bist")
CORNERS = ("slow", "fast")
PLATFORM = Path("/opt/orfs/flow/platforms/asap7")
# Sign-off names its corners, and their SPEF files, after the kit's.
KIT_CORNER = {"slow": "SS", "fast": "FF"}
WORST_PATHS = 20

# Kinds of unannotated drivers that carry no timing: constants, and outputs
# with no net or no load. Ideal clock nets join them when the clocks are ideal.
EXPLAINED = {"tie", "open"}


class ReportError(Exception):
    pass


# -----------------------------------------------------------------------------
# Clock gate view
# -----------------------------------------------------------------------------
# The ICG's falling arc has a condition that, with SE or ENA held at 1 by case
# analysis, disables its default arc, and the gated registers go unclocked.
# The copies drop that condition, as sign-off does.
ICG_CONDITION = re.compile(r'(timing_type\s*:\s*combinational_fall\s*;\s*)when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;')


def mend_liberty(platform, corner, folder):
    folder.mkdir(parents=True, exist_ok=True)
    stem = KIT_CORNER[corner]
    for vt in ("RVT", "LVT", "SLVT"):
        source = platform / "lib" / "NLDM" / f"asap7sc7p5t_SEQ_{vt}_{stem}_nldm_220123.lib"
        text, count = ICG_CONDITION.subn(r"\1", source.read_text())
        if not count:
            raise ReportError(f"{source}: no clock gate arc to mend")
        (folder / source.name).write_text(text)


# -----------------------------------------------------------------------------
# Report parsing
# -----------------------------------------------------------------------------
def number(text):
    if text.upper() in ("INF", "-INF"):
        raise ReportError(f"slack is {text}: no constrained path")
    return float(text)


def parse_summary(text):
    lines = text.splitlines()
    if not lines or lines[-1].strip() != "complete":
        raise ReportError("summary has no closing line; the session stopped early")
    found = {}
    for pattern, key in ((r"^worst slack max (\S+)", "setup_wns"), (r"^worst slack min (\S+)", "hold_wns"),
                         (r"^tns max (\S+)", "setup_tns"), (r"^tns min (\S+)", "hold_tns")):
        match = re.search(pattern, text, re.M)
        if not match:
            raise ReportError(f"summary lacks '{pattern[1:-6]}'")
        found[key] = number(match[1])
    copies = re.search(r"^copies (.+)$", text, re.M)
    found["copies"] = copies[1].split() if copies else []
    return found


PATH_BLOCK = re.compile(r"^Startpoint: (?P<start>\S+).*?^Endpoint: (?P<end>\S+).*?^Path Group: (?P<group>.+?)$"
                        r".*?^\s*(?P<slack>-?[\d.]+|-?INF)\s+slack \((?P<state>MET|VIOLATED)\)", re.M | re.S)


def parse_paths(text):
    paths = [{"slack": number(match["slack"]), "start": match["start"], "end": match["end"],
              "group": match["group"].strip(), "met": match["state"] == "MET"} for match in PATH_BLOCK.finditer(text)]
    if not paths:
        raise ReportError("no timing path in the report")
    return sorted(paths, key=lambda path: path["slack"])


def parse_annotation(text, kinds_text, clocks):
    totals = {}
    for key, pattern in (("unannotated", r"^Found (\d+) unannotated drivers"),
                         ("partial", r"^Found (\d+) partially unannotated drivers")):
        match = re.search(pattern, text, re.M)
        if not match:
            raise ReportError(f"annotation report lacks the count of {key} drivers")
        totals[key] = int(match[1])
    kinds = {}
    for line in kinds_text.splitlines():
        if line.strip():
            kind, _, name = line.partition(" ")
            kinds.setdefault(kind, []).append(name)
    listed = sum(len(names) for names in kinds.values())
    if listed != totals["unannotated"] + totals["partial"]:
        raise ReportError(f"{listed} drivers classified against {totals['unannotated'] + totals['partial']} counted")
    explained = EXPLAINED | ({"clock"} if clocks == "ideal" else set())
    return {"drivers": totals, "kinds": {kind: len(names) for kind, names in sorted(kinds.items())},
            "unexplained": sorted(name for kind, names in kinds.items() if kind not in explained for name in names)}


END_LINE = re.compile(r"^\S+ \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)$", re.M)


def parse_copies(text):
    """{copy: {"setup": worst, "hold": worst}} from the end-point reports of each copy."""
    found = {}
    for section in re.split(r"^(?=copy \S+ \d+$)", text, flags=re.M):
        head = re.match(r"copy (\S+) (\d+)$", section, re.M)
        if not head:
            continue
        worst = {}
        for part in re.split(r"^(?=(?:max_delay/setup|min_delay/hold) group )", section, flags=re.M):
            check = "setup" if part.startswith("max_delay/setup") else "hold" if part.startswith("min_delay/hold") else None
            for match in END_LINE.finditer(part) if check else ():
                worst[check] = min(worst.get(check, float("inf")), float(match[1]))
        if set(worst) != {"setup", "hold"} or not int(head[2]):
            raise ReportError(f"copy {head[1]} has no timed register input")
        found[head[1]] = worst
    if not found:
        raise ReportError("copies.rpt names no copy")
    return found


def judge(folder, clocks):
    """The figures of one session folder; raises ReportError when a report is missing or unreadable."""
    def read(name):
        path = folder / name
        if not path.is_file():
            raise ReportError(f"{name} is missing")
        return path.read_text(errors="replace")

    figures = parse_summary(read("summary.rpt"))
    for check in ("setup", "hold"):
        paths = parse_paths(read(f"{check}.rpt"))
        if abs(paths[0]["slack"] - figures[f"{check}_wns"]) > 0.011:
            raise ReportError(f"{check}.rpt's worst path ({paths[0]['slack']}) differs from the worst slack ({figures[f'{check}_wns']})")
        figures[f"{check}_paths"] = paths[:WORST_PATHS]
    figures["annotation"] = parse_annotation(read("annotation.rpt"), read("unannotated.rpt"), clocks)
    figures["copy_slack"] = parse_copies(read("copies.rpt"))
    if sorted(figures["copy_slack"]) != sorted(figures["copies"]):
        raise ReportError(f"copies.rpt covers {sorted(figures['copy_slack'])}, not {sorted(figures['copies'])}")
    return figures


def faults(figures):
    found = []
    if len(figures["copies"]) != 4:
        found.append(f"{len(figures['copies'])} partition copies timed, not 4")
    for check in ("setup", "hold"):
        if figures[f"{check}_wns"] < 0:
            found.append(f"{check} slack {figures[f'{check}_wns']:.2f} ps")
    unexplained = figures["annotation"]["unexplained"]
    if unexplained:
        found.append(f"{len(unexplained)} unannotated drivers unexplained, first {unexplained[0]}")
    return found


# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------
def session(args, mode, corner, folder):
    for old in folder.glob("*.rpt"):
        old.unlink()
    folder.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_PART=str(args.part), FLAT_TOP=str(args.top),
               FLAT_OUT=str(folder), FLAT_CLOCKS=args.clocks, FLAT_LIBERTY=str(args.out / "liberty" / corner),
               FLAT_TIMER_SETUP=args.timer_setup, PLATFORM_DIR=str(args.platform))
    command = shlex.split(args.timer) + [str(args.script)]
    started = time.time()
    with open(folder / "session.log", "w") as log:
        try:
            result = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout, cwd=ROOT)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    seconds = round(time.time() - started, 1)
    found = {"mode": mode, "corner": corner, "seconds": seconds, "faults": []}
    if code != 0:
        found["faults"].append(f"session ended with {code}; see {folder / 'session.log'}")
    errors = [line for line in (folder / "session.log").read_text(errors="replace").splitlines()
              if re.match(r"^(\[ERROR|Error)", line)]
    if errors:
        found["faults"].append(f"session error: {errors[0]}")
    try:
        found |= judge(folder, args.clocks)
        found["faults"] += faults(found)
    except ReportError as error:
        found["faults"].append(str(error))
    return found


def inputs_missing(args, corners):
    wanted = [args.part / "layout" / "final.v", args.top / "layout" / "final.v"]
    wanted += [level / "parasitics" / f"{KIT_CORNER[corner]}.spef" for level in (args.part, args.top) for corner in corners]
    return [str(path) for path in wanted if not path.is_file()]


def table(results):
    lines = [f"{'mode':<6} {'corner':<6} {'setup ps':>9} {'hold ps':>8} {'unannotated':>11}  verdict"]
    for one in results:
        setup = f"{one['setup_wns']:.2f}" if "setup_wns" in one else "-"
        hold = f"{one['hold_wns']:.2f}" if "hold_wns" in one else "-"
        drivers = one.get("annotation", {}).get("drivers")
        count = f"{drivers['unannotated'] + drivers['partial']}" if drivers else "-"
        verdict = "FAIL: " + "; ".join(one["faults"]) if one["faults"] else "pass"
        lines.append(f"{one['mode']:<6} {one['corner']:<6} {setup:>9} {hold:>8} {count:>11}  {verdict}")
    return "\n".join(lines) + "\n"


# -----------------------------------------------------------------------------
# Inputs from the layout flow
# -----------------------------------------------------------------------------
# Before sign-off has run, a level's DEF gives the same folder: a netlist
# without physical cells and one SPEF per corner. Placed layouts get
# parasitics estimated from placement, clock nets included, and routed ones
# are extracted.
INPUTS_TCL = """
set platform {platform}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {{R L SL}} {{ read_lef $platform/lef/asap7sc7p5t_28_${{vt}}_1x_220121a.lef }}
read_lef $platform/lef/fakeram_256x128.lef
foreach lef {{{lefs}}} {{ read_lef $lef }}
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{{RVT,LVT,SLVT}}_SS_nldm_2?????.lib*] {{ read_liberty $lib }}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
foreach lib {{{libs}}} {{ read_liberty $lib }}
read_def {def_file}
read_sdc {sdc}
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

set physical {{}}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {{ $inst getMaster }}]] {{
    set signals 0
    foreach pin [$master getMTerms] {{ incr signals [expr {{[$pin getSigType] ni {{POWER GROUND}}}}] }}
    if {{!$signals}} {{ lappend physical [$master getName] }}
}}
write_verilog -remove_cells $physical {out}/layout/final.v

{parasitics}
"""
ESTIMATE = "estimate_parasitics -placement -spef_file {out}/parasitics/SS.spef"
EXTRACT = "extract_parasitics -ext_model_file $platform/rcx_patterns.rules\nwrite_spef {out}/parasitics/SS.spef"


def make_inputs(args):
    out = args.out.resolve()
    for folder in ("layout", "parasitics"):
        (out / folder).mkdir(parents=True, exist_ok=True)
    for old in (out / "layout" / "final.v", *(out / "parasitics").glob("*.spef")):
        old.unlink(missing_ok=True)
    parasitics = (EXTRACT if args.routed else ESTIMATE).format(out=out)
    script = INPUTS_TCL.format(platform=args.platform, lefs=" ".join(str(path.resolve()) for path in args.lef),
                               libs=" ".join(str(path.resolve()) for path in args.lib),
                               def_file=args.def_.resolve(), sdc=ROOT / "constraints" / f"{args.level}.flow.sdc",
                               out=out, parasitics=parasitics)
    (out / "inputs.tcl").write_text(script)
    with open(out / "inputs.log", "w") as log:
        code = subprocess.run(shlex.split(args.tool) + [str(out / "inputs.tcl")], stdout=log, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    spef = out / "parasitics" / "SS.spef"
    if code != 0 or not spef.is_file() or not (out / "layout" / "final.v").is_file():
        print(f"flat_timing: inputs of {args.level} not written (exit {code}); see {out / 'inputs.log'}")
        return 1
    # One set of extraction rules serves both corners, as in sign-off.
    (out / "parasitics" / "FF.spef").write_bytes(spef.read_bytes())
    print(f"flat_timing: {out / 'layout' / 'final.v'} and parasitics/{{SS,FF}}.spef")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description="Flat timing of the top with its partitions, every mode and corner")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="time every mode and corner, and judge the reports")
    run.add_argument("--part", type=Path, required=True, help="partition folder holding layout/final.v and parasitics/")
    run.add_argument("--top", type=Path, required=True, help="top folder holding layout/final.v and parasitics/")
    run.add_argument("--out", type=Path, default=ROOT / "build" / "flat")
    run.add_argument("--timer", required=True, help="command that runs a Tcl script and exits")
    run.add_argument("--timer-setup", default="", help="Tcl that the session runs first, for settings of the timer's own")
    run.add_argument("--script", type=Path, default=ROOT / "flow" / "flat_timing.tcl")
    run.add_argument("--modes", default=",".join(MODES))
    run.add_argument("--corners", default=",".join(CORNERS))
    run.add_argument("--clocks", choices=("propagated", "ideal"), default="propagated")
    run.add_argument("--platform", type=Path, default=PLATFORM)
    run.add_argument("--timeout", type=float, default=3600)

    inputs = commands.add_parser("inputs", help="write a level's netlist and parasitics from its DEF")
    inputs.add_argument("--level", required=True, choices=("alcyone_part", "alcyone_top"))
    inputs.add_argument("--def", dest="def_", type=Path, required=True)
    inputs.add_argument("--out", type=Path, required=True)
    inputs.add_argument("--tool", required=True, help="layout tool command that runs a Tcl script and exits")
    inputs.add_argument("--lef", type=Path, action="append", default=[], help="a further LEF, such as the partition's")
    inputs.add_argument("--lib", type=Path, action="append", default=[], help="a further Liberty file")
    inputs.add_argument("--routed", action="store_true", help="extract from the routes rather than estimate")
    inputs.add_argument("--platform", type=Path, default=PLATFORM)

    args = parser.parse_args(argv)
    return make_inputs(args) if args.command == "inputs" else run_sessions(args)


def run_sessions(args):
    args.part, args.top, args.out = args.part.resolve(), args.top.resolve(), args.out.resolve()
    modes, corners = args.modes.split(","), args.corners.split(",")

    args.out.mkdir(parents=True, exist_ok=True)
    missing = inputs_missing(args, corners)
    results = []
    if missing:
        results = [{"mode": mode, "corner": corner, "faults": [f"missing input {missing[0]}"]} for mode in modes for corner in corners]
    else:
        for corner in corners:
            mend_liberty(args.platform, corner, args.out / "liberty" / corner)
        for mode in modes:
            for corner in corners:
                results.append(session(args, mode, corner, args.out / "sessions" / f"{mode}_{corner}"))
                print(table(results[-1:]).splitlines()[-1], flush=True)

    passed = all(not one["faults"] for one in results) and len(results) == len(modes) * len(corners)
    record = {"part": str(args.part), "top": str(args.top), "timer": args.timer, "timer_setup": args.timer_setup, "clocks": args.clocks,
              "verdict": "pass" if passed else "fail", "sessions": results}
    (args.out / "flat_timing.json").write_text(json.dumps(record, indent=1) + "\n")
    (args.out / "flat_timing.txt").write_text(table(results) + f"verdict: {record['verdict']}\n")
    sys.stdout.write(table(results) + f"verdict: {record['verdict']}\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
