#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

for tool in verilator iverilog vvp; do
  command -v "$tool" >/dev/null || { echo "missing tool: $tool"; exit 1; }
done

build=build/tb_top
mkdir -p "$build"
verilate="verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Itb/top"
components="tb/top/tb_codec_pkg.sv tb/top/tb_report_pkg.sv tb/top/tb_case_pkg.sv
  tb/top/tb_clock_source.sv tb/top/tb_stub_source.sv tb/top/tb_lane_receiver.sv
  tb/top/tb_latency_monitor.sv tb/top/tb_spi_master.sv"
top="tb/top/tb_page_checker.sv tb/top/tb_extender.sv"

# Runs one simulation, keeps its log and requires the summary line with no failure.
expect_pass() {
  local log=$1; shift
  echo "run: $*"
  if ! "$@" > "$log" 2>&1; then tail -20 "$log"; echo "FAILED: $log"; return 1; fi
  grep -Eq '^[0-9]+ passed, 0 failed$' "$log" || { tail -20 "$log"; echo "FAILED: $log"; return 1; }
  grep -E '^[0-9]+ passed' "$log"
}

# A planted fault must end in failed checks, not in a crash or a pass.
expect_fail() {
  local log=$1; shift
  echo "run: $* (must fail)"
  if "$@" > "$log" 2>&1; then tail -5 "$log"; echo "NOT CAUGHT: $log"; return 1; fi
  grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$' "$log" || { tail -20 "$log"; echo "CRASHED: $log"; return 1; }
  grep -m1 ERROR "$log"
}

rtl_files() {
  find rtl -name '*_pkg.sv' | sort
  find rtl -name '*.sv' ! -name '*_pkg.sv' | sort
  find sim/ecp5 -maxdepth 1 -name '*.sv' | sort
}

# Pin latency of a passing run, which a run with a disabled lane must keep.
nominal_latency() {
  local value
  value=$(sed -n 's/.*latency over [0-9]* events: \([0-9.]*\) to .*/\1/p' "$1")
  [ -n "$value" ] || { echo "no latency line in $1"; return 1; }
  echo "$value"
}

# Table loads over SPI, requests that meet, register reads against the testbench's own counts
# and the spy buffer. The release form loads and reads back every table word and every spy word.
table_checks() {
  local sim=$build/image/Vtb_extender
  if [ "$1" = ci ]; then
    expect_pass $build/tables.log $sim +scenario=tables +case=tests/cases/table_load +timeout_us=2000
    expect_fail $build/tables_skip.log $sim +scenario=nominal +case=tests/cases/table_load \
      +table_fault=skip +events=8
    reference_checks ci
  else
    expect_pass $build/rel_tables.log $sim +scenario=tables +case=tests/cases/table_load \
      +timeout_us=2000
    expect_pass $build/rel_tables_full.log $sim +scenario=nominal +case=tests/cases/table_load \
      +table_load=full +timeout_us=20000
    expect_fail $build/rel_tables_skip.log $sim +scenario=nominal +case=tests/cases/table_load \
      +table_fault=skip
    expect_fail $build/rel_tables_address.log $sim +scenario=nominal +case=tests/cases/table_load \
      +table_fault=address
    expect_fail $build/rel_tables_late.log $sim +scenario=tables +case=tests/cases/table_load \
      +table_fault=late +timeout_us=2000
    reference_checks release
  fi
}

# Reference change onto a lane 250 ns behind the others (finding L9), with a spy capture that
# the reload leaves without its output page (finding P1). With the lane 0.3 ns behind, the rule
# holds, nothing reloads, and the run must fail. The reference lane sending stray commas while
# it fails must cost no mismatch and no reload, and the reference must move to lane 1. Whole
# frames 41.7 ns early with code errors reload the phase at lane 1's orbit marker frame, 83.3 ns
# late they do not, and the first run expecting no reload must fail, as must a shift of 62.5 ns
# early, whose outcome the interface leaves open.
reference_checks() {
  local sim=$build/image/Vtb_extender
  expect_pass $build/reference_$1.log $sim +scenario=reference +case=tests/cases/reference_lanes
  expect_pass $build/reference_commas_$1.log $sim +scenario=lane_loss +case=tests/cases/lane_loss \
    +loss=commas +lost_lanes=0
  expect_pass $build/reference_frames_early_$1.log $sim +scenario=lane_loss \
    +case=tests/cases/lane_loss +loss=frames +lost_lanes=0 +frame_shift=22
  if [ "$1" = release ]; then
    expect_fail $build/reference_near.log $sim +scenario=reference +case=tests/cases/reference_lanes \
      +reference_lag_ns=0.3
    expect_pass $build/reference_frames_late.log $sim +scenario=lane_loss \
      +case=tests/cases/lane_loss +loss=frames +lost_lanes=0 +frame_shift=4
    expect_fail $build/reference_frames_wrong.log $sim +scenario=lane_loss \
      +case=tests/cases/lane_loss +loss=frames +lost_lanes=0 +frame_shift=22 \
      +expect_fault=shift_outcome
    expect_fail $build/reference_frames_open.log $sim +scenario=lane_loss \
      +case=tests/cases/lane_loss +loss=frames +lost_lanes=0 +frame_shift=21
  fi
}

