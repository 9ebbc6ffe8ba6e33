#!/usr/bin/env python3
# =============================================================================
# idle_power.py
# Idle against full-rate standard-cell power of the top
# =============================================================================
"""Standard-cell power of the top in the idle window against the data window.

Exit status 0 only when every step ran and the idle power is within the
limit. A missing input, a failed run or an unread report is a failure.
"""

import argparse
import gzip
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY_DIR = FLOW_HOME / "platforms" / "asap7" / "lib" / "NLDM"
LIBERTY_GROUPS = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")
FLAVOURS = ("RVT", "LVT", "SLVT")
CORNER = "TT"

IDLE_RATIO_MAX = 0.15
WORKLOAD = "+test=workload"
WINDOWS = {"data": ("data_start_ns", "data_end_ns"), "idle": ("idle_start_ns", "idle_end_ns")}
UNANNOTATED_MAX = 0.05
# Power groups of the timer's report that are not standard cells
NOT_CELLS = ("Macro", "Pad")


class StepFailed(Exception):
    pass


def run(command, log, cwd=ROOT, env=None):
    with open(log, "w") as out:
        result = subprocess.run([str(c) for c in command], cwd=cwd, stdout=out, stderr=subprocess.STDOUT,
                                env=env)
    if result.returncode != 0:
        tail = Path(log).read_text(errors="replace").splitlines()[-15:]
        raise StepFailed(f"{Path(command[0]).name} exited {result.returncode}; see {log}\n" + "\n".join(tail))
    return Path(log).read_text(errors="replace")


# -----------------------------------------------------------------------------
# Cell models from Liberty
# -----------------------------------------------------------------------------
def liberty_files():
    files = []
    for group in LIBERTY_GROUPS:
        for flavour in FLAVOURS:
            found = sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_{group}_{flavour}_{CORNER}_nldm_*.lib*"))
            if not found:
                raise StepFailed(f"no {group} {flavour} {CORNER} Liberty in {LIBERTY_DIR}")
            files.append(found[-1])
    return files


