#!/bin/sh
# Lint and unit tests of the control block. Every test must pass, and every
# break mode must make its test fail.
cd "$(dirname "$0")/../.."
out=build/control/sim
mkdir -p $out
sources=$(cat tb/control/sources.f)
status=0

# COVERAGE
# The passing runs again, built in Verilator with the flags of scripts/coverage.sh.
if [ "${1:-}" = coverage ]; then
  : "${COVERAGE_DIR:?COVERAGE_DIR must name the folder for the coverage files}"
  out=build/control/coverage
  mkdir -p $out
  for test in tb_sequencer tb_spi tb_tmr_flip; do
    if verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
         ${VERILATOR_FLAGS:-} --top-module $test -Itb/control -Mdir $out/$test $sources \
         rtl/common/ram_tdp.sv tb/control/$test.sv > $out/$test.build.log 2>&1 &&
       timeout 600 $out/$test/V$test +verilator+coverage+file+$COVERAGE_DIR/control_$test.dat \
         > $out/$test.log 2>&1 &&
       grep -q '^PASS' $out/$test.log && ! grep -q '^FAIL' $out/$test.log; then
      grep '^PASS' $out/$test.log
    else
      echo "FAIL $test (see $out)"; status=1
    fi
  done
  exit $status
fi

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

# TABLE PORT EQUIVALENCE
# The table port against its same-tick reference by k-induction, then a copy
# with the write-back enable of table 0 inverted, which must fail. Anything
# but PASS, and FAIL for the copy, fails the step, so a time-out does too.
command -v sby > /dev/null || { echo "FAIL table port proof: sby missing"; status=1; }
formal=build/control/formal
mkdir -p $formal
sed "/^  assign write_back_select = /s/table_select(now\.op_table)/(table_select(now.op_table) ^ 40'd1)/" \
  rtl/control/table_port_copy.sv > $formal/table_port_copy_planted.sv
if [ "$(diff rtl/control/table_port_copy.sv $formal/table_port_copy_planted.sv | grep -c '^>')" != 1 ]; then
  echo "FAIL table port proof: write-back enable line not found for the planted copy"; status=1
fi
for task in prove planted; do
  (cd tb/control && timeout 900 sby -f -d ../../$formal/$task table_port_equiv.sby $task) \
    > $formal/$task.log 2>&1
  result=$(cut -d' ' -f1 $formal/$task/status 2> /dev/null)
  case $task:$result in
    prove:PASS) grep -q 'successful proof by k-induction' $formal/$task.log \
                  && echo "PASS table port equivalence: k-induction" \
                  || { echo "FAIL table port proof: no induction result"; status=1; } ;;
    planted:FAIL) echo "caught planted write-back enable in the table port proof"
                  grep -m1 'Assert failed' $formal/$task.log ;;
    *) echo "FAIL table port proof: $task ended ${result:-without a status} (see $formal/$task.log)"; status=1 ;;
  esac
done

# REFERENCE CHOICE EQUIVALENCE
# The per-copy choice against the choice stepped from the vote of copy a, then a
# copy whose loss test ignores the lane enable, which must fail.
sed "s/^\(  assign lost_next = !(|(\)usable\( & select));\)$/\1lane_aligned\2/" rtl/control/reference_copy.sv \
  > $formal/reference_copy_planted.sv
if [ "$(diff rtl/control/reference_copy.sv $formal/reference_copy_planted.sv | grep -c '^>')" != 1 ]; then
  echo "FAIL reference choice proof: loss test line not found for the planted copy"; status=1
fi
for task in prove planted; do
  (cd tb/control && timeout 900 sby -f -d ../../$formal/reference_$task reference_select_equiv.sby $task) \
    > $formal/reference_$task.log 2>&1
  result=$(cut -d' ' -f1 $formal/reference_$task/status 2> /dev/null)
  case $task:$result in
    prove:PASS) grep -q 'successful proof by k-induction' $formal/reference_$task.log \
                  && echo "PASS reference choice equivalence: k-induction" \
                  || { echo "FAIL reference choice proof: no induction result"; status=1; } ;;
    planted:FAIL) echo "caught planted loss test in the reference choice proof"
                  grep -m1 'Assert failed' $formal/reference_$task.log ;;
    *) echo "FAIL reference choice proof: $task ended ${result:-without a status} (see $formal/reference_$task.log)"; status=1 ;;
  esac
done

run tb_sequencer load jitter reload reset clock tree hold switch early
run tb_reference glitch double
run tb_spi read dropped held range fields
run tb_tmr_flip double
run tb_spy late header collision

exit $status