register_checks() {
  local sim=$build/image/Vtb_extender
  local blocks=short
  [ "$1" = release ] && blocks=full
  expect_pass $build/spy_$1.log $sim +scenario=spy +case=tests/cases/spy_events +registers \
    +spy_blocks=$blocks +timeout_us=3000
  expect_fail $build/registers_mask_$1.log $sim +scenario=nominal +case=tests/cases/nominal \
    +registers +register_fault=mask

  # Fifth and sixth projections to one store, with TRUNCATIONS read against one report per unit
  # and event
  expect_pass $build/store_overflow_$1.log $sim +scenario=nominal +case=tests/cases/store_overflow \
    +registers

  # Ranker drops of three kinds in one event among empty events, which make one report
  expect_pass $build/rank_truncation_$1.log $sim +scenario=nominal +case=tests/cases/rank_truncation \
    +registers
  if [ "$1" = release ]; then
    expect_fail $build/registers_reports.log $sim +scenario=nominal \
      +case=tests/cases/store_overflow +registers +register_fault=reports
    expect_fail $build/registers_corrected.log $sim +scenario=nominal +case=tests/cases/nominal \
      +registers +register_fault=corrected
    expect_fail $build/registers_range.log $sim +scenario=nominal +case=tests/cases/nominal \
      +registers +register_fault=range
    expect_fail $build/registers_count.log $sim +scenario=nominal +case=tests/cases/nominal \
      +registers +register_fault=count
    expect_fail $build/spy_unarmed.log $sim +scenario=spy +case=tests/cases/spy_events \
      +spy_fault=unarmed

    # Arming during a capture left out, the reads that meet a capture write issued a tick late,
    # and the spy's read wait forced off. The last makes the block RAM model report each read
    # and write of one row in one tick, so its error limit is raised to let the run finish.
    spy_caught "SPY_STATUS after arming during a capture reads" $build/spy_rearm_missing.log \
      $sim +scenario=spy +case=tests/cases/spy_events +spy_fault=rearm_missing +timeout_us=3000
    spy_caught "write of its word: no write of the word in the issue tick" \
      $build/spy_read_late.log $sim +scenario=spy +case=tests/cases/spy_events \
      +spy_fault=read_late +timeout_us=3000
    spy_caught "write of its word: read [0-9a-f]*, expected the new word" $build/spy_no_wait.log \
      $sim +scenario=spy +case=tests/cases/spy_events +spy_fault=no_wait +timeout_us=3000 \
      +verilator+error+limit+100
  fi
}

# A planted spy fault must fail the check that it aims at.
spy_caught() {
  local pattern=$1; shift
  expect_fail "$@" || return 1
  grep -q "ERROR .*$pattern" "$1" || { echo "FAILED: $1 has no error matching '$pattern'"; return 1; }
}

# Window set 1: the cases with set 1 throughout, and set1_change with SCLK edge 40 of each CONTROL
# write at both ends of its window, which must pass, and just outside it, which must fail.
window_set_checks() {
  local sim=$build/image/Vtb_extender
  if [ "$1" = ci ]; then
    for name in set1_threshold set1_four_writes set1_window_edge set1_max_occupancy; do
      expect_pass $build/ci_$name.log $sim +scenario=nominal +case=tests/cases/$name
    done
  fi
  for edge in early late; do
    expect_pass $build/set_edge_${edge}_$1.log $sim +scenario=nominal +case=tests/cases/set1_change \
      +set_edge=$edge
  done
  expect_fail $build/set_edge_too_late_$1.log $sim +scenario=nominal +case=tests/cases/set1_change \
    +set_edge=too_late
  if [ "$1" = release ]; then
    expect_fail $build/set_edge_too_early.log $sim +scenario=nominal \
      +case=tests/cases/set1_change +set_edge=too_early
  fi
}

