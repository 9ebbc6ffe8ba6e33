#!/usr/bin/env bash
# =============================================================================
# pause_sweep.sh
# Probe of the channel pass behind a paused pass, outside the sign-off bench
# =============================================================================
# Runs the top bench's pass_after_pass in the four-state simulator (make
# test-bench4) on copies that lift the pass limit, so that every pass
# prints its cycles:
#   - with the pause of both passes that pause once set to g = 1 to 7
#     cycles (the pause before a half 0 at tone 1,712 and the one before a
#     half 1); the passes with close pauses later in the run keep theirs;
#   - with g as committed and the first partition of every pass forced to
#     each of the three rotations past the input port's choice.
# The lines of OUT/summary.txt give, for each case, the cycles of the pass
# behind the pause before a half 0, behind the discarded beat, and behind
# the pause before a half 1. JOBS simulations run side by side, two
# threads each. With RTL_COMMIT set, the RTL comes from that commit and
# only the pauses are swept.
# Usage: [RTL_COMMIT=rev] scripts/pause_sweep.sh [OUT]   (from the repository's root)
set -eu
OUT=$(realpath -m "${1:-build/pause_sweep}")
JOBS=${JOBS:-2}
ROOT=$(pwd)
CASES=tests/cases/bench
mkdir -p "$OUT"
rm -f "$OUT/summary.txt"

RTL=$(make -s --no-print-directory --eval 'print-rtl: ; @echo $(RTL_alcyone_top)' print-rtl)

# $1 case folder, $2 pause in cycles (empty: as committed), $3 forced
# rotation step (0: none)
prepare() {
    local dir=$1 pause=$2 step=$3
    mkdir -p "$dir/cases" "$dir/rtl"
    cp $CASES/beats.hex $CASES/expect.hex "$dir/cases/"
    if [ -n "$pause" ]; then
        python3 - "$pause" $CASES/pass_after_pass.hex "$dir/cases/pass_after_pass.hex" <<'PY'
import sys
pause, src, dst = int(sys.argv[1]), sys.argv[2], sys.argv[3]
lines = []
swept = 0
for line in open(src).read().splitlines():
    if not line.startswith("//"):
        fields = [line[i:i + 8] for i in range(0, 40, 8)]
        if int(fields[0], 16) == 3 and int(fields[1], 16) != 0 and swept < 2:
            fields[1] = f"{pause:08x}"
            swept += 1
        line = "".join(fields)
    lines.append(line)
open(dst, "w").write("\n".join(lines) + "\n")
PY
    else
        cp $CASES/pass_after_pass.hex "$dir/cases/"
    fi
    sed -e 's/localparam int PASS_LIMIT         = 4230;/localparam int PASS_LIMIT = 1000000;/' \
        -e "s|\"tests/cases/bench/\"|\"$dir/cases/\"|" tb/alcyone_tb.sv > "$dir/alcyone_tb.sv"
    grep -q 'PASS_LIMIT = 1000000' "$dir/alcyone_tb.sv" || { echo "pass limit not found in the bench"; exit 1; }
    if [ -n "${RTL_COMMIT:-}" ]; then
        git archive "$RTL_COMMIT" rtl | tar -x -C "$dir"
    else
        cp rtl/*.sv "$dir/rtl/"
    fi
    if [ "$step" != 0 ]; then
        sed -i "s/      first_part <= best_part;/      first_part <= best_part + 2'd$step;/" "$dir/rtl/qrd_in_port.sv"
        grep -q "best_part + 2'd$step" "$dir/rtl/qrd_in_port.sv" || { echo "first_part not found in the input port"; exit 1; }
    fi
}

# The copy of the grids that tb/grid_copy_check.sv reads is not in the RTL
# of an earlier commit, so the check is bound only to the current RTL.
CHECK=$([ -n "${RTL_COMMIT:-}" ] || echo grid_copy_check)

run() {
    local dir=$1
    make -s --no-print-directory test-bench4 BENCH4_RUNS=pass_after_pass BENCH4_DIR="$dir/out" \
        BENCH4_RTL="$(echo $RTL | sed "s|rtl/|$dir/rtl/|g")" \
        BENCH4_FILES="tb/models/qrd_fault_pkg.sv tb/models/fakeram_256x128.sv $dir/alcyone_tb.sv${CHECK:+ tb/$CHECK.sv}" \
        BENCH4_CHECKS="$CHECK" \
        > "$dir/make.log" 2>&1 || true
}

names=()
for g in 1 2 3 4 5 6 7; do names+=("pause_$g"); prepare "$OUT/pause_$g" $g 0; done
if [ -z "${RTL_COMMIT:-}" ]; then
    for step in 1 2 3; do names+=("rotation_$step"); prepare "$OUT/rotation_$step" "" $step; done
fi

running=0
for name in "${names[@]}"; do
    run "$OUT/$name" &
    running=$((running + 1))
    if [ $running -ge "$JOBS" ]; then wait -n; running=$((running - 1)); fi
done
wait

status=0
for name in "${names[@]}"; do
    log="$OUT/$name/out/pass_after_pass.log"
    figures=$(grep -s -e 'behind a pass that paused before' -e 'behind a pass that held' "$log" | sed 's/.*: \([0-9]*\) cycles from.*/\1/' | tr '\n' ' ' || true)
    if [ "$(grep -v '^- ' "$log" 2>/dev/null | tail -n 1)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log" \
        || [ $(echo $figures | wc -w) -ne 3 ]; then
        echo "$name: run failed or printed no three passes, see $log" | tee -a "$OUT/summary.txt"; status=1
    else
        echo "$name: $figures" | tee -a "$OUT/summary.txt"
    fi
done
exit $status
