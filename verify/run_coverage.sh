#!/bin/bash
# usage: run_coverage.sh BUILD ROOT JOBS TARGET CASE...
set -u
build=$1
root=$2
jobs=$3
target=$4
shift 4

data=$build/data
rm -rf "$data" "$build/logs" "$build/merged.dat" "$build/coverage.info"
mkdir -p "$data"

# cases
COVERAGE_DIR=$data SIMULATOR=$build/tb_sim "$root/tb/run_cases.sh" "$build" "$root/tests/cases/tb" "$jobs" "$@"

# a case that ran to its verdict has written its data
status=0
for name in "$@"; do
  log=$build/logs/$name.log
  if ! grep -q "^RESULT \(pass\|fail\)" "$log" 2>/dev/null; then
    echo "coverage: $name ended without a verdict, see $log"
    status=1
  elif [ ! -s "$data/$name.dat" ]; then
    echo "coverage: $name wrote no coverage data"
    status=1
  fi
done
[ $status = 0 ] || exit 1

# merge and report
verilator_coverage --write "$build/merged.dat" "$data"/*.dat || exit 1
verilator_coverage --write-info "$build/coverage.info" "$build/merged.dat" || exit 1
python3 "$(dirname "$0")/coverage_report.py" "$build/coverage.info" "$root" "$target" | tee "$build/report.txt"
exit "${PIPESTATUS[0]}"
