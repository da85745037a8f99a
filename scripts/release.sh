#!/bin/bash
# usage: release.sh; BUILD gives the build folder. Runs every full-size result
# of a release from a clean checkout and writes $BUILD/release/summary.txt
set -u
cd "$(dirname "$0")/.."
build=${BUILD:-build}
out=$build/release
mkdir -p "$out"
summary=$out/summary.txt

if [ -n "$(git status --porcelain --untracked-files=normal)" ]; then
  echo "release: the checkout has changes, a release runs from a clean checkout" | tee "$summary"
  git status --short | head -20
  exit 1
fi

# every package that a step needs, as .ci/run installs its own
if ! scripts/install_packages.sh release > "$out/packages.log" 2>&1; then
  echo "release: packages missing, see $out/packages.log" | tee "$summary"
  tail -5 "$out/packages.log"
  exit 1
fi

commit=$(git rev-parse HEAD)
{
  echo "commit $commit"
  echo "started $(date -u '+%Y-%m-%d %H:%M:%S') UTC"
  echo "tools: $(yosys -V 2>&1 | head -1); $(nextpnr-ecp5 --version 2>&1 | head -1); $(verilator --version 2>&1)"
} > "$summary"
failed=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee -a "$summary"
  else
    echo "FAIL $name ($((SECONDS - start)) s)" | tee -a "$summary"
    failed="$failed $name"
  fi
}

# implementation first, in the background, since place and route takes longest.
# after the seeds, the committed seed's placed design is routed a second time in
# a folder of its own, which must write the same configuration
( make synth BUILD="$build" > "$out/synth.log" 2>&1; echo $? > "$out/synth.status"
  make seeds BUILD="$build" > "$out/seeds.log" 2>&1; echo $? > "$out/seeds.status"
  make repeat BUILD="$build" REPEAT="$out/repeat" > "$out/repeat.log" 2>&1; echo $? > "$out/repeat.status" ) &
implementation=$!

# verification beside it on the remaining cores
step lint make lint BUILD="$build"
step pins make pins BUILD="$build"
step reset-check make reset-check BUILD="$build"
step docs python3 scripts/check_docs.py doc README.md
step model make model BUILD="$build"
step conformance-full make conformance-full BUILD="$build"
step tb-full make tb-full BUILD="$build" JOBS=8
step fourstate make fourstate BUILD="$build"
step coverage make coverage BUILD="$build" JOBS=8
step netlist-smoke make netlist-smoke BUILD="$build" JOBS=8
step unit make unit BUILD="$build"
step register-header make register-header BUILD="$build"
step host-test make host-test BUILD="$build" JOBS=8
step host-cases make host-cases BUILD="$build" JOBS=8

wait $implementation
for stage in synth seeds; do
  if [ "$(cat "$out/$stage.status" 2>/dev/null)" = 0 ]; then
    echo "PASS $stage" | tee -a "$summary"
  else
    echo "FAIL $stage" | tee -a "$summary"
    failed="$failed $stage"
  fi
done
seed=$(sed -n 's/^SEED ?= //p' Makefile)
cores=$(sed -n 's/.*: core \([0-9.]*\) MHz against.*/\1/p' "$out/repeat.log" 2>/dev/null | paste -sd '&' | sed 's/&/ and /g')
if [ "$(cat "$out/repeat.status" 2>/dev/null)" = 0 ]; then
  echo "PASS repeat (the placed design of seed $seed routed twice, same configuration, core $cores MHz)" | tee -a "$summary"
else
  echo "FAIL repeat (the placed design of seed $seed routed twice, configurations differ or a run failed, core ${cores:-unknown} MHz)" | tee -a "$summary"
  failed="$failed repeat"
fi
step growth python3 scripts/unit_report.py "$build/impl/fpga_top.json" --growth doc/specification.rst
step bit make bit BUILD="$build"
step io-budget make io-budget BUILD="$build"
step io-paths make io-paths BUILD="$build"
step ooc make ooc BUILD="$build"

# report lines for the run record
{
  echo
  echo "timing, every seed:"
  sed -n '/^## every run/,/^every clock met on/p' "$out/seeds.log"
  grep -E "^FAIL|^seeds:" "$out/seeds.log"
  echo
  echo "i/o budgets, least margin of each interface:"
  awk -F'|' '/^## /{heading=substr($0,4)} /\| margin ns \|/{table=heading; order[++count]=heading}
    /^\|/ && table!="" && !/not used/{value=$(NF-1); gsub(/ /,"",value)
      if(value ~ /^-?[0-9.]+$/ && (!(table in least) || value+0 < least[table]+0)) least[table]=value}
    /^$/{table=""}
    END{for(i=1;i<=count;i++) if(!(order[i] in seen)){seen[order[i]]=1; print order[i]": "(order[i] in least ? least[order[i]]" ns" : "no rows")}}' "$out/io-budget.log"
  grep -E "FAIL" "$out/io-budget.log"
  echo
  echo "arcs between fabric and I/O cells:"
  grep -E "^\| |least|offending|FAIL" "$out/io-paths.log" | head -40
  echo
  echo "crossings, the three least margins over the seeds that meet every clock:"
  sed -n '/^| crossing | worst delay ns | least margin ns |/,/^$/p' "$out/seeds.log" | grep -v '^|---\|^| crossing |\|^$' \
    | grep '^| ' | sort -t'|' -k4 -n | head -3
  grep -E "none routed|^FAIL: .*crossing" "$out/seeds.log"
  echo
  echo "second route of the committed seed:"
  grep -E "core [0-9.]+ MHz|spread|^FAIL|^PASS" "$out/repeat.log" | tail -12
  echo
  echo "testbench full set:"
  grep -E "^[0-9]+ passed, [0-9]+ failed" "$out/tb-full.log" || echo "no case count in tb-full.log"
  grep '^FAIL' "$out/tb-full.log"
  echo
  echo "coverage:"
  grep -E "^total" "$out/coverage.log"
  echo
  echo "netlist smoke:"
  grep -E "passed, .* failed|^PASS|^FAIL" "$out/netlist-smoke.log"
  echo
  echo "host cases:"
  echo "self-test with its stand-ins: $(grep -q '^make.*host-selftest.*Error' "$out/host-cases.log" && echo fail || echo pass)"
  cat "$build/host-cases/results.txt" 2>/dev/null || echo "no results.txt of the host cases"
  grep -E "^[0-9]+ passed, [0-9]+ failed" "$out/host-cases.log" | tail -1
  echo
  echo "scheduler growth:"
  grep -E "^\| [0-3] \|" "$out/growth.log"
  echo
  echo "out of context:"
  awk -F'|' '/^## /{n=split($0,part,"/"); unit=part[n]; if ($0 ~ /^## every run/) unit=""}
    unit != "" && /^\| clk \|/{print unit ": " $3 "MHz against" $4 "MHz," $5}' "$out/ooc.log"
  grep -E "^FAIL" "$out/ooc.log"
  echo
  echo "finished $(date -u '+%Y-%m-%d %H:%M:%S') UTC"
  [ -n "$failed" ] && echo "failed steps:$failed"
} >> "$summary" 2>&1

[ -z "$failed" ]