def read_text(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def expression(text):
    """A Liberty function as a Verilog expression."""
    if "'" in text:
        raise StepFailed(f"postfix inversion not read: {text}")
    text = text.strip()
    if text in ("0", "1"):
        return f"1'b{text}"
    return text.replace("!", "~").replace("*", " & ").replace("+", " | ")


def cell_blocks(text):
    """Name and body of each cell group."""
    starts = [(m.start(), m.group(1)) for m in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        yield name, text[start:end]


def cell_model(name, body):
    pins = []
    for match in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M):
        following = body[match.end():]
        stop = re.search(r"^\s*(pin|ff|latch|statetable|bus)\s*\(", following, re.M)
        own = following[:stop.start()] if stop else following
        direction = re.search(r"^\s*direction\s*:\s*(\w+)", own, re.M)
        function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", own, re.M)
        if direction and direction.group(1) in ("input", "output"):
            pins.append((match.group(1), direction.group(1), function.group(1) if function else None))
    inputs = [p for p, d, _ in pins if d == "input"]
    outputs = [(p, f) for p, d, f in pins if d == "output"]

    lines = [f"module {name} ({', '.join(p for p, _, _ in pins)});"]
    lines += [f"  input {p};" for p in inputs] + [f"  output {p};" for p, _ in outputs]

    if "clock_gating_integrated_cell" in body:
        # Latch open while the clock is low, enable or test enable
        enable = " | ".join(p for p in inputs if p in ("ENA", "SE", "E"))
        lines += ["  reg IQ;", f"  always @* if (!CLK) IQ = {enable};"]
        lines += [f"  assign {p} = CLK & IQ;" for p, _ in outputs]
    for group in re.finditer(r"^\s*ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body, re.M):
        state, inverse, attributes = group.groups()
        values = dict(re.findall(r"(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;", attributes))
        clock = values["clocked_on"].strip()
        edge = f"negedge {clock[1:]}" if clock.startswith("!") else f"posedge {clock}"
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};"]
        events = [edge]
        actions = []
        if "clear" in values:
            lines.append(f"  wire clear_on = {expression(values['clear'])};")
            events.append("posedge clear_on")
            actions.append(f"if (clear_on) {state} <= 1'b0;")
        if "preset" in values:
            lines.append(f"  wire preset_on = {expression(values['preset'])};")
            events.append("posedge preset_on")
            actions.append(f"if (preset_on) {state} <= 1'b1;")
        actions.append(f"{state} <= {expression(values['next_state'])};")
        lines.append(f"  always @({' or '.join(events)}) " + " else ".join(actions))
    for group in re.finditer(r"^\s*latch\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body, re.M):
        state, inverse, attributes = group.groups()
        values = dict(re.findall(r"(\w+)\s*:\s*\"?([^;\"]*)\"?\s*;", attributes))
        lines += [f"  reg {state};", f"  wire {inverse} = ~{state};",
                  f"  always @* if ({expression(values['enable'])}) {state} = {expression(values['data_in'])};"]
    for pin, function in outputs:
        if function is not None:
            lines.append(f"  assign {pin} = {expression(function)};")
        elif "clock_gating_integrated_cell" not in body:
            raise StepFailed(f"{name} output {pin} has no function")
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(path):
    models = {}
    for liberty in liberty_files():
        for name, body in cell_blocks(read_text(liberty)):
            models.setdefault(name, cell_model(name, body))
    header = "// Generated by scripts/idle_power.py from the Liberty of the standard cells\n`timescale 1ns/1ps\n"
    text = header + "\n\n".join(models.values()) + "\n"
    # Kept as it is when unchanged, so that the bench is not built again
    if not Path(path).is_file() or Path(path).read_text() != text:
        Path(path).write_text(text)
    return len(models)


# -----------------------------------------------------------------------------
# Workload windows
# -----------------------------------------------------------------------------
def figures(text):
    found = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))
    if not re.search(r"^BENCH PASS\b", text, re.M) or re.search(r"^BENCH FAIL\b", text, re.M):
        raise StepFailed("the workload did not end with BENCH PASS")
    windows = {}
    for name, (start, end) in WINDOWS.items():
        if start not in found or end not in found:
            raise StepFailed(f"the workload printed no FIGURE {start} or {end}")
        windows[name] = (int(found[start]), int(found[end]))
        if windows[name][1] <= windows[name][0]:
            raise StepFailed(f"the {name} window is empty: {windows[name]}")
    return windows


def design_files():
    design = json.loads((ROOT / "designs" / "alcyone_top.json").read_text())
    bench = design["bench"]
    return design["files"], bench["files"], bench["top"]


# Top of both runs around the bench. It opens the VCD at the first window
# and dumps every value again at the start of each later one, so that each
# window can be cut out of the one file with its own start values.
WINDOW_MODULE = """// Generated by scripts/idle_power.py
module power_window;

  alcyone_tb bench ();

  real   from_ns;
  real   mark_ns;
  string file;

  initial begin
    if ($value$plusargs("vcd_from_ns=%f", from_ns)) begin
      if (!$value$plusargs("vcd_file=%s", file)) begin
        file = "window.vcd";
      end
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      if ($value$plusargs("vcd_mark_ns=%f", mark_ns)) begin
        #(mark_ns - from_ns);
        $dumpall;
      end
    end
  end

endmodule
"""
SCOPE = "power_window/bench/dut"


def file_list(path, files):
    Path(path).write_text("".join(f"{Path(f) if Path(f).is_absolute() else ROOT / f}\n" for f in files))
    return path


def simulate(simulator, files, plusargs, log):
    """One run of the workload under power_window; the simulator command takes a file list."""
    text = run([*simulator.split(), files, WORKLOAD, *plusargs], log)
    return text, figures(text)


def simulate_rtl(out, models, simulator):
    rtl, bench, _ = design_files()
    files = file_list(out / "rtl.f", [models, *rtl, *bench, out / "power_window.sv"])
    return simulate(simulator, files, [], out / "rtl.run.log")[1]


