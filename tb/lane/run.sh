#!/usr/bin/env bash
# Lane unit checks: lint, testbenches, checks on bad inputs, the transmit side proofs, unit synthesis and timing.
# Usage: tb/lane/run.sh [lint|sim|bad|flags|proof|timing|all|equiv [REVISION]|coverage|eye]
set -u
cd "$(dirname "$0")/../.."
out=${LANE_BUILD:-build/lane}
mkdir -p "$out"
failures=0

common="rtl/common/tmr_vote.sv rtl/common/tmr_cell.sv rtl/common/tmr_reg.sv rtl/common/ram_lut.sv
  rtl/common/ram_dual_clock.sv rtl/control/sync_chain.sv rtl/control/sync_tmr.sv"
lane="rtl/lane/lane_pkg.sv rtl/lane/crc8.sv rtl/lane/enc_8b10b.sv rtl/lane/dec_8b10b_table.sv rtl/lane/dec_8b10b_resolve.sv rtl/lane/dec_8b10b.sv
  rtl/lane/rx_gearbox.sv rtl/lane/rx_align.sv rtl/lane/rx_framer.sv rtl/lane/rx_lane_core.sv
  rtl/lane/rx_lane.sv rtl/lane/tx_lane.sv rtl/lane/tx_frame_copy.sv rtl/lane/tx_side_core.sv rtl/lane/tx_side.sv
  rtl/lane/lane_timer.sv rtl/lane/strobe_relay.sv rtl/lane/strobe_sync.sv rtl/lane/side_reference.sv"
models="sim/ecp5/delayf.sv sim/ecp5/iddrx2f.sv sim/ecp5/oddrx2f.sv"
lane=$(echo $lane)
common=$(echo $common)

# A run passes only with exit status 0 and its PASS line.
expect_pass() {
  local name=$1; shift
  if "$@" > "$out/$name.log" 2>&1 && grep -q "^PASS" "$out/$name.log" && ! grep -q "^ERROR" "$out/$name.log"; then
    echo "pass  $name: $(grep '^PASS' "$out/$name.log")"
  else
    echo "FAIL  $name (see $out/$name.log)"
    failures=$((failures + 1))
  fi
}

# A check on a bad input passes only when it reports FAIL, or an assertion in
# the RTL reports ERROR (Icarus) or %Error with Assertion failed (Verilator).
expect_fail() {
  local name=$1; shift
  "$@" > "$out/$name.log" 2>&1
  if grep -Eq "^ERROR|%Error: .*Assertion failed" "$out/$name.log"; then
    echo "pass  $name: caught, $(grep -Em1 '^ERROR|%Error: .*Assertion failed' "$out/$name.log")"
  elif grep -q "^FAIL" "$out/$name.log" && ! grep -q "^PASS" "$out/$name.log"; then
    echo "pass  $name: caught, $(grep -m1 '^FAIL' "$out/$name.log")"
  else
    echo "FAIL  $name: bad input not caught (see $out/$name.log)"
    failures=$((failures + 1))
  fi
}

lint() {
  for top in rx_lane_core tx_side_core lane_timer strobe_sync side_reference; do
    expect_pass "lint_$top" sh -c "verilator --lint-only -Wall -Wno-UNUSEDPARAM $common $lane --top-module $top && echo PASS: lint $top"
  done
  for top in rx_lane tx_side; do
    expect_pass "lint_$top" sh -c "verilator --lint-only -Wall -Wno-UNUSEDPARAM --timing --timescale 1ns/1ps $models $common $lane --top-module $top && echo PASS: lint $top"
  done
}