# PHASE_OFFSET limits, full match windows and window set 1, beside the nominal runs in ci
limit_checks() {
  local sim=$build/image/Vtb_extender

  # PHASE_OFFSET 7 at the lane delay with the least page margin, 5 at the nominal phases,
  # offset 4 forced, which loads the wrong event, and offset 9 forced, which must make every
  # frame carry the event before. Offset 8 keeps 20.8 ns here and is refused because of the
  # device case of the control notes, which simulation does not reproduce.
  expect_pass $build/ci_offset_7.log $sim +scenario=nominal +case=tests/cases/nominal \
    +phase_offset=7 +lane_delay_ns=22
  expect_pass $build/ci_offset_5.log $sim +scenario=nominal +case=tests/cases/nominal +phase_offset=5
  expect_fail $build/ci_offset_4.log $sim +scenario=nominal +case=tests/cases/nominal \
    +phase_offset=5 +offset_force=4
  expect_fail $build/ci_offset_9.log $sim +scenario=nominal +case=tests/cases/nominal \
    +phase_offset=7 +lane_delay_ns=22 +offset_force=9

  # Match windows filled to 39 and 40 ticks, and beyond 40 with the rest dropped
  for name in window_39 window_40 window_41; do
    expect_pass $build/ci_$name.log $sim +scenario=nominal +case=tests/cases/$name
  done
  window_set_checks ci
}

build_image() {
  [ -f rtl/top/extender_top.sv ] || { echo "rtl/top/extender_top.sv does not exist"; exit 1; }
  $verilate --top-module tb_extender -Mdir $build/image $(rtl_files) $components $top \
    tb/top/tb_strobe_delay.sv > $build/image.log 2>&1 || { tail -40 $build/image.log; exit 1; }
}

