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
  rm -rf "$data" "$out/front" "$out/back" "$out/clocking"
  mkdir -p "$data"
  export VERILATOR_FLAGS="--coverage-line --coverage-toggle $root/scripts/coverage.vlt"

  # The top level runs beside the unit benches. The builds with one make job come
  # first, so that at most three cores are busy while the top level builds on two.
  COVERAGE_DIR=$data tb/top/run.sh coverage > "$out/top.log" 2>&1 &
  top=$!

  status=0
  COVERAGE_DIR=$root/$data tb/control/run.sh coverage > "$out/control.log" 2>&1 || status=1
  echo "control: $(grep -c '^PASS' "$out/control.log") benches passed, $(grep -c '^FAIL' "$out/control.log") failed"
  COVERAGE_DIR=$root/$data tb/lane/run.sh coverage > "$out/lane.log" 2>&1 || status=1
  echo "lane: $(tail -1 "$out/lane.log")"

  clocking=$out/clocking
  mkdir -p "$clocking"
  if verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style $VERILATOR_FLAGS \
       --top-module clocking_tb -Mdir "$clocking/obj" sim/ecp5/ehxplll.sv sim/ecp5/dcca.sv \
       sim/ecp5/dcsc.sv sim/ecp5/eclkbridgecs.sv sim/ecp5/eclksyncb.sv sim/ecp5/clkdivf.sv \
       rtl/common/tmr_cell.sv rtl/top/clocking.sv rtl/top/reset_sync.sv sim/ecp5/tests/clocking_tb.sv > "$clocking/build.log" 2>&1 &&
     "$clocking/obj/Vclocking_tb" +verilator+coverage+file+$data/clocking.dat > "$clocking/run.log" 2>&1 &&
     grep -Eq '^[0-9]+ passed, 0 failed$' "$clocking/run.log"; then
    echo "clocking: $(grep -E '^[0-9]+ passed' "$clocking/run.log")"
  else
    echo "clocking: failed (see $clocking)"
    status=1
  fi

  COVERAGE_DIR=$root/$data SIM=verilator BUILD_DIR=$out/back tb/core/back/run.sh all \
    > "$out/back.log" 2>&1 || status=1
  echo "back: $(tail -1 "$out/back.log")"
  for unit in router seed proj; do
    COVERAGE_DIR=$root/$data FRONT_BUILD=$root/$out/front tb/core/front/run.sh "$unit" \
      > "$out/front_$unit.log" 2>&1 || status=1
    echo "front $unit: $(tail -1 "$out/front_$unit.log")"
  done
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
for bench in top front_router front_seed front_proj back_match back_rank back_frame control_tb_sequencer \
             control_tb_spi control_tb_tmr_flip lane_codec lane_rx lane_tx_side lane_tx_flip lane_tx_frame_flip \
             lane_ram_crossing clocking; do
  ls "$data/$bench"*.dat > /dev/null 2>&1 || { echo "coverage: no data from $bench"; exit 1; }
done
rm -f "$out/merged.dat" "$out/lines.dat" "$out/coverage.info"
verilator_coverage --write "$out/merged.dat" "$data"/*.dat

# The line figure is taken from the line and branch points alone, because lcov
# would place every toggle point on the line that declares its signal.
grep -v -e $'\x01t\x02toggle\x01' -e $'\x01t\x02toggle\x27' "$out/merged.dat" > "$out/lines.dat"
verilator_coverage --write-info "$out/coverage.info" "$out/lines.dat"
status=0
python3 scripts/coverage_report.py "$out/coverage.info" --toggles "$out/merged.dat" \
  --sources rtl/files.f --threshold "$threshold" || status=1

# BAD INPUTS
# The same count must fail on the data without one file of the list, and on the
# data with every line count set to zero.
bad=$out/bad
mkdir -p "$bad"
expect_fail() {
  local name=$1 pattern=$2; shift 2
  if python3 scripts/coverage_report.py "$@" --sources rtl/files.f --threshold "$threshold" \
       > "$bad/$name.log" 2>&1; then
    echo "coverage: bad input $name not caught (see $bad/$name.log)"
    status=1
  elif grep -q "$pattern" "$bad/$name.log"; then
    echo "bad input $name caught: $(grep -m1 "$pattern" "$bad/$name.log")"
  else
    echo "coverage: bad input $name failed without its message (see $bad/$name.log)"
    status=1
  fi
}

grep -v "rtl/lane/rx_align.sv" "$out/merged.dat" > "$bad/missing.dat"
grep -v -e $'\x01t\x02toggle\x01' -e $'\x01t\x02toggle\x27' "$bad/missing.dat" > "$bad/missing_lines.dat"
verilator_coverage --write-info "$bad/missing.info" "$bad/missing_lines.dat"
expect_fail missing_file "no line data for rtl/lane/rx_align.sv" "$bad/missing.info" --toggles "$bad/missing.dat"

sed 's/^DA:\([0-9]*\),.*/DA:\1,0/' "$out/coverage.info" > "$bad/zero.info"
expect_fail zero_counts "below the threshold" "$bad/zero.info" --toggles "$out/merged.dat"

exit $status
