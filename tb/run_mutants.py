#!/usr/bin/env python3
# =============================================================================
# run_mutants.py
# Bench runs on hand-made mutants of the RTL
# =============================================================================

import argparse
import json
import pathlib
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent

# -----------------------------------------------------------------------------
# Mutations
# -----------------------------------------------------------------------------

# One copy of the RTL holds every mutant, each switched on by its number in
# +mutant=N (0 for none). Each edit is (file, old text, new text) and must
# match exactly once. The RTL has no partition number, so a mutation of one
# macro or register of one partition is made in every partition.
# Edits are made in turn, so mutants may share an anchor that each keeps.
SELECT = """\
package mutant_select_pkg;
  function automatic int read_choice();
    int value;
    if (!$value$plusargs("mutant=%d", value)) begin
      value = 0;
    end
    return value;
  endfunction
  int chosen = read_choice();
endpackage
"""

# Anchors of the boundary unit's edits
ROW_FLAGS = "      flags      = (row_re[20:0] ^ {21{row_re[21]}}) | (row_im[20:0] ^ {21{row_im[21]}});\n      count      = leading_zeros({flags, 27'd0});\n"
LAST_FLAGS = "                 | (in_im[COLUMN][20:0] ^ {21{in_im[COLUMN][21]}});\n      count      = leading_zeros({flags, 27'd0});\n"
EXCHANGE = "          pivot_now <= (j == 0) ? 2'd0 : (swap ? 2'(j) : pivot_now);\n        end\n      end\n"
ENERGY = '    always_ff @(posedge clk) begin\n      for (int j = 0; j < ROWS; j++) begin\n        if (at[AT_ENERGY - 1 + j]) begin\n'
PREFIX = "      count = leading_zeros({sum, 28'd0});\n"

