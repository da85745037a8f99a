#!/bin/bash
# ci checks; each step counts as one test, and the last line gives the totals
set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build}
mkdir -p "$build/ci"
passed=0
failed=0
failures=""
begin=$SECONDS

report() {
  local name=$1 status=$2 seconds=$3
  local log="$build/ci/$name.log"
  if [ "$status" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name ($seconds s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($seconds s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/    /'
  fi
}

step() {
  local name=$1
  shift
  local start=$SECONDS status=0
  "$@" > "$build/ci/$name.log" 2>&1 || status=$?
  report "$name" "$status" $((SECONDS - start))
}

# synthesis, then place, route and pack, start first and run beside the other
# steps, because together they are the longest chain. each records its status
# and time for the report at the end
timed() {
  local name=$1
  shift
  local start=$SECONDS status=0
  "$@" > "$build/ci/$name.log" 2>&1 || status=$?
  echo "$status $((SECONDS - start))" > "$build/ci/$name.result"
  return "$status"
}
rm -f "$build/ci/synthesis.result" "$build/ci/pack.result"
( timed synthesis make synth BUILD="$build" && timed pack make ci-pack BUILD="$build" ) &
implementation=$!

# the testbench and the planted bugs leave the other cores to place and route
export JOBS=${JOBS:-6}

step lint make lint BUILD="$build"
step docs python3 scripts/check_docs.py doc README.md
step register-header make register-header BUILD="$build"
step register-header-bad-input python3 scripts/register_header.py --self-test
step pins make pins BUILD="$build"
step pins-bad-input python3 scripts/check_pins.py --expect-fail tests/cases/pins/bad_assignment.lpf
step reset-check make reset-check BUILD="$build"
step reset-check-bad-input python3 scripts/reset_check.py --self-test --out "$build/reset_check"
step timing-summary-bad-input python3 scripts/timing_summary.py --self-test
step crossing-check-bad-input python3 scripts/crossing_check.py --self-test
step io-budget-bad-input python3 scripts/io_budget.py --self-test
step io-paths-bad-input python3 scripts/io_paths.py --self-test
step unit-report-bad-input python3 scripts/unit_report.py --self-test
step route-repeat-bad-input python3 scripts/route_repeat.py --self-test
step hold-bad-input make hold-demo BUILD="$build"
step conformance make conformance BUILD="$build"
step testbench make tb BUILD="$build"

# the host session drives the simulated top level with shaperctl, and the
# unit benches build their planted faults one at a time, so both run beside
# the remaining steps
rm -f "$build/ci/host-session.result" "$build/ci/unit.result"
( timed host-session make host-session BUILD="$build" ) &
session=$!
( timed unit make unit BUILD="$build" ) &
unit=$!

step host make host-test BUILD="$build"
step planted-bugs python3 scripts/planted_bugs.py run

wait $session $unit $implementation
for name in host-session unit synthesis pack; do
  if [ -f "$build/ci/$name.result" ]; then
    read -r status seconds < "$build/ci/$name.result"
    report "$name" "$status" "$seconds"
  else
    echo "not run" > "$build/ci/$name.log"
    report "$name" 1 0
  fi
done
step scheduler-growth python3 scripts/unit_report.py "$build/impl/fpga_top.json" --growth doc/specification.rst

echo
[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed in $((SECONDS - begin)) s"
[ "$failed" = 0 ]
