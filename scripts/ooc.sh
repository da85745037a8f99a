#!/bin/sh
# usage: ooc.sh OUT UNIT MHZ FILES...; times one unit alone, out of context
set -e
out=$1/$2 unit=$2 mhz=$3
shift 3
scripts/synth.sh "$out" "$unit" "$@"
stamp=$(python3 scripts/content_hash.py "$out/$unit.json" "$mhz" "$(nextpnr-ecp5 --version 2>&1)")
if [ -f "$out/nextpnr.log" ] && [ "$(cat "$out/pnr.stamp" 2>/dev/null)" = "$stamp" ]; then
  echo "ooc: $unit is up to date"
  exit 0
fi
rm -f "$out/pnr.stamp"
status=0
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --seed 1 \
  --freq "$mhz" --json "$out/$unit.json" --report "$out/report.json" --log "$out/nextpnr.log" \
  > "$out/nextpnr.stdout" 2>&1 || status=$?
echo "$status" > "$out/exit_status"
echo "--out-of-context --freq $mhz" > "$out/flags.txt"
[ "$status" = 0 ] && echo "$stamp" > "$out/pnr.stamp"
exit "$status"
