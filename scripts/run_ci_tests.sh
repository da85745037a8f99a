#!/bin/bash
# ci checks; each step counts as one test, and the last line gives the totals
set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build}
mkdir -p "$build/ci"
passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local log="$build/ci/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/    /'
  fi
}

step lint make lint BUILD="$build"
step docs python3 scripts/check_docs.py doc README.md
step pins make pins BUILD="$build"
step pins-bad-input python3 scripts/check_pins.py --expect-fail tests/cases/pins/bad_assignment.lpf
step timing-summary-bad-input python3 scripts/timing_summary.py --self-test
step conformance make conformance BUILD="$build"

# synthesis runs beside the testbench, and place, route and pack follow it on
# the committed seed with timing failures allowed; make bit and make seeds give
# the timing sign-off
( make synth BUILD="$build" > "$build/ci/synth.log" 2>&1
  echo $? > "$build/ci/impl.status" ) &
impl=$!

step testbench make tb BUILD="$build"
step planted-bugs python3 scripts/planted_bugs.py run
wait $impl
step synthesis test "$(cat "$build/ci/impl.status" 2>/dev/null)" = 0
cat "$build/ci/synth.log" >> "$build/ci/synthesis.log" 2>/dev/null
step pack make ci-pack BUILD="$build"

echo
[ -n "$failures" ] && echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
