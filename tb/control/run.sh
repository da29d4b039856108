#!/bin/sh
# Lint and unit tests of the control block. Every test must pass, and every
# break mode must make its test fail.
cd "$(dirname "$0")/../.."
out=build/control/sim
mkdir -p $out
sources=$(cat tb/control/sources.f)
status=0

verilator --lint-only -Wall rtl/control/lint.vlt $sources --top-module control || status=1

run() {
  test=$1; shift
  iverilog -g2012 -o $out/$test.vvp -I tb/control $sources rtl/common/ram_tdp.sv tb/control/$test.sv \
    2> $out/$test.compile.log || { echo "FAIL $test: compile"; status=1; return; }
  timeout 600 vvp -n $out/$test.vvp > $out/$test.log 2>&1
  if [ $? -eq 0 ] && grep -q '^PASS' $out/$test.log; then
    grep '^PASS' $out/$test.log
  else
    echo "FAIL $test"; grep '^FAIL' $out/$test.log | head -5; status=1
  fi
  for mode in "$@"; do
    timeout 600 vvp -n $out/$test.vvp +break=$mode > $out/$test.$mode.log 2>&1
    if [ $? -ne 0 ] && grep -q '^FAIL' $out/$test.$mode.log; then
      echo "caught break=$mode in $test"
    else
      echo "FAIL $test: break=$mode not caught"; status=1
    fi
  done
}

run tb_sequencer load jitter reload reset clock tree
run tb_spi read dropped held range
run tb_tmr_flip double

exit $status
