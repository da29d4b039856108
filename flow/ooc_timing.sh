#!/bin/sh
# Usage: [SEED=N] ooc_timing.sh [--lane-columns | --control-bands | --regions] TOP MHZ OUTPUT_DIR FILE...
set -eu

# --lane-columns keeps every copy in the left lane columns of the image (flow/lane_columns.py),
# --control-bands in the control bands (flow/control_bands.py), and --regions applies the
# image's own region rules (flow/regions.py) to the unit's copies.
scripts=""
case "$1" in
  --lane-columns)  regions=$(dirname "$0")/lane_columns.py ;;
  --control-bands) regions=$(dirname "$0")/control_bands.py ;;
  *)               regions="" ;;
esac
if [ -n "$regions" ]; then
  scripts="--pre-pack $regions --pre-place $regions --pre-route $regions"
  shift
elif [ "$1" = "--regions" ]; then
  flow=$(dirname "$0")
  scripts="--pre-pack $flow/copy_buffers.py --pre-place $flow/regions.py --pre-route $flow/region_mover.py"
  shift
fi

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
  --placer static --seed "${SEED:-1}" $scripts \
  --report "$out/report.json" --detailed-timing-report \
  --log "$out/pnr.log" || status=$?

python3 "$flow/report.py" --unit "$out/report.json" "$out/pnr.log" --output "$out/summary.txt" || status=1
exit $status