MUTANTS = {
    "clean": (0, "no mutant", []),
    "bist_clear_reset": (5, "reset value of bist_clear_q inverted", [
        ("alcyone_part.sv",
         "      bist_clear_q <= 1'b0;\n",
         "      bist_clear_q <= (mutant_select_pkg::chosen == 5);\n"),
    ]),
    "collar_ce_stuck": (20, "ce_in of macro bank 0 slice 2 stuck at 1", [
        ("qrd_sram.sv",
         "module qrd_sram (\n",
         "module qrd_sram #(parameter bit CE_STUCK = 1'b0) (\n"),
        ("qrd_sram.sv",
         "    .ce_in   (macro_ce)\n",
         "    .ce_in   (macro_ce | (CE_STUCK && mutant_select_pkg::chosen == 20))\n"),
        ("qrd_factor_store.sv",
         "      qrd_sram u_sram (\n",
         "      qrd_sram #(.CE_STUCK(bank == 0 && slice == 2)) u_sram (\n"),
    ]),
    "gate_en_sync_inverted": (24, "first stage of the gate_en synchronizer inverted", [
        ("qrd_sync.sv",
         "      stage_later[0] <= stage_first;\n",
         "      stage_later[0] <= stage_first ^ WIDTH'((WIDTH == 2 && RESET_VALUE == 2'b11\n"
         "                                              && mutant_select_pkg::chosen == 24) ? 2 : 0);\n"),
    ]),
    "root_override_stuck": (25, "override of root gate 0 stuck at 1", [
        ("qrd_root_gates.sv",
         "      .enable      (enable_q[p] | override_q[p]),\n",
         "      .enable      (enable_q[p] | ((p == 0 && mutant_select_pkg::chosen == 25) ? 1'b1 : override_q[p])),\n"),
    ]),

    # Leading-one counts: one entry of one unit's count changed before the
    # clamp, as the sign-off's draw changes one constant of the function
    "lane_count_4": (41, "leading-one count 4 of boundary unit 1 read as 6", [
        ("qrd_boundary.sv", ROW_FLAGS,
         ROW_FLAGS + "      if (COLUMN == 1 && count == 6'd4 && mutant_select_pkg::chosen == 41) count = 6'd6;\n"),
    ]),
    "lane_count_3": (42, "leading-one count 3 of boundary unit 2 read as 2", [
        ("qrd_boundary.sv", ROW_FLAGS,
         ROW_FLAGS + "      if (COLUMN == 2 && count == 6'd3 && mutant_select_pkg::chosen == 42) count = 6'd2;\n"),
    ]),
    "last_count_3": (43, "leading-one count 3 of boundary unit 3 read as 1", [
        ("qrd_boundary.sv", LAST_FLAGS,
         LAST_FLAGS + "      if (count == 6'd3 && mutant_select_pkg::chosen == 43) count = 6'd1;\n"),
    ]),
    "lane_count_2": (44, "leading-one count 2 of boundary unit 1 read as 0 (partition draw)", [
        ("qrd_boundary.sv", ROW_FLAGS,
         ROW_FLAGS + "      if (COLUMN == 1 && count == 6'd2 && mutant_select_pkg::chosen == 44) count = 6'd0;\n"),
    ]),
    "lane_count_1": (45, "leading-one count 1 of boundary unit 1 read as 33 (top draw)", [
        ("qrd_boundary.sv", ROW_FLAGS,
         ROW_FLAGS + "      if (COLUMN == 1 && count == 6'd1 && mutant_select_pkg::chosen == 45) count = 6'd33;\n"),
    ]),
    "prefix_count_11": (46, "prefix leading-one count 11 of boundary unit 2 read as 27 (top draw)", [
        ("qrd_boundary.sv", PREFIX,
         PREFIX + "      if (COLUMN == 2 && count == 6'd11 && mutant_select_pkg::chosen == 46) count = 6'd27;\n"),
    ]),
    # Datapath survivors of the last draws
    "g_product_bit_15": (47, "bit 15 of the row scale's imaginary g product stuck at 0 (partition draw)", [
        ("qrd_row_scale.sv", "  logic signed [33:0] raw_im;\n",
         "  logic signed [33:0] raw_im;\n  logic signed [33:0] raw_im_full;\n"
         "  assign raw_im = raw_im_full & ~(34'(mutant_select_pkg::chosen == 47) << 15);\n"),
        ("qrd_row_scale.sv", "    .out_product (raw_im)\n", "    .out_product (raw_im_full)\n"),
    ]),
    "coef2_zero_shift": (48, "zero shift of coef2 lost in every lane and part (partition draw)", [
        ("qrd_coef.sv", "    if (amount == 6'd0) begin\n",
         "    if (amount == 6'd0 && mutant_select_pkg::chosen != 48) begin\n"),
    ]),
    "bank_match_stuck": (49, "bank match of the read enable of bank 0 slice 0 stuck at 1 (partition draw)", [
        ("qrd_factor_store.sv", "      assign read_hit  = read_valid & (read_index[8] == bank[0]);\n",
         "      assign read_hit  = read_valid & ((read_index[8] == bank[0])\n"
         "                                       | (bank == 0 && slice == 0 && mutant_select_pkg::chosen == 49));\n"),
    ]),
    # Selects and conditions whose changed value no later cycle reads
    "target_hold_bit": (50, "held target select of boundary unit 0 with bit 0 set (top draw)", [
        ("qrd_boundary.sv", EXCHANGE,
         EXCHANGE + "      if (COLUMN == 0 && !(|at[AT_PREFIX +: ROWS]) && mutant_select_pkg::chosen == 50) target_x[0] <= 1'b1;\n"),
    ]),
    "target_first_lost": (51, "first target select of boundary unit 2 not written (top draw)", [
        ("qrd_boundary.sv", EXCHANGE,
         EXCHANGE + "      if (COLUMN == 2 && at[AT_PREFIX] && mutant_select_pkg::chosen == 51) target_x <= target_x;\n"),
    ]),
    "energy_base_always": (52, "energy base of boundary unit 1 loaded from row 0 in every cycle (top draw)", [
        ("qrd_boundary.sv", ENERGY,
         ENERGY.replace("      for", "      if (COLUMN == 1 && mutant_select_pkg::chosen == 52) begin\n"
                        "        energy_base <= weight_exponent(weight[COLUMN]) + exponent_t'(10 + 30)\n"
                        "                     - exponent_t'(2) * exponent_t'(shift_e[0]);\n"
                        "      end\n      for", 1)),
    ]),
    "pivot_weight_always": (53, "pivot weight of boundary unit 0 loaded in every cycle (top draw)", [
        ("qrd_boundary.sv", "      if (|at[AT_ROTATION + PIVOT_AT +: ROTS]) begin\n",
         "      if (|at[AT_ROTATION + PIVOT_AT +: ROTS] || (COLUMN == 0 && mutant_select_pkg::chosen == 53)) begin\n"),
    ]),
    # Scan hold
    "scan_hold_lost": (54, "macro enable not held while scan_en is high", [
        ("qrd_sram.sv", "  assign macro_ce = pin_ce & ~access_hold;\n",
         "  assign macro_ce = pin_ce & ~(access_hold & (mutant_select_pkg::chosen != 54));\n"),
    ]),
    "bist_flush_count_up": (55, "flush wait of the self-test counts up (qrd_bist_ctrl.sv line 158)", [
        ("qrd_bist_ctrl.sv",
         "            wait_count <= WAIT_W'(CLOSE_CYCLES - 1);\n"
         "          end else begin\n"
         "            wait_count <= wait_count - 1'b1;\n",
         "            wait_count <= WAIT_W'(CLOSE_CYCLES - 1);\n"
         "          end else begin\n"
         "            wait_count <= (mutant_select_pkg::chosen == 55) ? wait_count + 1'b1\n"
         "                                                          : wait_count - 1'b1;\n"),
    ]),
}