build() {
  python3 tb/lane/lane_vectors.py "$out/vectors" || return 1
  python3 tb/lane/lane_vectors.py "$out/vectors_bad_dec" --corrupt dec || return 1
  python3 tb/lane/lane_vectors.py "$out/vectors_bad_frames" --corrupt frames || return 1
  iverilog -g2012 -o "$out/tb_codec.vvp" rtl/lane/lane_pkg.sv rtl/lane/crc8.sv rtl/lane/enc_8b10b.sv \
    rtl/lane/dec_8b10b_table.sv rtl/lane/dec_8b10b_resolve.sv rtl/lane/dec_8b10b.sv tb/lane/tb_codec.sv \
    2> "$out/iverilog.log" &&
  iverilog -g2012 -o "$out/tb_rx_lane.vvp" $common $lane $models tb/lane/tb_rx_lane.sv 2>> "$out/iverilog.log" &&
  iverilog -g2012 -P tb_rx_lane.TAP_STEP=8 -o "$out/tb_rx_lane_step8.vvp" $common $lane $models tb/lane/tb_rx_lane.sv 2>> "$out/iverilog.log" &&
  iverilog -g2012 -o "$out/tb_tx_side.vvp" $common $lane $models tb/lane/tb_tx_side.sv 2>> "$out/iverilog.log" &&
  iverilog -g2012 -s tb_tx_flip -o "$out/tb_tx_flip.vvp" rtl/common/extender_pkg.sv $common $lane \
    rtl/core/frame_builder.sv tb/lane/tb_tx_flip.sv 2>> "$out/iverilog.log" &&
  iverilog -g2012 -s tb_tx_frame_flip -o "$out/tb_tx_frame_flip.vvp" rtl/common/extender_pkg.sv $common $lane \
    rtl/core/frame_builder.sv tb/lane/tb_tx_frame_flip.sv 2>> "$out/iverilog.log" &&
  iverilog -g2012 -s tb_tx_peer -o "$out/tb_tx_peer.vvp" $common $lane tb/lane/tb_tx_peer.sv 2>> "$out/iverilog.log" &&
  iverilog -g2012 -o "$out/tb_ram_crossing.vvp" rtl/common/ram_dual_clock.sv tb/lane/tb_ram_crossing.sv 2>> "$out/iverilog.log"
}

sim() {
  build || { echo "FAIL  build"; failures=$((failures + 1)); return; }
  expect_pass codec vvp -N "$out/tb_codec.vvp" +vectors="$out/vectors"
  expect_pass rx_phase0 vvp -N "$out/tb_rx_lane.vvp" +vectors="$out/vectors" +phase_ps=0
  expect_pass rx_phase700_drift3 vvp -N "$out/tb_rx_lane.vvp" +vectors="$out/vectors" +phase_ps=700 +drift_ppm=3
  expect_pass rx_phase1400_drift-3 vvp -N "$out/tb_rx_lane.vvp" +vectors="$out/vectors" +phase_ps=1400 +drift_ppm=-3
  expect_pass rx_reset vvp -N "$out/tb_rx_lane_step8.vvp" +vectors="$out/vectors" +phase_ps=350 +reset_frame=60
  # Without jitter and with the IDDRX2F window narrowed to 120 ps, a bit edge falls between
  # two sweep taps at this phase and no tap decodes badly. The database window of 382 ps is
  # wider than the 200 ps step, so it always leaves a bad tap at the edge.
  expect_pass rx_step8_phase533_jitter0 vvp -N "$out/tb_rx_lane_step8.vvp" +vectors="$out/vectors" +phase_ps=533 +jitter_ps=0 \
    +iddrx2f_setup_ps=120 +iddrx2f_hold_ps=0
  expect_pass tx_phase1300 vvp -N "$out/tb_tx_side.vvp" +right_phase_ps=1300
  expect_pass tx_phase2083 vvp -N "$out/tb_tx_side.vvp" +right_phase_ps=2083
  expect_pass tx_phase3900 vvp -N "$out/tb_tx_side.vvp" +right_phase_ps=3900
  expect_pass tx_flip vvp -N "$out/tb_tx_flip.vvp"
  expect_pass tx_frame_flip vvp -N "$out/tb_tx_frame_flip.vvp"
  expect_pass tx_peer vvp -N "$out/tb_tx_peer.vvp"
  expect_pass ram_crossing vvp -N "$out/tb_ram_crossing.vvp" +gap=3
}

