#!/usr/bin/env python3
# =============================================================================
# handoff_timing.py
# Top timed from hand-off files, against sign-off's slacks
# =============================================================================

import argparse
import csv
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_timing import mend_liberty  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
TOP = "alcyone_top"
PART = "alcyone_part"
MODES = ("func", "shift", "bist")
CORNERS = ("SS", "FF")
VIEW = {"SS": "slow", "FF": "fast", "TT": "typical"}
PLATFORM = Path("/opt/orfs/flow/platforms/asap7")

# The record check of sign-off lets a slack move by this share of the period.
RECORD_PERCENT = 2.0


class ReportError(Exception):
    pass


# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------
def inputs_missing(handoff, modes, corners):
    wanted = [handoff / TOP / f"{TOP}.v", handoff / PART / f"{PART}.lef"]
    wanted += [handoff / TOP / f"{TOP}.{corner}.spef" for corner in corners]
    wanted += [handoff / PART / f"{PART}_{VIEW[corner]}.lib" for corner in corners]
    wanted += [handoff / TOP / f"{TOP}.{mode}.sdc" for mode in modes]
    return [str(path) for path in wanted if not path.is_file()]


def slack(text, side):
    match = re.search(rf"^worst slack {side} (\S+)$", text, re.M)
    if not match:
        raise ReportError(f"summary has no worst slack {side}")
    if match[1].upper() in ("INF", "-INF"):
        raise ReportError(f"worst slack {side} is {match[1]}: no constrained path")
    return float(match[1])


def judge(folder):
    summary = folder / "summary.rpt"
    if not summary.is_file():
        raise ReportError("no summary.rpt")
    text = summary.read_text()
    if not text.rstrip().endswith("complete"):
        raise ReportError("summary has no closing line; the session stopped early")
    copies = re.search(r"^copies (.*)$", text, re.M)
    # The kit's Liberty is in ps, so the timer reports ps.
    found = {"setup_ps": slack(text, "max"), "hold_ps": slack(text, "min"),
             "copies": copies[1].split() if copies else []}
    listing = folder / "unannotated.rpt"
    if not listing.is_file():
        raise ReportError("no unannotated.rpt")
    kinds = [line.split(None, 1) for line in listing.read_text().splitlines() if line.strip()]
    found["unannotated"] = {"open": [name for kind, name in kinds if kind == "open"],
                            "loaded": [name for kind, name in kinds if kind != "open"]}
    return found


def session(args, mode, corner, folder):
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*.rpt"):
        old.unlink()
    env = dict(os.environ, HANDOFF_MODE=mode, HANDOFF_CORNER=corner, HANDOFF_DIR=str(args.handoff),
               HANDOFF_OUT=str(folder), HANDOFF_LIBERTY=str(args.out / "liberty" / corner),
               HANDOFF_TIMER_SETUP=args.timer_setup, PLATFORM_DIR=str(args.platform))
    command = shlex.split(args.timer) + [str(args.script)]
    started = time.time()
    with open(folder / "session.log", "w") as log:
        try:
            code = subprocess.run(command, env=env, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=args.timeout, cwd=ROOT).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    found = {"mode": mode, "corner": corner, "seconds": round(time.time() - started, 1), "faults": []}
    if code != 0:
        found["faults"].append(f"session ended with {code}; see {folder / 'session.log'}")
    errors = [line for line in (folder / "session.log").read_text(errors="replace").splitlines()
              if re.match(r"^(\[ERROR|Error)", line)]
    if errors:
        found["faults"].append(f"session error: {errors[0]}")
    try:
        found |= judge(folder)
        if len(found["copies"]) != 4:
            found["faults"].append(f"{len(found['copies'])} partition copies timed, not 4")
        if found["unannotated"]["loaded"]:
            found["faults"].append(f"{len(found['unannotated']['loaded'])} loaded drivers without parasitics, "
                                   f"first {found['unannotated']['loaded'][0]}")
    except ReportError as error:
        found["faults"].append(str(error))
    return found