def simulate_netlist(out, netlists, models, windows, simulator):
    _, bench, _ = design_files()
    files = file_list(out / "gates.f", [models, *netlists, *bench, out / "power_window.sv"])
    whole = out / "workload.vcd"
    (data_from, data_to), (idle_from, idle_to) = windows["data"], windows["idle"]
    if not data_to <= idle_from:
        raise StepFailed(f"the idle window does not follow the data window: {windows}")
    _, seen = simulate(simulator, files, [f"+vcd_from_ns={data_from}", f"+vcd_mark_ns={idle_from}",
                                          f"+vcd_file={whole}"], out / "gates.run.log")
    if seen != windows:
        raise StepFailed(f"the netlists give other windows than the RTL: {seen} against {windows}")
    if not whole.is_file():
        raise StepFailed("the run on the netlists left no VCD")
    cut_vcd(whole, out / "data.vcd", data_from * 1000, data_to * 1000, "$dumpvars")
    cut_vcd(whole, out / "idle.vcd", idle_from * 1000, idle_to * 1000, "$dumpall")
    whole.unlink()


def time_at(source, offset, size):
    """Offset and time of the first time line at or after offset."""
    while offset < size:
        source.seek(offset)
        block = source.read(1 << 20)
        found = re.search(rb"(?:^|\n)#(\d+)\n", block)
        if found:
            return offset + found.start(1) - 1, int(found.group(1))
        offset += len(block) - 32
    return size, None


def first_after(source, body, size, time):
    """Offset of the first time line later than time, by bisection, since times only rise."""
    low, high = body, size
    while high - low > 1 << 20:
        middle = (low + high) // 2
        _, seen = time_at(source, middle, size)
        if seen is None or seen > time:
            high = middle
        else:
            low = middle
    offset = low
    while True:
        offset, seen = time_at(source, offset, size)
        if seen is None or seen > time:
            return offset, seen
        offset += 2


def cut_vcd(path, target, start, end, opening):
    """Copy the part of a VCD from its dump of all values at start up to end."""
    size = path.stat().st_size
    with open(path, "rb") as source, open(target, "wb") as out:
        # The header names every pin of the design and runs to hundreds of MB.
        body = None
        for line in source:
            out.write(line)
            if line.startswith(b"$enddefinitions"):
                body = source.tell()
                break
        if body is None:
            raise StepFailed(f"{path} has no end of definitions")
        begin, seen = first_after(source, body, size, start - 1)
        if seen != start:
            raise StepFailed(f"{path} has no time {start} ps to open a window on")
        source.seek(begin)
        block = source.read(1 << 20)
        dump = block.find(b"\n" + opening.encode())
        if dump < 0:
            raise StepFailed(f"{path} has no {opening} at {start} ps")
        finish, after = first_after(source, begin, size, end)
        if after is None:
            raise StepFailed(f"{path} ends before {end} ps")
        out.write(f"#{start}\n$dumpvars".encode())
        source.seek(begin + dump + 1 + len(opening))
        remaining = finish - source.tell()
        while remaining > 0:
            chunk = source.read(min(remaining, 1 << 24))
            out.write(chunk)
            remaining -= len(chunk)
        out.write(f"#{end}\n".encode())


