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

# PNR_OPTIONS adds nextpnr options, for example --no-tmdriv. A timing miss
# still writes the bitstream, and flow/report.py judges the timing afterwards.
extra=${PNR_OPTIONS:-}

nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$netlist" --lpf "$lpf" \
  --placer "$placer" --seed "$seed" $regions \
  --router "$router" --timing-allow-fail $extra \
  --report "$out/report.json" \
  --write "$out/routed.json" \
  --textcfg "$out/image.config" \
  --log "$out/pnr.log"

ecppack --input "$out/image.config" --bit "$out/image.bit"
