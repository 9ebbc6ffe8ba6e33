#!/usr/bin/env bash
# ============================================================================
# run.sh
# Build and run the partition bench
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${PART_BUILD:-$root/build/lanes/unit}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

mkdir -p "$work"
cd "$root"

python3 tests/unit/part/gen_part_cases.py > "$work/gen.log" || { echo "FAIL vector generation"; exit 1; }

sources=$(python3 -c "import json; print(' '.join(f for f in json.load(open('designs/alcyone_part.json'))['files']))")
if [ -n "${PART_STUBS:-}" ]; then
  for stub in $PART_STUBS; do
    sources=$(echo "$sources" | sed "s#rtl/$(basename "$stub")#$stub#")
  done
fi
for file in rtl/qrd_mult.sv rtl/qrd_lzc.sv rtl/qrd_recip.sv rtl/qrd_rsqrt.sv; do
  if [ -f "$file" ] && [[ "$sources" != *"$file"* ]]; then
    sources="$sources $file"
  fi
done

# Lane alone against the lane operation
lane_log="$work/lane.log"
if ! verilator --binary --timing --assert -Wno-fatal --timescale 1ns/1ps -j 2 \
      --top-module tb_qrd_lane --Mdir "$work/lane" -o tb_qrd_lane \
      rtl/qrd_arith_pkg.sv rtl/qrd_lane.sv tests/unit/part/tb_qrd_lane.sv > "$lane_log" 2>&1; then
  tail -20 "$lane_log"
  echo "FAIL lane bench: build failed"
  exit 1
fi
"$work/lane/tb_qrd_lane" > "$work/lane_run.log" 2>&1
lane_status=$?
grep -E "checked|BENCH" "$work/lane_run.log"
lane_last=$(grep -v '^- ' "$work/lane_run.log" | tail -1)
if [ $lane_status -ne 0 ] || [ "$lane_last" != "BENCH PASS" ]; then
  echo "0 passed, 1 failed"
  exit 1
fi

log="$work/build.log"
if ! verilator --binary --timing --assert -Wno-fatal -Wno-SPECIFYIGN -j 2 \
      --timescale 1ns/1ps --top-module tb_alcyone_part --Mdir "$work/obj" -o tb_alcyone_part \
      tests/unit/infra/kit_cells.vlt tb/models/qrd_fault_pkg.sv tb/models/fakeram_256x128.sv \
      $sources -y rtl tests/unit/part/tb_alcyone_part.sv \
      -v "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" -v "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
      -v "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" > "$log" 2>&1; then
  tail -20 "$log"
  echo "FAIL partition bench: build failed"
  exit 1
fi

run="$work/run.log"
"$work/obj/tb_alcyone_part" "$@" > "$run" 2>&1
status=$?
grep -E "FIGURE|checked|BENCH" "$run"
last=$(grep -v '^- ' "$run" | tail -1)
if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$run"; then
  echo "2 passed, 0 failed"
else
  echo "1 passed, 1 failed"
  exit 1
fi
