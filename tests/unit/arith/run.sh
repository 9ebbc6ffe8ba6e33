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

for bench in $benches; do
  sources="rtl/qrd_arith_pkg.sv"
  for file in rtl/qrd_mult.sv rtl/qrd_lzc.sv rtl/qrd_recip.sv rtl/qrd_rsqrt.sv rtl/$bench.sv; do
    if [ -f "$file" ] && [[ "$sources" != *"$file"* ]]; then
      sources="$sources $file"
    fi
  done
  log="$work/$bench.log"
  if ! verilator --binary --timing -Wno-fatal --top-module "tb_$bench" \
        --Mdir "$work/obj_$bench" -o "tb_$bench" \
        $sources "tests/unit/arith/tb_$bench.sv" > "$log" 2>&1; then
    echo "FAIL $bench: build failed (see $log)"
    failed=$((failed + 1))
    continue
  fi
  if "$work/obj_$bench/tb_$bench" >> "$log" 2>&1 && grep -q "^PASS $bench" "$log"; then
    grep "^PASS" "$log"
    passed=$((passed + 1))
  else
    echo "FAIL $bench (see $log)"
    grep -E "mismatch|FAIL" "$log" | head -5
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
