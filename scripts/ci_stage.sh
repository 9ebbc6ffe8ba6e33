#!/usr/bin/env bash
# =============================================================================
# ci_stage.sh
# One CI stage with its own log and time
# =============================================================================
# ci_stage.sh LOG_DIR NAME COMMAND...
set -uo pipefail

log_dir=$1
name=$2
shift 2
mkdir -p "$log_dir"
log="$log_dir/$name.log"

start=$(date -u +%s)
echo "stage $name started $(date -u -d @"$start" +%H:%M:%S)"
"$@" > "$log" 2>&1
status=$?
end=$(date -u +%s)

printf '%-14s %s %s %6d %s\n' "$name" "$(date -u -d @"$start" +%H:%M:%S)" \
    "$(date -u -d @"$end" +%H:%M:%S)" $((end - start)) \
    "$([ $status -eq 0 ] && echo pass || echo fail)" >> "$log_dir/stages.txt"

# A failed stage prints the end of its log, fenced, since stages run side
# by side.
if [ $status -ne 0 ]; then
  echo "===== stage $name failed after $((end - start)) s: $log ====="
  tail -n 300 "$log"
  echo "===== end of stage $name ====="
  exit $status
fi
echo "stage $name passed in $((end - start)) s"
