#!/bin/sh
# Pins-only placement of the pin plan, as run for this record.
set -eu
out=build/floorplan/pins_only

python3 flow/pin_plan.py --check-lpf constraints/extender.lpf --check-doc doc/pin_plan.rst

flow/synth.sh pins_only_top $out/pins_only.json \
  rtl/common/tmr_vote.sv rtl/control/sync_chain.sv rtl/control/sync_tmr.sv \
  rtl/top/clocking.sv rtl/top/reset_sync.sv flow/pins_only/pins_only_top.sv

for seed in 1 2; do
  flow/pnr.sh $out/pins_only.json $out/seed$seed $seed
  python3 flow/report.py $out/seed$seed/report.json $out/seed$seed/pnr.log \
    --output $out/seed$seed/summary.txt
done

sim=build/floorplan/sim
mkdir -p $sim
iverilog -g2012 -o $sim/clocking_tb.vvp -s clocking_tb \
  sim/ecp5/ehxplll.sv sim/ecp5/dcca.sv sim/ecp5/dcsc.sv sim/ecp5/eclkbridgecs.sv \
  sim/ecp5/eclksyncb.sv sim/ecp5/clkdivf.sv \
  rtl/common/tmr_vote.sv rtl/control/sync_chain.sv rtl/control/sync_tmr.sv \
  rtl/top/clocking.sv rtl/top/reset_sync.sv sim/ecp5/tests/clocking_tb.sv
vvp -n $sim/clocking_tb.vvp

regions=build/floorplan/regions_test
flow/synth.sh regions_top $regions/regions.json \
  rtl/common/tmr_cell.sv rtl/common/tmr_reg.sv flow/regions_test/regions_top.sv
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
  --json $regions/regions.json --freq 80 --placer static --seed 1 \
  --pre-place flow/regions.py --write $regions/routed.json \
  --report $regions/report.json --log $regions/pnr.log
python3 flow/placement_check.py $regions/routed.json
python3 flow/placement_picture.py $regions/routed.json $regions/placement.png
