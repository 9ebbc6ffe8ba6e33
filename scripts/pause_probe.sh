#!/usr/bin/env bash
# =============================================================================
# pause_probe.sh
# Probe of full-rate channel passes behind passes with random input pauses,
# outside the sign-off bench
# =============================================================================
# Writes FILES cases of the top bench (tests/gen_cases.py --probe), each of
# seven trials back to back: a pass whose input pauses 2 to 12 times at
# random beats of a window before its end (1 to 8 cycles, now and then up
# to 40), and a full-rate pass behind it. Each case runs in the four-state
# simulator (make test-bench4) on a copy of the bench with the pass limit
# lifted, so that every pass behind a paused pass prints its cycles; the
# grid copy check and the design's assertions run as in the bench. Where
# in_ready is low when the beat behind a pause is offered again, the run
# prints the extra cycles instead of failing, and the summary counts them.
# With
# RTL_COMMIT set, the RTL comes from that commit and the grid copy check is
# left out. OUT/summary.txt lists the cycles of each case's passes and the
# largest. The probe fails when a run fails, prints no pass, or a pass takes
# more than 4,230 cycles.
# Usage: [RTL_COMMIT=rev] [JOBS=n] scripts/pause_probe.sh [OUT] [FILES] [SEED]
#        (from the repository's root)
set -eu
OUT=$(realpath -m "${1:-build/pause_probe}")
FILES=${2:-10}
SEED=${3:-1}
JOBS=${JOBS:-3}
LIMIT=4230
mkdir -p "$OUT"
rm -f "$OUT/summary.txt"

RTL=$(make -s --no-print-directory --eval 'print-rtl: ; @echo $(RTL_alcyone_top)' print-rtl)

python3 tests/gen_cases.py --out "$OUT/cases" --probe "$FILES" "$SEED" > "$OUT/gen.log"
sed -e 's/localparam int PASS_LIMIT         = 4230;/localparam int PASS_LIMIT = 1000000;/' \
    -e "s|\"tests/cases/bench/\"|\"$OUT/cases/\"|" tb/alcyone_tb.sv > "$OUT/alcyone_tb.sv"
grep -q 'PASS_LIMIT = 1000000' "$OUT/alcyone_tb.sv" || { echo "pass limit not found in the bench"; exit 1; }
grep -q "\"$OUT/cases/\"" "$OUT/alcyone_tb.sv" || { echo "case folder not found in the bench"; exit 1; }

mkdir -p "$OUT/rtl"
if [ -n "${RTL_COMMIT:-}" ]; then
    git archive "$RTL_COMMIT" rtl | tar -x -C "$OUT"
    CHECK=
else
    cp rtl/*.sv "$OUT/rtl/"
    CHECK=grid_copy_check
fi

run() {
    local name=$1
    make -s --no-print-directory test-bench4 BENCH4_RUNS="$name" BENCH4_DIR="$OUT/$name" \
        BENCH4_RTL="$(echo $RTL | sed "s|rtl/|$OUT/rtl/|g")" \
        BENCH4_FILES="tb/models/qrd_fault_pkg.sv tb/models/fakeram_256x128.sv $OUT/alcyone_tb.sv${CHECK:+ tb/$CHECK.sv}" \
        BENCH4_CHECKS="$CHECK" \
        > "$OUT/$name.make.log" 2>&1 || true
}

running=0
for index in $(seq 0 $((FILES - 1))); do
    run "pause_probe_$index" &
    running=$((running + 1))
    if [ $running -ge "$JOBS" ]; then wait -n; running=$((running - 1)); fi
done
wait

status=0
largest=0
for index in $(seq 0 $((FILES - 1))); do
    name="pause_probe_$index"
    log="$OUT/$name/$name.log"
    figures=$(grep -s -e 'behind a paused pass:' "$log" | sed 's/.*: \([0-9]*\) cycles from.*/\1/' | tr '\n' ' ' || true)
    if [ "$(grep -v '^- ' "$log" 2>/dev/null | tail -n 1)" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log" \
        || [ $(echo $figures | wc -w) -ne 7 ]; then
        echo "$name: run failed or printed no seven passes, see $log" | tee -a "$OUT/summary.txt"; status=1
        continue
    fi
    stalls=$(grep -c -e '^in_ready low for' "$log" || true)
    echo "$name: $figures(in_ready low behind $stalls pauses)" | tee -a "$OUT/summary.txt"
    for figure in $figures; do
        [ "$figure" -gt "$largest" ] && largest=$figure
        [ "$figure" -gt $LIMIT ] && status=1
    done
done
echo "largest: $largest cycles (limit $LIMIT)" | tee -a "$OUT/summary.txt"
exit $status