# -----------------------------------------------------------------------------
# Power
# -----------------------------------------------------------------------------
def power_groups(text):
    """{group: total watts} from a report_power table."""
    groups = {}
    for line in text.splitlines():
        match = re.match(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", line)
        if match:
            groups[match.group(1)] = float(match.group(5))
    if "Total" not in groups or any(g not in groups for g in NOT_CELLS):
        raise StepFailed("no power table in the timer's report")
    return groups


def cell_power(groups):
    return groups["Total"] - sum(groups[g] for g in NOT_CELLS)


def time_power(out, netlists, spefs, sdc, timer):
    env = dict(os.environ)
    libraries = [str(p) for p in liberty_files()] + [str(LIBERTY_DIR / "fakeram_256x128.lib")]
    env.update({"POWER_LIBS": " ".join(libraries), "POWER_NETLISTS": " ".join(str(n) for n in netlists),
                "POWER_SDC": str(sdc), "POWER_SCOPE": SCOPE, "POWER_DIR": str(out),
                "POWER_WINDOWS": " ".join(WINDOWS),
                "POWER_TOP_SPEF": str(spefs[0]) if spefs[0] else "",
                "POWER_PART_SPEF": str(spefs[1]) if spefs[1] else ""})
    log = run([*timer.split(), ROOT / "flow" / "idle_power.tcl"], out / "power.log", env=env)
    annotated = [int(n) for n in re.findall(r"^Annotated (\d+) pin activities", log, re.M)]
    if len(annotated) != len(WINDOWS) or min(annotated) == 0:
        raise StepFailed(f"the VCDs annotated {annotated} pins")
    # As in sign-off, the simulation must give the activity of 95% of the pins.
    for seen, missed in re.findall(r"^vcd\s+(\d+)\nunannotated\s+(\d+)", log, re.M):
        if int(missed) > UNANNOTATED_MAX * (int(seen) + int(missed)):
            raise StepFailed(f"{missed} of {int(seen) + int(missed)} pins have no activity from the VCD")
    return {name: power_groups((out / f"{name}.power.rpt").read_text()) for name in WINDOWS}, annotated


def judge(powers, limit=IDLE_RATIO_MAX):
    data, idle = cell_power(powers["data"]), cell_power(powers["idle"])
    if data <= 0:
        raise StepFailed(f"the data window has no standard-cell power ({data})")
    ratio = idle / data
    return ratio, ratio <= limit, data, idle


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", default=[],
                        help="Verilog of a level, the partition's first")
    parser.add_argument("--top-spef", help="parasitics of the top")
    parser.add_argument("--part-spef", help="parasitics of the partition, read for each copy")
    parser.add_argument("--sdc", default=str(ROOT / "constraints" / "alcyone_top.func.sdc"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", default="", help="command that runs a file list with power_window on top")
    parser.add_argument("--timer", default="sta -no_init -exit", help="command that runs flow/idle_power.tcl")
    parser.add_argument("--reports", action="store_true",
                        help="judge the power reports already in --out, without simulating")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        if args.reports:
            powers = {name: power_groups((out / f"{name}.power.rpt").read_text()) for name in WINDOWS}
            annotated = None
        else:
            if not args.simulator:
                raise StepFailed("no simulator command given")
            if len(args.netlist) != 2:
                raise StepFailed("give the netlists of the partition and of the top")
            netlists = [Path(n).resolve() for n in args.netlist]
            for path in netlists + [Path(p) for p in (args.top_spef, args.part_spef) if p]:
                if not path.is_file():
                    raise StepFailed(f"{path} is missing")
            for stale in ("data.power.rpt", "idle.power.rpt", "idle_power.json"):
                (out / stale).unlink(missing_ok=True)
            models = out / "cells.v"
            print(f"cell models: {write_models(models)}")
            (out / "power_window.sv").write_text(WINDOW_MODULE)
            windows = simulate_rtl(out, models, args.simulator)
            print("windows: " + ", ".join(f"{n} {a} to {b} ns" for n, (a, b) in windows.items()))
            simulate_netlist(out, netlists, models, windows, args.simulator)
            powers, annotated = time_power(out, netlists, (args.top_spef, args.part_spef), args.sdc, args.timer)
        ratio, ok, data, idle = judge(powers)
    except (StepFailed, OSError, ValueError, KeyError) as error:
        print(f"FAIL  idle power                         {error}")
        print("idle_power: FAIL")
        return 1

    summary = {"data_cell_mw": data * 1e3, "idle_cell_mw": idle * 1e3, "idle_ratio": ratio,
               "limit": IDLE_RATIO_MAX, "annotated_pins": annotated,
               "parasitics": bool(args.top_spef and args.part_spef),
               "groups_mw": {w: {g: v * 1e3 for g, v in groups.items()} for w, groups in powers.items()}}
    (out / "idle_power.json").write_text(json.dumps(summary, indent=2) + "\n")
    print(f"{'PASS' if ok else 'FAIL'}  idle power                         "
          f"{idle * 1e3:.3f} mW idle, {data * 1e3:.3f} mW data, {ratio:.1%} (at most {IDLE_RATIO_MAX:.0%})")
    print(f"idle_power: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
