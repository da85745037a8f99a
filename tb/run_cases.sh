#!/bin/bash
# usage: run_cases.sh BUILD CASES JOBS NAME...
set -u
build=$1
cases=$2
jobs=$3
shift 3
export build cases
export simulator=${SIMULATOR:-$build/tb_sim}
export case_timeout=${CASE_TIMEOUT:-1500}
mkdir -p "$build/logs"

run_one() {
  local name=$1
  local log=$build/logs/$name.log
  local start=$SECONDS
  local status
  if [ "$name" = selftest ]; then
    "${SELFTEST:-$build/selftest}" > "$log" 2>&1
    status=$?
  elif [ ! -f "$cases/$name.case" ]; then
    echo "no case file $cases/$name.case" > "$log"
    status=1
  elif [ ! -x "$simulator" ]; then
    echo "no simulator $simulator" > "$log"
    status=1
  else
    timeout "$case_timeout" "$simulator" "$cases/$name.case" > "$log" 2>&1
    status=$?
    grep -q "^RESULT pass" "$log" || status=1
  fi
  local elapsed=$((SECONDS - start))
  if [ "$status" = 0 ]; then
    echo "PASS $name (${elapsed} s)"
  else
    local reason
    local count
    # a finding first, because notes can also mention errors
    reason=$(grep -m1 "FAIL:" "$log" || grep -m1 -E "error|Error" "$log")
    reason=$(echo "$reason" | sed 's/^ *FAIL: //' | cut -c1-160)
    count=$(grep -c "FAIL:" "$log")
    echo "FAIL $name (${elapsed} s, $count findings) ${reason:-exit status $status}"
    # a planted fault needs one failing case, so xargs starts no more
    [ "${STOP_AT_FAIL:-0}" = 1 ] && exit 255
  fi
  return 0
}
export -f run_one

printf '%s\n' "$@" | xargs -P "$jobs" -I{} bash -c 'run_one {}' | tee "$build/results.txt"
passed=$(grep -c '^PASS' "$build/results.txt")
failed=$(grep -c '^FAIL' "$build/results.txt")
echo "$passed passed, $failed failed"
[ "$failed" = 0 ] && [ "$passed" -gt 0 ]