def run_sessions(args):
    args.handoff, args.out = args.handoff.resolve(), args.out.resolve()
    modes, corners = args.modes.split(","), args.corners.split(",")
    args.out.mkdir(parents=True, exist_ok=True)

    missing = inputs_missing(args.handoff, modes, corners)
    if missing:
        results = [{"mode": mode, "corner": corner, "faults": [f"missing input {missing[0]}"]}
                   for mode in modes for corner in corners]
    else:
        for corner in corners:
            mend_liberty(args.platform, VIEW[corner], args.out / "liberty" / corner)
        results = []
        print(session_table([]), end="", flush=True)
        for mode in modes:
            for corner in corners:
                results.append(session(args, mode, corner, args.out / "sessions" / f"{mode}_{corner}"))
                print(session_table(results[-1:]).splitlines()[-1], flush=True)

    record = {"handoff": str(args.handoff), "timer": args.timer, "timer_setup": args.timer_setup, "sessions": results}
    (args.out / "sessions.json").write_text(json.dumps(record, indent=1) + "\n")
    (args.out / "sessions.txt").write_text(session_table(results))
    if missing:
        sys.stdout.write(session_table(results))
    failed = any(one["faults"] for one in results)
    if args.reference:
        return compare(args.out / "sessions.json", args.reference, args.percent, args.out / "compare.txt") or int(failed)
    return int(failed)


def session_table(results):
    lines = [f"{'mode':<6} {'corner':<6} {'setup ps':>9} {'hold ps':>8} {'open':>5}  verdict"]
    for one in results:
        setup = f"{one['setup_ps']:.2f}" if "setup_ps" in one else "-"
        hold = f"{one['hold_ps']:.2f}" if "hold_ps" in one else "-"
        opened = str(len(one["unannotated"]["open"])) if "unannotated" in one else "-"
        verdict = "FAIL: " + "; ".join(one["faults"]) if one["faults"] else "pass"
        lines.append(f"{one['mode']:<6} {one['corner']:<6} {setup:>9} {hold:>8} {opened:>5}  {verdict}")
    return "\n".join(lines) + "\n"


# -----------------------------------------------------------------------------
# Comparison with sign-off
# -----------------------------------------------------------------------------
def reference_figures(path):
    if path.suffix == ".csv":
        with open(path, newline="") as stream:
            rows = [row for row in csv.DictReader(stream) if row.get("name") == TOP]
        if not rows:
            raise ReportError(f"{path}: no figures of {TOP}")
        return {row["figure"]: float(row["value"]) for row in rows}
    report = json.loads(path.read_text())
    if report.get("name") != TOP:
        raise ReportError(f"{path}: a report of {report.get('name')}, not of {TOP}")
    return {key: float(value) for key, value in report.get("figures", {}).items() if isinstance(value, (int, float))}


def items(figures, sessions):
    """(name, hand-off ps or None, sign-off ns or None) for each slack compared."""
    found = {(one["mode"], one["corner"]): one for one in sessions}
    modes = sorted({one["mode"] for one in sessions}, key=lambda mode: MODES.index(mode) if mode in MODES else 9)
    wanted = []
    for mode in modes:
        wanted.append((f"setup/{mode}/SS", found.get((mode, "SS"), {}).get("setup_ps"), f"setup_slack_{mode}_SS_ns"))
        wanted.append((f"hold/{mode}/FF", found.get((mode, "FF"), {}).get("hold_ps"), f"hold_slack_{mode}_FF_ns"))
    # A file of main figures, such as runs/signoff.csv, holds only the worst
    # slacks, which are compared with the worst of the modes.
    per_mode = any(key.startswith("setup_slack_") and key.endswith("_SS_ns") for key in figures)
    selected = [(name, value, figures.get(key)) for name, value, key in wanted] if per_mode else []
    for side, corner, key in (("setup", "SS", "setup_slack_ns"), ("hold", "FF", "hold_slack_ns")):
        values = [found.get((mode, corner), {}).get(f"{side}_ps") for mode in modes]
        worst = min(values) if values and None not in values else None
        selected.append((f"{side}/worst/{corner}", worst, figures.get(key)))
    return selected