# -----------------------------------------------------------------------------
# Build and run
# -----------------------------------------------------------------------------

# Kit cells that the RTL instantiates
CELLS = """\
`timescale 1ns/1ps
module AO22x1_ASAP7_75t_R (output logic Y, input logic A1, A2, B1, B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, ENA, SE);
  logic state;
  always_latch begin
    if (!CLK) begin
      state = ENA | SE;
    end
  end
  assign GCLK = CLK & state;
endmodule
"""


def make_copy(folder, names):
    rtl = folder / "rtl"
    if rtl.exists():
        shutil.rmtree(rtl)
    shutil.copytree(ROOT / "rtl", rtl)
    (rtl / "mutant_select_pkg.sv").write_text(SELECT)
    for name in names:
        for file_name, old, new in MUTANTS[name][2]:
            path = rtl / file_name
            text = path.read_text()
            if text.count(old) != 1:
                sys.exit(f"{name}: edit of {file_name} matches {text.count(old)} times")
            path.write_text(text.replace(old, new))
    return rtl


def build(design, sources, obj, log):
    bench = design["bench"]
    cells = obj.parent / "cells.v"
    obj.parent.mkdir(parents=True, exist_ok=True)
    cells.write_text(CELLS)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
               "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
               "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", "2", "--output-split-cfuncs", "1000",
               "-CFLAGS", "-O1",
               "-j", "2", "--Mdir", str(obj), "--top-module", bench["top"],
               "-o", "bench"] + [str(cells)] + sources + [str(ROOT / f) for f in bench["files"]]
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    return result.returncode == 0 and (obj / "bench").exists()


