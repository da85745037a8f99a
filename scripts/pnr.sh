#!/bin/sh
# usage: pnr.sh IMPL SEED; ALLOW_FAIL=1 adds --timing-allow-fail and marks the run as not for sign-off,
# PNR_PLACER and PNR_THREADS set the placer (static) and its thread count (4), LPF and
# PRE_PLACE the constraint file and the pre-place script (the full image's by default).
# ROUTE_SETTINGS="NAME=VALUE ..." places first, writes the placed design, sets those nextpnr
# settings in it (scripts/design_settings.py) and routes it in a second run; place.log is the
# first run's log and nextpnr.log the second's. ROUTE_ONLY=1 skips the first run and routes the
# placed.json and place.log that the seed's folder already holds. The placed design has lost the
# constraint file's clock targets, so scripts/route_clocks.py gives the second run the targets
# that place.log reports, and timing_summary.py checks that both runs used the same ones
set -e
impl=$1 seed=$2
out=$impl/seed$seed
lpf=${LPF:-constraints/fpga_top.lpf}
pre_place=${PRE_PLACE:-scripts/place_rams.py}
mkdir -p "$out"
flags="--85k --package CABGA756 --speed 8 --placer ${PNR_PLACER:-static} --router router2 --threads ${PNR_THREADS:-4} --seed $seed ${PNR_EXTRA:-}"
[ "${ALLOW_FAIL:-0}" = 1 ] && flags="$flags --timing-allow-fail"
placed=
[ "${ROUTE_ONLY:-0}" = 1 ] && placed="$out/placed.json $out/place.log"
# shellcheck disable=SC2086
stamp=$(python3 scripts/content_hash.py scripts/pnr.sh "$impl/fpga_top.json" $placed "$lpf" constraints/fpga_top_rams.txt "$pre_place" scripts/dump_placement.py scripts/io_delays.py scripts/design_settings.py scripts/route_clocks.py "$flags" "${ROUTE_SETTINGS:-}" "$(nextpnr-ecp5 --version 2>&1)")
if [ -f "$out/fpga_top.config" ] && [ "$(cat "$out/pnr.stamp" 2>/dev/null)" = "$stamp" ]; then
  echo "pnr: seed $seed is up to date"
  exit 0
fi
rm -f "$out/pnr.stamp" "$out/fpga_top.config"
echo "$flags" > "$out/flags.txt"
status=0
if [ "${ROUTE_ONLY:-0}" = 1 ] && { [ -z "${ROUTE_SETTINGS:-}" ] || [ ! -f "$out/placed.json" ] || [ ! -f "$out/place.log" ]; }; then
  echo "pnr: ROUTE_ONLY needs ROUTE_SETTINGS, $out/placed.json and $out/place.log" | tee "$out/nextpnr.stdout"
  status=1
elif [ -z "${ROUTE_SETTINGS:-}" ]; then
  RAM_SITES=constraints/fpga_top_rams.txt PLACE_DUMP="$out/placement.txt" IO_DELAYS="$out/io_delays.txt" \
    nextpnr-ecp5 $flags --json "$impl/fpga_top.json" --lpf "$lpf" \
    --pre-place "$pre_place" --pre-route scripts/dump_placement.py --post-route scripts/io_delays.py \
    --textcfg "$out/fpga_top.config" --report "$out/report.json" --detailed-timing-report --placed-svg "$out/placed.svg" \
    --log "$out/nextpnr.log" > "$out/nextpnr.stdout" 2>&1 || status=$?
else
  if [ "${ROUTE_ONLY:-0}" != 1 ]; then
    RAM_SITES=constraints/fpga_top_rams.txt \
      nextpnr-ecp5 $flags --json "$impl/fpga_top.json" --lpf "$lpf" \
      --pre-place "$pre_place" --no-route --write "$out/placed.json" \
      --log "$out/place.log" > "$out/place.stdout" 2>&1 || status=$?
  fi
  if [ "$status" = 0 ]; then
    # shellcheck disable=SC2086
    python3 scripts/design_settings.py "$out/placed.json" "$out/route_in.json" $ROUTE_SETTINGS || status=$?
  fi
  if [ "$status" = 0 ]; then
    # nextpnr's routing run reads memory that it has not set, and what it finds there
    # follows the file names that it is given (runs/route-repeat.md). the second run
    # therefore works in the seed's folder on copies of its inputs under fixed names,
    # with an empty environment, so that one placed design routes alike in any folder
    cp "$lpf" "$out/route.lpf"
    cp scripts/route_clocks.py scripts/dump_placement.py scripts/io_delays.py "$out/"
    nextpnr=$(command -v nextpnr-ecp5)
    # shellcheck disable=SC2086
    (cd "$out" && env -i PLACE_DUMP=placement.txt CLOCK_LOG=place.log IO_DELAYS=io_delays.txt \
      "$nextpnr" $flags --json route_in.json --lpf route.lpf --no-pack --no-place \
      --pre-route route_clocks.py --pre-route dump_placement.py --post-route io_delays.py \
      --textcfg fpga_top.config --report report.json --detailed-timing-report \
      --log nextpnr.log > nextpnr.stdout 2>&1) || status=$?
    rm -f "$out/route_in.json"
  fi
fi
echo "$status" > "$out/exit_status"
[ "$status" = 0 ] && echo "$stamp" > "$out/pnr.stamp"
exit "$status"
