#!/usr/bin/env bash
# Usage: coverage.sh [run|report] [THRESHOLD]
set -euo pipefail
cd "$(dirname "$0")/.."
root=$PWD

mode=${1:-run}
threshold=${2:-90.0}
out=build/coverage
data=$out/data

for tool in verilator verilator_coverage python3; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done

# TESTBENCH RUNS
if [ "$mode" = run ]; then
  rm -rf "$data" "$out/front" "$out/back" "$out/codec"
  mkdir -p "$data"
  export VERILATOR_FLAGS="--coverage-line $root/scripts/coverage.vlt"

  # The top level runs beside the unit benches, so at most four cores are busy.
  COVERAGE_DIR=$data tb/top/run.sh coverage > "$out/top.log" 2>&1 &
  top=$!

  status=0
  for unit in router seed proj; do
    COVERAGE_DIR=$root/$data FRONT_BUILD=$root/$out/front tb/core/front/run.sh "$unit" \
      > "$out/front_$unit.log" 2>&1 || status=1
    echo "front $unit: $(tail -1 "$out/front_$unit.log")"
  done
  COVERAGE_DIR=$root/$data SIM=verilator BUILD_DIR=$out/back tb/core/back/run.sh all \
    > "$out/back.log" 2>&1 || status=1
  echo "back: $(tail -1 "$out/back.log")"

  # The lane flow runs this bench in Icarus. It is the only one that reaches the encoder.
  codec=$out/codec
  mkdir -p "$codec"
  if python3 tb/lane/lane_vectors.py "$codec/vectors" > "$codec/vectors.log" 2>&1 &&
     verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style $VERILATOR_FLAGS \
       --top-module tb_codec -Mdir "$codec/obj" rtl/lane/lane_pkg.sv rtl/lane/crc8.sv \
       rtl/lane/enc_8b10b.sv rtl/lane/dec_8b10b_table.sv rtl/lane/dec_8b10b_resolve.sv \
       rtl/lane/dec_8b10b.sv tb/lane/tb_codec.sv > "$codec/build.log" 2>&1 &&
     "$codec/obj/Vtb_codec" +vectors="$codec/vectors" +verilator+coverage+file+$data/lane_codec.dat \
       > "$codec/run.log" 2>&1 &&
     grep -q '^PASS' "$codec/run.log" && ! grep -q '^ERROR' "$codec/run.log"; then
    echo "lane codec: $(grep '^PASS' "$codec/run.log")"
  else
    echo "lane codec: failed (see $codec)"
    status=1
  fi

  wait $top || status=1
  grep '^[0-9]* passed' "$out/top.log" | sed 's/^/top: /' || true
  if [ $status -ne 0 ]; then
    echo "coverage: a testbench run failed (see $out)"
    exit 1
  fi
elif [ "$mode" != report ]; then
  echo "usage: $0 [run|report] [THRESHOLD]"
  exit 2
fi

# MERGE AND REPORT
for bench in top front_router front_seed front_proj back_match back_rank back_frame lane_codec; do
  ls "$data/$bench"*.dat > /dev/null 2>&1 || { echo "coverage: no data from $bench"; exit 1; }
done
rm -f "$out/merged.dat" "$out/coverage.info"
verilator_coverage --write "$out/merged.dat" "$data"/*.dat
verilator_coverage --write-info "$out/coverage.info" "$out/merged.dat"
python3 scripts/coverage_report.py "$out/coverage.info" --sources rtl/files.f --threshold "$threshold"