def compare(sessions_path, reference, percent, out):
    lines, faults = [], []
    try:
        sessions = json.loads(Path(sessions_path).read_text())["sessions"]
        figures = reference_figures(Path(reference))
        if "period_ns" not in figures:
            raise ReportError(f"{reference}: no period_ns")
        tolerance = percent / 100 * figures["period_ns"] * 1000
        for one in sessions:
            faults += [f"{one['mode']}/{one['corner']}: {fault}" for fault in one["faults"]]
        selected = items(figures, sessions)
    except (OSError, KeyError, ValueError, ReportError) as error:
        faults.append(str(error))
        selected, tolerance = [], 0.0

    lines.append(f"reference {reference}")
    lines.append(f"tolerance {tolerance:.2f} ps ({percent:g}% of the period)")
    lines.append(f"{'item':<18} {'hand-off ps':>11} {'sign-off ps':>11} {'difference':>10}  verdict")
    for name, measured, signed in selected:
        if measured is None or signed is None:
            reason = "no session figure" if measured is None else "no sign-off figure"
            faults.append(f"{name}: {reason}")
            shown = [f"{measured:.2f}" if measured is not None else "-", f"{signed * 1000:.2f}" if signed is not None else "-"]
            lines.append(f"{name:<18} {shown[0]:>11} {shown[1]:>11} {'-':>10}  FAIL: {reason}")
            continue
        difference = measured - signed * 1000
        verdict = "pass" if abs(difference) <= tolerance else "FAIL"
        if verdict != "pass":
            faults.append(f"{name}: {difference:+.2f} ps from sign-off")
        lines.append(f"{name:<18} {measured:>11.2f} {signed * 1000:>11.2f} {difference:>+10.2f}  {verdict}")
    if not selected and not faults:
        faults.append("nothing compared")
    lines += [f"fault: {fault}" for fault in faults]
    lines.append(f"verdict: {'fail' if faults else 'pass'}")
    text = "\n".join(lines) + "\n"
    if out:
        Path(out).write_text(text)
    sys.stdout.write(text)
    return 1 if faults else 0


def main(argv=None):
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="time the top from the hand-off folder, then compare")
    run.add_argument("--handoff", type=Path, required=True, help="the hand-off folder, one folder a level")
    run.add_argument("--out", type=Path, required=True)
    run.add_argument("--timer", required=True, help="timer command that runs a Tcl script and exits")
    run.add_argument("--timer-setup", default="")
    run.add_argument("--reference", type=Path, help="runs/signoff.csv or a report.json of the top")
    run.add_argument("--percent", type=float, default=RECORD_PERCENT)
    run.add_argument("--script", type=Path, default=ROOT / "flow" / "handoff_timing.tcl")
    run.add_argument("--modes", default=",".join(MODES))
    run.add_argument("--corners", default=",".join(CORNERS))
    run.add_argument("--platform", type=Path, default=PLATFORM)
    run.add_argument("--timeout", type=float, default=1800)

    check = commands.add_parser("compare", help="compare the sessions of a run with sign-off's slacks")
    check.add_argument("--sessions", type=Path, required=True, help="sessions.json of a run")
    check.add_argument("--reference", type=Path, required=True)
    check.add_argument("--percent", type=float, default=RECORD_PERCENT)
    check.add_argument("--out", type=Path)

    args = parser.parse_args(argv)
    if args.command == "run":
        return run_sessions(args)
    return compare(args.sessions, args.reference, args.percent, args.out)


if __name__ == "__main__":
    sys.exit(main())
