#!/bin/sh
# Usage: [PNR_OPTIONS=...] pnr.sh NETLIST_JSON OUTPUT_DIR SEED [PLACER] [REGIONS] [ROUTER]
set -eu

netlist=$1
out=$2
seed=$3
placer=${4:-static}
regions=${5:-constrained}
router=${6:-router1}
flow=$(dirname "$0")
lpf=$flow/../constraints/extender.lpf

mkdir -p "$out"

# REGIONS picks how the copy regions are met:
#   moved        block floorplan before placement, copies moved into their regions before routing
#   constrained  buffers that keep copy flip-flops out of foreign slices before packing,
#                block floorplan and region constraints before placement, and the
#                copies that the annealer swapped out moved back before routing
#   blocks       block floorplan only, copies left where the placer puts them
#   none         no pre-place script
#   FILE.py      that pre-place script
case $regions in
  moved)       scripts="--pre-place $flow/block_floorplan.py --pre-route $flow/region_mover.py" ;;
  constrained) scripts="--pre-pack $flow/copy_buffers.py --pre-place $flow/region_floorplan.py --pre-route $flow/region_mover.py" ;;
  blocks)      scripts="--pre-place $flow/block_floorplan.py" ;;
  none)        scripts="" ;;
  *.py)        scripts="--pre-place $regions" ;;
  *)           echo "pnr.sh: unknown REGIONS '$regions'" >&2; exit 2 ;;
esac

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
  --placer "$placer" --seed "$seed" $scripts \
  --router "$router" $extra \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" \
  --textcfg "$out/image.config" \
  --log "$out/pnr.log" || status=$?

ecppack --input "$out/image.config" --bit "$out/image.bit"
exit $status