def run(design, obj, out_dir, extra):
    results = []
    for plusargs in design["bench"]["plusargs"]:
        name = plusargs.lstrip("+").replace(" ", ",")
        log = out_dir / f"{name}.log"
        command = [str(obj / "bench"), "+verilator+seed+1", "+verilator+rand+reset+1"]
        command += plusargs.split() + extra + ["+period_ns=0.851"]
        start = time.monotonic()
        with open(log, "w") as handle:
            try:
                subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                               timeout=60)
            except subprocess.TimeoutExpired:
                handle.write("BENCH FAIL time-out\n")
        seconds = time.monotonic() - start
        lines = log.read_text().splitlines()
        text = [line for line in lines if not line.startswith("- ")]
        failing = [line for line in lines if "BENCH FAIL" in line or "%Error" in line]
        passed = bool(text) and text[-1] == "BENCH PASS" and not failing
        results.append((name, passed, seconds, failing[0] if failing else ""))
        print(f"  {name:22s} {'pass' if passed else 'FAIL'} {seconds:6.1f} s {failing[0] if failing else ''}",
              flush=True)
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(ROOT / "build" / "mutant_bench"))
    parser.add_argument("--design", default="designs/alcyone_top.json")
    parser.add_argument("--netlist", help="mutated netlist of the sign-off's mutant check")
    parser.add_argument("--number", type=int, action="append", default=[],
                        help="mutant number in that netlist (repeatable)")
    parser.add_argument("--pristine", action="store_true",
                        help="build the unedited RTL copy on its own")
    parser.add_argument("mutants", nargs="*", default=list(MUTANTS))
    arguments = parser.parse_args()
    out = pathlib.Path(arguments.out)
    design = json.loads((ROOT / arguments.design).read_text())
    summary = []

    if arguments.netlist:
        # Netlist with every mutant behind a select, as the sign-off runs it
        netlist = pathlib.Path(arguments.netlist).resolve()
        work = out / "netlist"
        work.mkdir(parents=True, exist_ok=True)
        # The sign-off renames the top's RTL (rtlNN.sv) so that the netlist
        # takes its name
        sources = [str(ROOT / f) for f in design["files"] if not f.endswith(f"/{design['top']}.sv")]
        sources += [str(path) for path in sorted(netlist.parent.glob("rtl[0-9]*.sv"))]
        sources += [str(netlist)]
        bench_files = [f for f in design["bench"]["files"] if not f.startswith("rtl/")]
        local = dict(design, bench=dict(design["bench"], files=bench_files))
        if not build(local, sources, work / "obj", work / "build.log"):
            sys.exit(f"netlist build failed, see {work / 'build.log'}")
        for number in arguments.number or [150]:
            print(f"mutant {number} of {netlist}", flush=True)
            folder = work / str(number)
            folder.mkdir(exist_ok=True)
            results = run(design, work / "obj", folder, [f"+signoff_mutant={number}"])
            summary.append((f"netlist {number}", results))
    else:
        names = [] if arguments.pristine else [n for n in arguments.mutants if n != "clean"]
        folder = out / ("pristine" if arguments.pristine else "mutants")
        rtl = make_copy(folder, names)
        files = [str(rtl / "mutant_select_pkg.sv")] if names else []
        files += [str(rtl / pathlib.Path(f).name) for f in design["files"]]
        files += [str(rtl / pathlib.Path(f).name) for f in design["bench"]["files"]
                  if f.startswith("rtl/")]
        bench_files = [f for f in design["bench"]["files"] if not f.startswith("rtl/")]
        local = dict(design, bench=dict(design["bench"], files=bench_files))
        if not build(local, files, folder / "obj", folder / "build.log"):
            sys.exit(f"build failed, see {folder / 'build.log'}")
        for name in ["clean"] + names:
            number, change = MUTANTS[name][:2]
            print(f"mutant {name} ({change})", flush=True)
            (folder / name).mkdir(exist_ok=True)
            summary.append((name, run(design, folder / "obj", folder / name, [f"+mutant={number}"])))

    # Summary
    # Exit 1 when any run fails with no mutant on
    print()
    status = 0
    for name, results in summary:
        failed = [r for r in results if not r[1]]
        total = sum(r[2] for r in results)
        verdict = "caught" if failed else "survived"
        if name in ("clean", "netlist 150"):
            verdict = "FAIL" if failed else "pass"
            status = 1 if failed else status
        first = f"{failed[0][0]}: {failed[0][3]}" if failed else ""
        print(f"{name:24s} {verdict:8s} {total:6.1f} s  {first}")
    sys.exit(status)


if __name__ == "__main__":
    main()