bad() {
  build || { echo "FAIL  build"; failures=$((failures + 1)); return; }
  expect_fail bad_decoder_vector vvp -N "$out/tb_codec.vvp" +vectors="$out/vectors_bad_dec"
  expect_fail bad_missing_vectors vvp -N "$out/tb_codec.vvp" +vectors="$out/missing"
  expect_fail bad_rx_expectation vvp -N "$out/tb_rx_lane.vvp" +vectors="$out/vectors_bad_frames"
  expect_fail bad_tx_page_crc vvp -N "$out/tb_tx_side.vvp" +bad_crc
  expect_fail bad_tx_flip_all_copies vvp -N "$out/tb_tx_flip.vvp" +all_copies
  expect_fail bad_tx_flip_disparity vvp -N "$out/tb_tx_flip.vvp" +plant_disparity
  # The same frame state bit flipped in two copies: count, loaded, started, misses, phase
  local bit
  for bit in 3 2 9 1 14; do
    expect_fail bad_tx_frame_flip_double$bit vvp -N "$out/tb_tx_frame_flip.vvp" +double=$bit
  done
  expect_fail bad_tx_frame_flip_voter vvp -N "$out/tb_tx_frame_flip.vvp" +plant_voter
  expect_fail bad_tx_peer_unlinked vvp -N "$out/tb_tx_peer.vvp" +break=peer
  expect_fail bad_tx_peer_late vvp -N "$out/tb_tx_peer.vvp" +break=hold
  expect_fail bad_tx_peer_cleared vvp -N "$out/tb_tx_peer.vvp" +break=clear
  expect_fail bad_tx_peer_line vvp -N "$out/tb_tx_peer.vvp" +break=line
  expect_fail bad_ram_crossing vvp -N "$out/tb_ram_crossing.vvp" +gap=2
}

# One upset of each frame period flag (seen, heard, window, window_end) in copy a of
# each transmit side per run, at each of the 14 points of a reload cycle, judged
# by the datapath rule. Verilator runs the 112 runs in seconds, Icarus in minutes.
flags() {
  local dir=$out/flags
  mkdir -p "$dir"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --top-module tb_tx_frame_flip \
    -Mdir "$dir/bench" rtl/common/extender_pkg.sv $common $lane rtl/core/frame_builder.sv tb/lane/tb_tx_frame_flip.sv \
    > "$dir/build.log" 2>&1 || { echo "FAIL  flags build (see $dir/build.log)"; failures=$((failures + 1)); return; }

  local flag side slot log runs=0 good=0
  for flag in 0 1 2 3; do
    for side in 0 1; do
      for slot in $(seq 0 13); do
        log=$dir/flag${flag}_side${side}_slot$slot.log
        runs=$((runs + 1))
        if "$dir/bench/Vtb_tx_frame_flip" +flags +flag=$flag +side=$side +slot=$slot > "$log" 2>&1 \
            && grep -q "^PASS" "$log" && ! grep -q "^FAIL" "$log"; then
          good=$((good + 1))
        else
          echo "      $(grep -m1 -E '^(FAIL|PASS)' "$log" || echo "no verdict in $log")"
        fi
      done
    done
  done
  if [ "$good" -eq 112 ] && [ "$runs" -eq 112 ]; then
    echo "pass  flags: $good of $runs flag upsets within the datapath rule"
  else
    echo "FAIL  flags: $good of $runs flag upsets within the datapath rule (logs in $dir)"
    failures=$((failures + 1))
  fi
}