selftest() {
  # LOOPBACK OF THE COMPONENTS
  $verilate --top-module tb_loopback -Mdir $build/loopback $components tb/top/tb_spi_slave.sv \
    tb/top/tb_loopback.sv > $build/loopback.log 2>&1 || { tail -40 $build/loopback.log; exit 1; }
  expect_pass $build/loopback_none.log $build/loopback/Vtb_loopback +case=tests/cases/nominal
  for fault in bitflip slip latency wander stamp spi_done spi_status spi_data; do
    expect_fail $build/loopback_$fault.log $build/loopback/Vtb_loopback +fault=$fault
  done
  expect_pass $build/loopback_lane_errors.log $build/loopback/Vtb_loopback +case=tests/cases/lane_errors
  expect_fail $build/loopback_noviolation.log $build/loopback/Vtb_loopback \
    +case=tests/cases/lane_errors +fault=noviolation
  expect_fail $build/loopback_missing.log $build/loopback/Vtb_loopback +case=tests/cases/absent

  # One spoiled frame on each of two lanes, a false K28.5 off the character boundary and a wrong
  # running disparity, must cost those frames only, and a receiver that realigns on any K28.5
  # must fail.
  expect_pass $build/loopback_character.log $build/loopback/Vtb_loopback +fault=character
  expect_fail $build/loopback_realign.log $build/loopback/Vtb_loopback +fault=character \
    +plant_realign

  mkdir -p $build/cases/unparsed
  sed '5s/ 0 / x /' tests/cases/nominal/frames_in.txt > $build/cases/unparsed/frames_in.txt
  expect_fail $build/loopback_unparsed.log $build/loopback/Vtb_loopback +case=$build/cases/unparsed

  # TOP LEVEL AGAINST THE BEHAVIOURAL IMAGE
  $verilate --top-module tb_extender +define+TB_IMAGE_MODEL -Mdir $build/model $components \
    tb/top/tb_spi_slave.sv tb/top/tb_image_model.sv $top > $build/model.log 2>&1 \
    || { tail -40 $build/model.log; exit 1; }
  for scenario in nominal drift stall resets; do
    expect_pass $build/model_$scenario.log $build/model/Vtb_extender +scenario=$scenario
  done
  expect_fail $build/model_late.log $build/model/Vtb_extender +image_fault=late
  expect_fail $build/model_stamp.log $build/model/Vtb_extender +image_fault=stamp
  expect_fail $build/model_payload.log $build/model/Vtb_extender +image_fault=payload
  expect_fail $build/model_invalid.log $build/model/Vtb_extender +image_fault=invalid
  expect_fail $build/model_spacing.log $build/model/Vtb_extender +image_fault=spacing
  expect_fail $build/model_page.log $build/model/Vtb_extender +image_fault=page
  expect_fail $build/model_resume.log $build/model/Vtb_extender +scenario=stall +image_fault=resume
  expect_fail $build/model_r7.log $build/model/Vtb_extender +scenario=resets +resets=processing \
    +image_fault=r7
  expect_fail $build/model_lane_silent.log $build/model/Vtb_extender +scenario=resets \
    +resets=lane_right +image_fault=lane_silent
  expect_fail $build/model_lane_other.log $build/model/Vtb_extender +scenario=resets \
    +resets=lane_left +image_fault=lane_other
  expect_fail $build/model_no_drop.log $build/model/Vtb_extender +scenario=resets \
    +resets=lane_right +image_fault=no_drop
  expect_fail $build/model_shift.log $build/model/Vtb_extender +scenario=resets \
    +resets=lane_right +image_fault=shift
  expect_fail $build/model_unstamped.log $build/model/Vtb_extender +image_fault=unstamped
  expect_fail $build/model_replay.log $build/model/Vtb_extender +scenario=resets +resets=spi \
    +wrong_pass=2 +wrong_event=1

  # FIXED PORT LIST, NO IMAGE BEHIND IT
  $verilate --top-module tb_extender +define+TB_PORT_SHELL -Mdir $build/shell $components \
    tb/top/tb_port_shell.sv $top \
    > $build/shell.log 2>&1 || { tail -40 $build/shell.log; exit 1; }
  expect_fail $build/shell_nominal.log $build/shell/Vtb_extender +timeout_us=30

  # FOUR-STATE CHECK ON THE PORT LIST
  xcheck_sources="tb/top/tb_codec_pkg.sv tb/top/tb_report_pkg.sv tb/top/tb_clock_source.sv
    tb/top/tb_filler_source.sv tb/top/tb_spi_master.sv tb/top/tb_port_shell.sv tb/top/tb_xcheck.sv"
  iverilog -g2012 -Itb/top -o $build/xcheck_shell.vvp $xcheck_sources
  expect_pass $build/xcheck_shell.log vvp -n $build/xcheck_shell.vvp +run_us=5
  iverilog -g2012 -DTB_SHELL_UNKNOWN -Itb/top -o $build/xcheck_unknown.vvp $xcheck_sources
  expect_fail $build/xcheck_unknown.log vvp -n $build/xcheck_unknown.vvp +run_us=5
}

xcheck() {
  iverilog -g2012 -Itb/top -Irtl/common -o $build/xcheck.vvp $(rtl_files) \
    tb/top/tb_codec_pkg.sv tb/top/tb_report_pkg.sv tb/top/tb_clock_source.sv \
    tb/top/tb_filler_source.sv tb/top/tb_spi_master.sv tb/top/tb_xcheck.sv
  expect_pass $build/xcheck.log timeout 1200 vvp -n $build/xcheck.vvp +run_us=${XCHECK_US:-6}
}

# Runs go RELEASE_JOBS at a time. Every job is waited for by its PID at the end, so no
# failure is lost.
pids=()
spawn() {
  while [ "$(jobs -rp | wc -l)" -ge "${RELEASE_JOBS:-4}" ]; do sleep 5; done
  "$@" &
  pids+=($!)
}

# Page margin: the lowest and highest accepted PHASE_OFFSET with the reference lane in each
# of its six alignments to the clocks, set by the lane delay. Offset 4 forced past the
# register must load the wrong event, and 9 forced must make every frame carry the event
# before. Offset 8 keeps 20.8 ns in simulation and is refused because of the device case of
# the control notes. Writes of 4 and 8 must be refused by the register.
margin_checks() {
  local sim=$build/image/Vtb_extender
  for offset in 5 7; do
    for delay in 0 6 9 14 18 22; do
      spawn expect_pass $build/margin_${offset}_$delay.log $sim +scenario=nominal \
        +case=tests/cases/nominal +phase_offset=$offset +lane_delay_ns=$delay
    done
  done
  spawn expect_fail $build/margin_force_4.log $sim +scenario=nominal +case=tests/cases/nominal \
    +phase_offset=5 +offset_force=4
  spawn expect_fail $build/margin_force_9.log $sim +scenario=nominal +case=tests/cases/nominal \
    +phase_offset=7 +lane_delay_ns=22 +offset_force=9
  for offset in 4 8; do
    spawn expect_fail $build/margin_range_$offset.log $sim +scenario=nominal \
      +case=tests/cases/nominal +phase_offset=$offset
  done
}

