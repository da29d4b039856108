#!/bin/sh
# Usage: [PNR_OPTIONS=...] pnr.sh NETLIST_JSON OUTPUT_DIR SEED [PLACER] [PRE_PLACE_SCRIPT|none] [ROUTER]
set -eu

netlist=$1
out=$2
seed=$3
placer=${4:-static}
pre_place=${5:-$(dirname "$0")/regions.py}
router=${6:-router1}
lpf=$(dirname "$0")/../constraints/extender.lpf

mkdir -p "$out"

# The copy regions come from the pre-place script; "none" places without them.
regions=""
[ "$pre_place" = none ] || regions="--pre-place $pre_place"

# The divider hook runs before packing and again before placement.
dividers=$(dirname "$0")/divider_sites.py

# PNR_OPTIONS adds nextpnr options, for example --no-tmdriv. A timing miss
# makes nextpnr exit 1 after it has written its outputs, so the image is still
# packed for the record and the status is returned last.
extra=${PNR_OPTIONS:-}
status=0

# The detailed net timings give flow/report.py the routed delay of every
# register-to-register net between clocks, since the summary has one per pair.
nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$netlist" --lpf "$lpf" \
  --pre-pack "$dividers" --pre-place "$dividers" \
  --placer "$placer" --seed "$seed" $regions \
  --router "$router" $extra \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" \
  --textcfg "$out/image.config" \
  --log "$out/pnr.log" || status=$?

ecppack --input "$out/image.config" --bit "$out/image.bit"
exit $status
