#!/bin/sh
# Usage: check_dividers.sh OUTPUT_DIR
set -eu
cd "$(dirname "$0")/.."
out=$1
mkdir -p "$out"

# Fails unless every given line is in the configuration.
require_lines() {
  config=$1
  shift
  for line in "$@"; do
    grep -qxF "$line" "$config" || { echo "dividers: '$line' missing from $config"; return 1; }
  done
}

left="arc: W2_CLKI1 G_BANK6ECLK1
enum: CLKDIV_L1.DIV 2.0"
right="arc: E2_CLKI1 G_BANK3ECLK1
enum: CLKDIV_R1.DIV 2.0"

# PINS-ONLY HARNESS
flow/synth.sh pins_only_top "$out/pins_only.json" \
  rtl/common/tmr_cell.sv rtl/common/tmr_vote.sv rtl/control/sync_chain.sv rtl/control/sync_tmr.sv \
  rtl/top/clocking.sv rtl/top/reset_sync.sv flow/pins_only/pins_only_top.sv > "$out/synth.out" 2>&1 \
  || { tail -5 "$out/synth.out"; echo "dividers: synthesis failed"; exit 1; }

nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$out/pins_only.json" \
  --lpf constraints/extender.lpf --placer static --seed 1 \
  --pre-pack flow/divider_sites.py --pre-place flow/divider_sites.py \
  --report "$out/report.json" --textcfg "$out/image.config" --log "$out/pnr.log" > /dev/null 2>&1 \
  || { tail -5 "$out/pnr.log"; echo "dividers: place and route failed"; exit 1; }

IFS='
'
require_lines "$out/image.config" $left $right
for clock in sclk_left sclk_right; do
  grep -q "Max frequency for clock *'\$glbnet\$$clock'.*PASS" "$out/pnr.log" \
    || { echo "dividers: no passing Fmax line for $clock in $out/pnr.log"; exit 1; }
done
echo "dividers: one lane divider per side, both lane clocks timed"

# PLANTED FAULTS
# Without the hook the packer must stop on the second divider.
if nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$out/pins_only.json" \
     --lpf constraints/extender.lpf --pack-only --log "$out/pack_unhooked.log" > /dev/null 2>&1; then
  echo "dividers: packing without the hook passed, expected the packer error"; exit 1
fi
grep -q "ERROR: failed to route bank 3 ECLK1 to X126/Y46/CLKDIV1.CLKI" "$out/pack_unhooked.log" \
  || { echo "dividers: packing without the hook failed with another error"; exit 1; }
echo "dividers: without the hook the packer fails as expected"

# A configuration without the left divider must fail the line check.
grep -vF "CLKDIV_L1" "$out/image.config" > "$out/no_left.config"
if require_lines "$out/no_left.config" $left $right; then
  echo "dividers: configuration without the left divider passed"; exit 1
fi
echo "dividers: configuration without the left divider fails as expected"