# The transmit side against its kept reference by k-induction, at the image's frame
# offset and at one that loads count 59, then a copy whose frame state loads one
# count late from the strobe, which must fail. The side reference follows on both
# sides, with a left copy that resets to no lane and a right copy that decodes the
# lane number without its first lane, which must fail. Anything but PASS, and FAIL
# for a copy, fails the step, so a time-out or a missing tool does too.
proof() {
  local dir=build/lane/formal task result
  mkdir -p "$dir"
  command -v sby > /dev/null || { echo "FAIL  proof: sby missing"; failures=$((failures + 1)); return; }
  sed "s/^\(      if (strobe) next\[8:0\] = {6'(LOAD_COUNT\)), 1'b1, 2'd0};/\1 + 1), 1'b1, 2'd0};/" \
    rtl/lane/tx_frame_copy.sv > "$dir/tx_frame_copy.sv"
  if [ "$(diff rtl/lane/tx_frame_copy.sv "$dir/tx_frame_copy.sv" | grep -c '^>')" != 1 ]; then
    echo "FAIL  proof: strobe load line not found for the planted copy"; failures=$((failures + 1)); return
  fi
  for task in image last_count planted; do
    (cd tb/lane && timeout 900 sby -f -d "../../$dir/$task" tx_side_equiv.sby $task) > "$dir/$task.log" 2>&1
    result=$(cut -d' ' -f1 "$dir/$task/status" 2> /dev/null)
    case $task:$result in
      image:PASS|last_count:PASS)
        if grep -q 'successful proof by k-induction' "$dir/$task.log"; then
          echo "pass  proof_$task: k-induction"
        else
          echo "FAIL  proof_$task: no induction result"; failures=$((failures + 1))
        fi ;;
      planted:FAIL) echo "pass  proof_planted: caught, $(grep -m1 'Assert failed' "$dir/$task.log" | sed 's/.*: ##  *//')" ;;
      *) echo "FAIL  proof_$task: ended ${result:-without a status} (see $dir/$task.log)"; failures=$((failures + 1)) ;;
    esac
  done

  mkdir -p "$dir/reset" "$dir/decode"
  sed "s/^\(      lane_hot   <= \)RESET_HOT;/\1'0;/" rtl/lane/side_reference.sv > "$dir/reset/side_reference.sv"
  sed "s/^\(    assign lane_decoded\[k\] = lane_sync\[4:0\] == 5'(\)FIRST_LANE + k);/\1k);/" \
    rtl/lane/side_reference.sv > "$dir/decode/side_reference.sv"
  local plant
  for plant in reset decode; do
    if [ "$(diff rtl/lane/side_reference.sv "$dir/$plant/side_reference.sv" | grep -c '^>')" != 1 ]; then
      echo "FAIL  proof: $plant line not found for the planted side reference"; failures=$((failures + 1)); return
    fi
  done
  for task in left right plant_reset plant_decode; do
    (cd tb/lane && timeout 900 sby -f -d "../../$dir/side_$task" side_reference_equiv.sby $task) > "$dir/side_$task.log" 2>&1
    result=$(cut -d' ' -f1 "$dir/side_$task/status" 2> /dev/null)
    case $task:$result in
      left:PASS|right:PASS)
        if grep -q 'successful proof by k-induction' "$dir/side_$task.log"; then
          echo "pass  proof_side_$task: k-induction"
        else
          echo "FAIL  proof_side_$task: no induction result"; failures=$((failures + 1))
        fi ;;
      plant_*:FAIL) echo "pass  proof_side_$task: caught, $(grep -m1 'Assert failed' "$dir/side_$task.log" | sed 's/.*: ##  *//')" ;;
      *) echo "FAIL  proof_side_$task: ended ${result:-without a status} (see $dir/side_$task.log)"; failures=$((failures + 1)) ;;
    esac
  done
}

# Out-of-context synthesis and placement of the fabric part of each unit at 160 MHz.
# The I/O primitives need pads, so they stay outside the timed module.
timing() {
  mkdir -p "$out/synth"
  for top in rx_lane_core tx_side_core; do
    yosys -q -l "$out/synth/$top.log" -p "read_slang --keep-hierarchy $common $lane --top $top; synth_ecp5 -nowidelut -top $top -json $out/synth/$top.json; stat" > /dev/null 2>&1 || {
      echo "FAIL  synth $top"; failures=$((failures + 1)); continue; }
    if nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --freq 160 --seed 1 \
        --json "$out/synth/$top.json" --report "$out/synth/$top.timing.json" > "$out/synth/$top.pnr.log" 2>&1; then
      echo "pass  pnr $top: $(grep -E 'Max frequency for clock' "$out/synth/$top.pnr.log" | tail -2 | tr -s ' ' | tr '\n' ' ')"
    else
      echo "FAIL  pnr $top (see $out/synth/$top.pnr.log)"
      failures=$((failures + 1))
    fi
  done
}

