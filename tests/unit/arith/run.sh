#!/usr/bin/env bash
# ============================================================================
# run.sh
# Build and run the arithmetic unit benches
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${ARITH_BUILD:-$root/build/arith/unit}
benches=${*:-qrd_coef qrd_scale_out qrd_norm_sort qrd_row_scale qrd_boundary}
failed=0
passed=0

mkdir -p "$work"
cd "$root"

sources="rtl/qrd_arith_pkg.sv rtl/qrd_mult.sv rtl/qrd_dot2.sv rtl/qrd_arith_pipe.sv rtl/qrd_recip.sv rtl/qrd_rsqrt.sv"

run_bench() {
  local bench=$1 name=$2
  shift 2
  local log="$work/$name.log"
  if ! verilator --binary --timing -Wno-fatal --top-module "tb_$bench" "$@" \
        --Mdir "$work/obj_$name" -o "tb_$name" \
        $sources "rtl/$bench.sv" "tests/unit/arith/tb_$bench.sv" > "$log" 2>&1; then
    echo "FAIL $name: build failed (see $log)"
    failed=$((failed + 1))
    return
  fi
  if "$work/obj_$name/tb_$name" >> "$log" 2>&1 && grep -q "^PASS $bench" "$log"; then
    grep "^PASS" "$log"
    passed=$((passed + 1))
  else
    echo "FAIL $name (see $log)"
    grep -E "mismatch|FAIL" "$log" | head -5
    failed=$((failed + 1))
  fi
}

for bench in $benches; do
  if [ "$bench" = qrd_boundary ]; then
    for column in 0 1 2 3; do
      run_bench "$bench" "${bench}_$column" -GCOLUMN=$column
    done
  else
    run_bench "$bench" "$bench"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
