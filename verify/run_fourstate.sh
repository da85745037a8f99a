#!/bin/bash
# usage: run_fourstate.sh BUILD MODELS FILES NAME [--expect-fail SIGNAL] [--drop-line FILE ANCHOR OFFSET TEXT]
set -u
build=$1
models=$2
files=$3
name=$4
shift 4
expect=""
drops=()
while [ $# -gt 0 ]; do
  case $1 in
    --expect-fail) expect=$2; shift 2 ;;
    --drop-line)
      [ $# -ge 5 ] || { echo "run_fourstate: --drop-line takes FILE ANCHOR OFFSET TEXT"; exit 2; }
      drops+=(--drop-line "$2" "$3" "$4" "$5"); shift 5 ;;
    *) echo "run_fourstate: unknown argument $1"; exit 2 ;;
  esac
done

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
out=$build/$name
rm -rf "$out"
mkdir -p "$out"

# sources with the icarus rewrites
(cd "$root" && python3 "$here/icarus_rtl.py" "$out" "${drops[@]}" $files) || { echo "FAIL $name: rewrite"; exit 2; }

# compile
(cd "$out" && iverilog -g2012 -o sim.vvp -s fourstate_tb $models $files "$here/fourstate_tb.sv") \
  > "$out/compile.log" 2>&1
status=$?
if [ $status != 0 ] || [ ! -s "$out/sim.vvp" ] || grep -q "error:\|assert:\|Abort\|Segmentation" "$out/compile.log"; then
  grep -m5 "error:\|assert:\|Abort\|Segmentation" "$out/compile.log"
  echo "FAIL $name: compile, see $out/compile.log"
  exit 2
fi

# run
start=$SECONDS
timeout 1800 vvp -n "$out/sim.vvp" > "$out/run.log" 2>&1
status=$?
grep -E "^(FAIL|checked|every domain|RESULT)" "$out/run.log" | head -20
elapsed=$((SECONDS - start))

if grep -q "^RESULT pass" "$out/run.log" && [ $status = 0 ]; then
  verdict=pass
elif grep -q "^RESULT fail" "$out/run.log" && [ $status != 0 ]; then
  verdict=fail
else
  echo "FAIL $name: the run ended without a verdict (exit status $status), see $out/run.log"
  exit 2
fi

if [ -z "$expect" ]; then
  [ $verdict = pass ] && { echo "PASS $name (${elapsed} s)"; exit 0; }
  echo "FAIL $name (${elapsed} s)"
  exit 1
fi

# a bad copy passes only when it fails on the signal named
if [ $verdict = fail ] && grep -q "^FAIL: $expect" "$out/run.log"; then
  echo "PASS $name (${elapsed} s), failed on $expect as expected"
  exit 0
fi
echo "FAIL $name (${elapsed} s), expected a failure on $expect"
exit 1
