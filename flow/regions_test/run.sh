#!/bin/sh
# Usage: flow/regions_test/run.sh [OUTPUT_DIR]
set -u
out=${1:-build/regions_test}
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "
read_slang --keep-hierarchy --top regions_top rtl/common/tmr_cell.sv rtl/common/tmr_reg.sv flow/regions_test/regions_top.sv
synth_ecp5 -nowidelut -top regions_top
write_json $out/regions_top.json
" || { echo "regions_test: synthesis failed"; exit 1; }

# The test design has no pin plan, so its ports are placed freely.
place() {
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --lpf-allow-unconstrained \
    --json "$out/regions_top.json" --seed 1 "$@" --log "$out/$run.log" > "$out/$run.out" 2>&1
}

# MOVED
run=moved
place --pre-route flow/region_mover.py --write "$out/moved.json" \
  || { echo "regions_test: place and route with the mover failed, see $out/moved.out"; exit 1; }
grep "region_mover:" "$out/moved.out"
python3 flow/placement_check.py "$out/moved.json" || { echo "regions_test: FAILED, copies outside their regions"; exit 1; }

# CONSTRAINED
run=constrained
place --pre-pack flow/copy_buffers.py --pre-place flow/region_floorplan.py --pre-route flow/region_mover.py \
  --write "$out/constrained.json" \
  || { echo "regions_test: place and route with the region constraints failed, see $out/constrained.out"; exit 1; }
grep -E "copy_buffers:|region:|region_mover:" "$out/constrained.out"
python3 flow/placement_check.py "$out/constrained.json" > "$out/constrained.check" 2>&1 \
  || { cat "$out/constrained.check"; echo "regions_test: FAILED, copies outside their regions"; exit 1; }
tail -n 1 "$out/constrained.check"

# CONSTRAINED WITHOUT BUFFERS, must fail
run=unbuffered
if place --pre-place flow/region_floorplan.py --write "$out/unbuffered.json"; then
  echo "regions_test: FAILED, the region constraints were accepted without the buffers"
  exit 1
fi
grep -o "regions: [0-9]* packed groups hold cells of two regions" "$out/unbuffered.out" \
  || { echo "regions_test: FAILED, no packed group clash reported, see $out/unbuffered.out"; exit 1; }

# UNMOVED, must fail
run=unmoved
place --write "$out/unmoved.json" \
  || { echo "regions_test: place and route without the mover failed, see $out/unmoved.out"; exit 1; }
if python3 flow/placement_check.py "$out/unmoved.json" > "$out/unmoved.check" 2>&1; then
  echo "regions_test: FAILED, the check passed a placement made without the mover"
  exit 1
fi
tail -n 1 "$out/unmoved.check"
echo "regions_test: passed"