# One line per run of the margin set, with the page count margin of each side. At an
# accepted offset every margin must exceed two lane ticks for the count synchronizer plus the
# processing tick that the device may lose on coinciding edges (29.17 ns), so a stage that is
# not taken back in the phase load fails here even where the frames still match.
margin_summary() {
  local log margin status=0
  for log in $(ls -v $build/margin_*.log); do
    margin=$(sed -n 's/.*page count before the pick: //p' $log | tail -1)
    printf '%-22s %-20s %s\n' "$(basename $log .log)" "$(grep -E '^[0-9]+ passed' $log | tail -1)" "$margin"
    case $(basename $log) in
      margin_[0-9]_*)
        echo "$margin" | awk '{ exit !($2 > 29.17 && $7 > 29.17) }' \
          || { echo "FAILED: $log page margin below 29.17 ns"; status=1; }
        ;;
    esac
  done
  return $status
}

case "${1:-ci}" in
  selftest)
    selftest
    ;;
  sim)
    build_image
    expect_pass $build/sim_$2_$(basename "$3").log $build/image/Vtb_extender +scenario=$2 +case=$3 "${@:4}"
    ;;
  xcheck)
    xcheck
    ;;
  coverage)
    # The ci runs without the four-state run, each writing its own coverage file.
    out=${COVERAGE_DIR:?COVERAGE_DIR must name the folder for the coverage files}
    mkdir -p "$out"
    $verilate --coverage-line --coverage-toggle scripts/coverage.vlt --top-module tb_extender -Mdir $build/coverage \
      $(rtl_files) $components $top > $build/coverage.log 2>&1 || { tail -40 $build/coverage.log; exit 1; }
    sim=$build/coverage/Vtb_extender
    file=+verilator+coverage+file+$out
    expect_pass $build/cov_nominal.log $sim +scenario=nominal +case=tests/cases/nominal +registers \
      $file/top_nominal.dat
    expect_pass $build/cov_overflow.log $sim +scenario=nominal +case=tests/cases/store_overflow \
      $file/top_store_overflow.dat
    expect_pass $build/cov_errors.log $sim +scenario=nominal +case=tests/cases/lane_errors \
      $file/top_lane_errors.dat
    expect_pass $build/cov_drift.log $sim +scenario=drift +case=tests/cases/nominal +seed=3 \
      $file/top_drift.dat
    expect_pass $build/cov_stall.log $sim +scenario=stall +case=tests/cases/nominal +events=12 \
      $file/top_stall.dat
    expect_pass $build/cov_resets.log $sim +scenario=resets +case=tests/cases/nominal +events=8 \
      $file/top_resets.dat
    for name in set1_threshold set1_four_writes set1_window_edge set1_max_occupancy; do
      expect_pass $build/cov_$name.log $sim +scenario=nominal +case=tests/cases/$name \
        $file/top_$name.dat
    done
    expect_pass $build/cov_set1_change.log $sim +scenario=nominal +case=tests/cases/set1_change \
      +set_edge=late $file/top_set1_change.dat
    ;;
  netlist)
    json=${2:?usage: $0 netlist NETLIST_JSON [CASE...]}
    shift 2
    cases=${*:-tests/cases/rank_limits tests/cases/set1_four_writes}
    command -v yosys >/dev/null || { echo "missing tool: yosys"; exit 1; }
    [ -f "$json" ] || { echo "missing netlist: $json"; exit 1; }
    cells=$(yosys-config --datdir)/ecp5
    [ -f "$cells/cells_sim.v" ] || { echo "missing cell models: $cells/cells_sim.v"; exit 1; }
    mkdir -p $build/netlist
    # The MISO tristate buffer is the one internal cell left, and Verilator has no model of it.
    yosys -q -l $build/netlist/convert.log -p "read_json $json; techmap -map +/simcells.v t:\$_TBUF_;
      write_verilog -noattr $build/netlist/extender_top.v" > /dev/null

    # cells_sim.v declares DP16KD as an empty black box. The project models are read first,
    # because Verilator keeps the first of two declarations. The C++ is compiled at -O0, which
    # takes 3 minutes instead of 50 at -Os, and the run is about four times slower.
    models="$(find sim/ecp5/netlist sim/ecp5 -maxdepth 1 -name '*.sv')"
    verilator --binary --timing -j 4 -MAKEFLAGS OPT_FAST=-O0 -Wno-fatal -Wno-lint -Wno-style \
      -Wno-MODDUP --timescale 1ns/1ps -Itb/top -I$cells +define+TB_NETLIST --top-module tb_extender \
      -Mdir $build/netlist/obj $models $cells/cells_sim.v $build/netlist/extender_top.v \
      $components $top > $build/netlist/build.log 2>&1 || { tail -40 $build/netlist/build.log; exit 1; }
    status=0
    for case_dir in $cases; do
      expect_pass $build/netlist/$(basename $case_dir).log timeout ${NETLIST_TIMEOUT:-7200} \
        $build/netlist/obj/Vtb_extender +scenario=nominal +case=$case_dir || status=1
    done
    exit $status
    ;;
  ci)
    if [ ! -f rtl/top/extender_top.sv ]; then
      echo "no image top level yet: testbench self-test only"
      selftest
      exit 0
    fi
    build_image
    sim=$build/image/Vtb_extender
    # Beside the runs below, on three more cores
    table_checks ci &
    table_pid=$!
    register_checks ci &
    register_pid=$!
    limit_checks &
    limit_pid=$!
    trap 'kill $table_pid $register_pid $limit_pid 2>/dev/null || true' EXIT
    expect_pass $build/ci_nominal.log $sim +scenario=nominal +case=tests/cases/nominal
    expect_pass $build/ci_errors.log $sim +scenario=nominal +case=tests/cases/lane_errors
    expect_pass $build/ci_drift.log $sim +scenario=drift +case=tests/cases/nominal +seed=3
    expect_pass $build/ci_stall.log $sim +scenario=stall +case=tests/cases/nominal +events=12
    xcheck
    expect_pass $build/ci_resets.log $sim +scenario=resets +case=tests/cases/nominal +events=8

    # Bit edge inside a run of good taps (lane 14 at 2 ns)
    expect_pass $build/ci_delay_2.log $sim +scenario=nominal +case=tests/cases/nominal +lane_delay_ns=2

    # Loss of one input lane: lane 0 disabled before traffic at the latency of the nominal run,
    # lanes 0 and 12 stopped in traffic and restored, and the output of a right lane reset
    # checked against the full input, which must fail.
    latency=$(nominal_latency $build/ci_nominal.log)
    expect_pass $build/ci_loss_disabled.log $sim +scenario=lane_loss +case=tests/cases/lane_loss \
      +loss=disabled +lost_lanes=0 +latency_ns=$latency
    expect_pass $build/ci_loss_stopped.log $sim +scenario=lane_loss +case=tests/cases/lane_loss \
      +loss=stopped +lost_lanes=0,12
    expect_fail $build/ci_loss_full.log $sim +scenario=resets +resets=lane_right \
      +case=tests/cases/nominal +events=8 +expect_fault=full_while_off

    wait $table_pid
    wait $register_pid
    wait $limit_pid
    ;;
  release)
    selftest
    build_image
    sim=$build/image/Vtb_extender

    status=0

    # Longest first
    spawn table_checks release
    spawn register_checks release
    xcheck_long() { XCHECK_US=40 xcheck; }
    spawn xcheck_long
    spawn window_set_checks release
    spawn expect_pass $build/rel_orbits.log $sim +scenario=nominal +case=tests/cases/nominal \
      +mix=tests/cases/max_occupancy +orbits=2 +timeout_us=2000
    spawn expect_fail $build/rel_orbits_wrong.log $sim +scenario=nominal +case=tests/cases/nominal \
      +mix=tests/cases/max_occupancy +orbits=2 +timeout_us=2000 +wrong_pass=11 +wrong_event=25

    for case_dir in tests/cases/*/; do
      [ -f $case_dir/case.json ] || continue
      spawn expect_pass $build/rel_$(basename $case_dir).log $sim +scenario=nominal +case=$case_dir \
        +timeout_us=5000
      [ "$(basename $case_dir)" != nominal ] || nominal_pid=${pids[-1]}
    done
    for seed in 1 2 3 4; do
      spawn expect_pass $build/rel_drift_$seed.log $sim +scenario=drift +case=tests/cases/nominal \
        +seed=$seed
    done
    for outage in 1000 2337 3000 4711 10000; do
      spawn expect_pass $build/rel_stall_$outage.log $sim +scenario=stall +case=tests/cases/nominal \
        +outage_ns=$outage +bx_ppm=50 +xo_ppm=-50
    done
    for kind in board processing lane_left lane_right spi; do
      spawn expect_pass $build/rel_reset_$kind.log $sim +scenario=resets +resets=$kind \
        +case=tests/cases/nominal
    done
    spawn expect_fail $build/rel_reset_replay.log $sim +scenario=resets +resets=lane_left \
      +case=tests/cases/nominal +wrong_pass=2 +wrong_event=13

    # Lane resets moved through the frame, so the release meets the other side's mark at
    # other phases. A side that sends the splice of its load after the reset loses the first
    # valid frame at 0 and 200 ns.
    for delay in 100 200 300 400; do
      for kind in lane_left lane_right; do
        spawn expect_pass $build/rel_reset_${kind}_$delay.log $sim +scenario=resets +resets=$kind \
          +case=tests/cases/nominal +reset_delay_ns=$delay
      done
    done

    # A left lane reset in traffic, and the same with every strobe crossing input one lane tick
    # late, which must show as stamps of lanes 4 to 7 below the pin latency and as lanes 0 to 3
    # leaving late after the reset
    strobe_late() {
      expect_fail "$@" || return 1
      grep -q "ERROR latency stamp lane [4-7]" "$1" && grep -q "ERROR latency lane [0-3] .* before the lanes" "$1" \
        || { echo "FAILED: $1 does not show the late strobe crossing"; return 1; }
    }
    spawn expect_pass $build/rel_strobe_nominal.log $sim +scenario=resets +resets=lane_left \
      +case=tests/cases/nominal +events=8
    spawn strobe_late $build/rel_strobe_late.log $sim +scenario=resets +resets=lane_left \
      +case=tests/cases/nominal +events=8 +strobe_late +quiet_after=200

    # Lane delays with a bit edge inside a run of good taps
    for delay in 0.2 2.0 2.6 3.8 5.6; do
      spawn expect_pass $build/rel_delay_$delay.log $sim +scenario=nominal +case=tests/cases/nominal \
        +lane_delay_ns=$delay
    done
    margin_checks

    # Loss of one input lane, each lane alone, disabled before traffic and stopped in traffic,
    # at the latency of the nominal run
    wait "$nominal_pid" || status=1
    latency=$(nominal_latency $build/rel_nominal.log)
    for lane in 0 12 23; do
      spawn expect_pass $build/rel_loss_disabled_$lane.log $sim +scenario=lane_loss \
        +case=tests/cases/lane_loss +loss=disabled +lost_lanes=$lane +latency_ns=$latency
      spawn expect_pass $build/rel_loss_stopped_$lane.log $sim +scenario=lane_loss \
        +case=tests/cases/lane_loss +loss=stopped +lost_lanes=$lane
    done
    # The full input required while lane 12 is stopped, and a latency 10 ns off, must fail.
    spawn expect_fail $build/rel_loss_full.log $sim +scenario=lane_loss +case=tests/cases/lane_loss \
      +loss=stopped +lost_lanes=12 +expect_fault=full_while_off
    spawn expect_fail $build/rel_loss_latency.log $sim +scenario=lane_loss \
      +case=tests/cases/lane_loss +loss=disabled +lost_lanes=0 \
      +latency_ns=$(awk "BEGIN { print $latency + 10 }")

    for pid in "${pids[@]}"; do [ "$pid" = "$nominal_pid" ] || wait "$pid" || status=1; done
    margin_summary || status=1
    [ $status -eq 0 ] || { echo "release: a run failed, see the FAILED lines above"; exit 1; }
    echo "release: every run passed"
    ;;
  margin)
    build_image
    status=0
    margin_checks
    for pid in "${pids[@]}"; do wait "$pid" || status=1; done
    margin_summary || status=1
    [ $status -eq 0 ] || { echo "margin: a run failed, see the FAILED lines above"; exit 1; }
    echo "margin: every run as expected"
    ;;
  *)
    echo "usage: $0 selftest | ci | release | margin | coverage | netlist NETLIST_JSON [CASE...] | sim SCENARIO CASE [PLUSARGS] | xcheck"
    exit 1
    ;;
esac
