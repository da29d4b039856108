#!/bin/sh
# Usage: ooc_timing.sh TOP MHZ OUTPUT_DIR FILE...
set -eu

top=$1
mhz=$2
out=$3
shift 3
flow=$(dirname "$0")

"$flow/synth.sh" "$top" "$out/$top.json" "$@"

# A missed target makes nextpnr fail. The summary is still written before the status is returned.
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --json "$out/$top.json" --freq "$mhz" \
  --placer static --seed 1 \
  --report "$out/report.json" --detailed-timing-report \
  --log "$out/pnr.log" || status=$?

python3 "$flow/report.py" "$out/report.json" "$out/pnr.log" --output "$out/summary.txt" || status=1
exit $status