# Tick-by-tick comparison of rx_lane_core and tx_side_core with the same units at
# another revision (HEAD by default). It shows that a change inside the lanes keeps
# their port behaviour, and it needs the git history, so it is not part of all.
# The transmit side is compared with d9e6dff, the last revision that read the
# output pages as flip-flops, because its bench drives both page interfaces.
reference() {
  local rev=$1 dir=$2
  rm -rf "$dir" && mkdir -p "$dir"
  for file in $common $lane; do
    git show "$rev:$file" > "$dir/$(basename "$file")" 2> /dev/null || rm -f "$dir/$(basename "$file")"
  done
  names=$(cat "$dir"/*.sv | sed -nE 's/^\s*(module|package)\s+(\w+).*/\2/p' | sort -u | paste -sd'|')
  sed -i -E "s/\b($names)\b/\1_ref/g" "$dir"/*.sv
}

equiv() {
  local rev=${1:-HEAD} ref=$out/equiv/ref
  if ! git rev-parse -q --verify "$rev^{commit}" > /dev/null; then
    echo "FAIL  equiv: no revision $rev"; failures=$((failures + 1)); return
  fi
  reference "$rev" "$ref"
  python3 tb/lane/lane_vectors.py "$out/vectors" --equiv-frames 4000 || { echo "FAIL  equiv stream"; failures=$((failures + 1)); return; }
  local bits=$(cat "$out/vectors/equiv_bits.count")
  local verilate="verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps"
  for step in 4 8; do
    $verilate -GTAP_STEP=$step --top-module tb_rx_equiv -Mdir "$out/equiv/rx$step" $models $common $lane \
      "$ref"/*.sv tb/lane/tb_rx_equiv.sv > "$out/equiv/rx$step.log" 2>&1 || { echo "FAIL  equiv build rx$step"; failures=$((failures + 1)); return; }
  done
  for first in 0 4; do
    $verilate -GFIRST_LANE=$first --top-module tb_tx_equiv -Mdir "$out/equiv/tx$first" $models $common $lane \
      "$ref"/*.sv tb/lane/tb_tx_equiv.sv > "$out/equiv/tx$first.log" 2>&1 || { echo "FAIL  equiv build tx$first"; failures=$((failures + 1)); return; }
  done
  expect_pass equiv_rx_step4 "$out/equiv/rx4/Vtb_rx_equiv" +vectors="$out/vectors" +bits=$bits +seed=1
  expect_pass equiv_rx_step8 "$out/equiv/rx8/Vtb_rx_equiv" +vectors="$out/vectors" +bits=$bits +seed=2
  expect_pass equiv_rx_resets "$out/equiv/rx4/Vtb_rx_equiv" +vectors="$out/vectors" +bits=$bits +seed=3 +reset_ns=200000
  expect_pass equiv_tx_left "$out/equiv/tx0/Vtb_tx_equiv" +seed=4
  expect_pass equiv_tx_right "$out/equiv/tx4/Vtb_tx_equiv" +seed=5
  expect_fail bad_equiv_rx "$out/equiv/rx4/Vtb_rx_equiv" +vectors="$out/vectors" +bits=$bits +seed=1 +plant=500000
  expect_fail bad_equiv_tx "$out/equiv/tx0/Vtb_tx_equiv" +ticks=20000 +plant=5000
}

# The sim benches again in Verilator, with the flags of scripts/coverage.sh, each run
# writing its own coverage file.
coverage() {
  : "${COVERAGE_DIR:?COVERAGE_DIR must name the folder for the coverage files}"
  local cov=$out/coverage vectors=$out/coverage/vectors
  local verilate="verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps ${VERILATOR_FLAGS:-}"
  mkdir -p "$cov"
  python3 tb/lane/lane_vectors.py "$vectors" > "$cov/vectors.log" 2>&1 || {
    echo "FAIL  coverage vectors (see $cov/vectors.log)"; failures=$((failures + 1)); return; }

  local bench
  for bench in codec rx_lane rx_lane_step8 tx_side tx_flip tx_frame_flip ram_crossing; do
    case $bench in
      codec)         set -- --top-module tb_codec rtl/lane/lane_pkg.sv rtl/lane/crc8.sv rtl/lane/enc_8b10b.sv \
                       rtl/lane/dec_8b10b_table.sv rtl/lane/dec_8b10b_resolve.sv rtl/lane/dec_8b10b.sv tb/lane/tb_codec.sv ;;
      rx_lane)       set -- --top-module tb_rx_lane $common $lane $models tb/lane/tb_rx_lane.sv ;;
      rx_lane_step8) set -- --top-module tb_rx_lane -GTAP_STEP=8 $common $lane $models tb/lane/tb_rx_lane.sv ;;
      tx_side)       set -- --top-module tb_tx_side $common $lane $models tb/lane/tb_tx_side.sv ;;
      tx_flip)       set -- --top-module tb_tx_flip rtl/common/extender_pkg.sv $common $lane \
                       rtl/core/frame_builder.sv tb/lane/tb_tx_flip.sv ;;
      tx_frame_flip) set -- --top-module tb_tx_frame_flip rtl/common/extender_pkg.sv $common $lane \
                       rtl/core/frame_builder.sv tb/lane/tb_tx_frame_flip.sv ;;
      ram_crossing)  set -- --top-module tb_ram_crossing rtl/common/ram_dual_clock.sv tb/lane/tb_ram_crossing.sv ;;
    esac
    $verilate -Mdir "$cov/$bench" -o bench "$@" > "$cov/$bench.build.log" 2>&1 || {
      echo "FAIL  coverage build $bench (see $cov/$bench.build.log)"; failures=$((failures + 1)); }
  done

  local file=+verilator+coverage+file+$COVERAGE_DIR
  expect_pass cov_codec "$cov/codec/bench" +vectors="$vectors" $file/lane_codec.dat
  expect_pass cov_rx_phase0 "$cov/rx_lane/bench" +vectors="$vectors" +phase_ps=0 $file/lane_rx_phase0.dat
  expect_pass cov_rx_phase1400_drift-3 "$cov/rx_lane/bench" +vectors="$vectors" +phase_ps=1400 +drift_ppm=-3 \
    $file/lane_rx_phase1400.dat
  expect_pass cov_rx_reset "$cov/rx_lane_step8/bench" +vectors="$vectors" +phase_ps=350 +reset_frame=60 \
    $file/lane_rx_reset.dat
  expect_pass cov_tx_phase1300 "$cov/tx_side/bench" +right_phase_ps=1300 $file/lane_tx_side_phase1300.dat
  expect_pass cov_tx_phase2083 "$cov/tx_side/bench" +right_phase_ps=2083 $file/lane_tx_side_phase2083.dat
  expect_pass cov_tx_phase3900 "$cov/tx_side/bench" +right_phase_ps=3900 $file/lane_tx_side_phase3900.dat
  expect_pass cov_tx_flip "$cov/tx_flip/bench" $file/lane_tx_flip.dat
  expect_pass cov_tx_frame_flip "$cov/tx_frame_flip/bench" $file/lane_tx_frame_flip.dat
  expect_pass cov_ram_crossing "$cov/ram_crossing/bench" +gap=3 $file/lane_ram_crossing.dat

  # Planted faults in the Verilator builds, with their coverage kept out of the figure
  expect_fail cov_bad_tx_page_crc "$cov/tx_side/bench" +bad_crc +verilator+coverage+file+$cov/bad_tx_page_crc.dat
  expect_fail cov_bad_ram_crossing "$cov/ram_crossing/bench" +gap=2 +verilator+coverage+file+$cov/bad_ram_crossing.dat
  expect_fail cov_bad_tx_frame_flip_double "$cov/tx_frame_flip/bench" +double=3 \
    +verilator+coverage+file+$cov/bad_tx_frame_flip_double.dat
}

# Sampling margins of every receive lane in the top-level testbench, with eye_margin
# bound into rx_lane, at the lane delays of the release list. Without jitter the
# simulated window is 2083 - 382 = 1701 ps, and the centre of the kept run may be
# off by half a step (50 ps) and by half of what the end of the 3100 ps sweep cuts
# from the run (at most 171 ps), so every lane must keep 850 - 221 = 629 ps on each
# side. The check asks for EYE_MIN_PS, 600 ps by default.
eye_check() {
  awk -v least="${EYE_MIN_PS:-600}" '
    /^EYE / {
      lanes++
      edges = $3; setup = $8; hold = $12
      if (edges == 0 || setup < least || hold < least) {
        print "FAIL: " $2 " " edges " edges, setup " setup " ps, hold " hold " ps"; bad++
      }
      if (lanes == 1 || setup < least_setup) least_setup = setup
      if (lanes == 1 || hold < least_hold) least_hold = hold
      worst = (setup > hold ? setup - hold : hold - setup); if (worst > most_skew) most_skew = worst
    }
    END {
      if (lanes != 24) { print "FAIL: " lanes + 0 " lanes reported, expected 24"; exit 1 }
      if (bad) exit 1
      print "PASS: 24 lanes, least setup slack " least_setup " ps, least hold slack " least_hold \
            " ps, largest difference " most_skew " ps"
    }' "$1"
}

eye() {
  local dir=$out/eye
  local top_files="$(find rtl -name '*_pkg.sv' | sort) $(find rtl -name '*.sv' ! -name '*_pkg.sv' | sort)
    $(find sim/ecp5 -maxdepth 1 -name '*.sv' | sort) tb/top/tb_codec_pkg.sv tb/top/tb_report_pkg.sv
    tb/top/tb_case_pkg.sv tb/top/tb_clock_source.sv tb/top/tb_stub_source.sv tb/top/tb_lane_receiver.sv
    tb/top/tb_latency_monitor.sv tb/top/tb_spi_master.sv tb/top/tb_page_checker.sv tb/top/tb_extender.sv"
  mkdir -p "$dir"
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -Itb/top \
    --top-module tb_extender -Mdir "$dir/image" $top_files tb/lane/eye_margin.sv > "$dir/build.log" 2>&1 || {
    echo "FAIL  eye build (see $dir/build.log)"; failures=$((failures + 1)); return; }

  local delay
  for delay in 0 0.2 2.0 2.6 3.8 5.6; do
    "$dir/image/Vtb_extender" +scenario=nominal +case=tests/cases/nominal +lane_delay_ns=$delay \
      > "$dir/delay_$delay.log" 2>&1
    if ! grep -Eq '^[0-9]+ passed, 0 failed$' "$dir/delay_$delay.log"; then
      echo "FAIL  eye_delay_$delay: testbench failed (see $dir/delay_$delay.log)"; failures=$((failures + 1))
      continue
    fi
    expect_pass "eye_delay_$delay" eye_check "$dir/delay_$delay.log"
  done

  # A lane sampled off centre must be refused.
  sed -E '0,/^EYE /s/setup slack [0-9-]+ ps, hold slack [0-9-]+ ps/setup slack 1100 ps, hold slack 590 ps/' \
    "$dir/delay_0.log" > "$dir/off_centre.log"
  expect_fail eye_bad_off_centre eye_check "$dir/off_centre.log"
}

case "${1:-all}" in
  lint) lint ;;
  sim) sim ;;
  bad) bad ;;
  timing) timing ;;
  all) lint; sim; bad; flags; proof; timing ;;
  flags) flags ;;
  proof) proof ;;
  equiv) equiv "${2:-}" ;;
  coverage) coverage ;;
  eye) eye ;;
  *) echo "usage: $0 [lint|sim|bad|flags|proof|timing|all|equiv [REVISION]|coverage|eye]"; exit 2 ;;
esac

if [ "$failures" -ne 0 ]; then
  echo "$failures check(s) failed"
  exit 1
fi
echo "all lane checks passed"
