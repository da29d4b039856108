#!/bin/sh
set -u
cd "$(dirname "$0")/../../.." || exit 1
root=$(pwd)
target=${1:-all}
sim=${SIM:-icarus}
out=$root/${BUILD_DIR:-build/back}/$sim
mkdir -p "$out"

common="rtl/common/extender_pkg.sv rtl/common/secded_pkg.sv rtl/common/tmr_vote.sv
  rtl/common/tmr_cell.sv rtl/common/tmr_reg.sv rtl/common/secded_dec.sv
  rtl/common/secded_enc.sv rtl/common/ram_sdp.sv rtl/common/ram_tdp.sv
  rtl/common/ram_lut.sv $(ls rtl/core/back_*.sv)"

passed=0
failed=0

# Icarus 13 passes an expression to these functions in a scratch buffer whose
# bits above the expression keep older data, and the functions count whole
# 32-bit words (steveicarus/iverilog issue 1411). A call with a narrower
# expression therefore fails the build.
narrow_calls() {
  python3 - "$1" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
names = re.search(r"^:file_names (\d+);\n((?:\s+\".*\";\n)*)", text, re.M)
if not names:
    print("no file names in " + sys.argv[1])
    sys.exit(2)
files = re.findall(r'"(.*)";', names.group(2))
if len(files) != int(names.group(1)):
    print("file names of " + sys.argv[1] + " not parsed")
    sys.exit(2)
found = 0
for match in re.finditer(r'%vpi_func(?:/\w+)? (\d+) (\d+) "(\$countones|\$onehot0?|\$isunknown)"(.*)', text):
    file, line, name, arguments = match.groups()
    for width in re.findall(r"S<\d+,vec4,[su](\d+)>", arguments):
        if int(width) % 32:
            print(f"{files[int(file)]}:{line}: {name} of a {width}-bit expression")
            found += 1
sys.exit(found != 0)
PYTHON
}

ranker_source=rtl/core/ranker.sv

build() {
  unit=$1
  case $unit in
    match) sources="$common rtl/core/match_engine.sv tb/core/back/tb_match.sv" ;;
    rank)  sources="$common $ranker_source tb/core/back/tb_rank.sv" ;;
    frame) sources="$common rtl/core/frame_builder.sv tb/core/back/tb_frame.sv" ;;
    secded) sources="$common tb/core/back/tb_secded.sv" ;;
  esac
  if [ "$sim" = verilator ]; then
    verilator --binary --timing -j 1 -Wno-fatal -Wno-lint -Wno-style ${VERILATOR_FLAGS:-} --top-module "tb_$unit" \
      -Mdir "$out/obj_$unit" -o "tb_$unit" $sources > "$out/build_$unit.log" 2>&1
  else
    iverilog -g2012 -o "$out/tb_$unit.vvp" $sources > "$out/build_$unit.log" 2>&1 || return 1
    if ! narrow_calls "$out/tb_$unit.vvp" > "$out/narrow_$unit.txt"; then
      cat "$out/narrow_$unit.txt"
      return 1
    fi
  fi
}

simulate() {
  unit=$1
  shift
  if [ "$sim" = verilator ]; then
    timeout 900 "$out/obj_$unit/tb_$unit" "$@"
  else
    timeout 900 vvp -n "$out/tb_$unit.vvp" "$@"
  fi
}

# Runs one case and adds its result; a run without a summary line fails
run_case() {
  unit=$1
  directory=$2
  shift 2
  name=$(basename "$directory")$(echo "$*" | tr -c 'a-z0-9\n' '_' | sed 's/^_*/_/; s/_*$//; s/^_$//')
  log=$out/${unit}_$name.log
  simulate "$unit" "+case=$directory" "$@" \
    ${COVERAGE_DIR:+"+verilator+coverage+file+$COVERAGE_DIR/back_${unit}_$name.dat"} > "$log" 2>&1
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$summary" ]; then
    echo "$unit $name: no result (see $log)"
    failed=$((failed + 1))
    return 1
  fi
  case_passed=${summary%% *}
  case_failed=$(echo "$summary" | sed 's/.* passed, \([0-9]*\) failed/\1/')
  echo "$unit $name: $summary"
  if [ "$case_failed" -ne 0 ] || [ "$case_passed" -eq 0 ]; then
    grep '^FAIL' "$log" | head -5
    failed=$((failed + 1))
    return 1
  fi
  passed=$((passed + 1))
  return 0
}

# Events in which the model drops any of the named items, which the unit reports once each
events_dropping() {
  python3 -c "import json,sys; e=json.load(open(sys.argv[1]))['per_event']; print(sum(any(x['counters'].get(k, 0) for k in sys.argv[2:]) for x in e))" "$@"
}

# Events of each match engine in which the model drops a projection beyond the window or a
# result beyond 16, which is what the engine reports once per event
match_reports() {
  PYTHONPATH=$root/model python3 - "$1" "$root/rtl/tables" <<'PYTHON'
import json, sys
from pathlib import Path
from extender_model import constants as C
from extender_model.cases import load_config
from extender_model.model import run_event
from extender_model.vectors import read_frames_in

directory, tables = Path(sys.argv[1]), sys.argv[2]
info = json.loads((directory / "case.json").read_text())
sets = [0] * info["events"]
if (directory / "window_set.txt").exists():
    for line in (directory / "window_set.txt").read_text().splitlines():
        if line and not line.startswith("#"):
            number, value = map(int, line.split())
            sets[number] = value
config = load_config(tables)
reports = 0
for number, frames in enumerate(read_frames_in(directory)):
    result = run_event(number, info["per_event"][number]["bx"], frames, config,
                       window_set=sets[number])
    for engine in range(C.N_MATCH):
        stubs, projections = len(result.match_stubs[engine]), len(result.proj_stores[engine])
        beyond_window = stubs > 0 and projections > C.WINDOW_TICKS // stubs
        reports += beyond_window or result.stats["result_demand"][engine] > C.RESULT_SLOTS
print(reports)
PYTHON
}

run_unit() {
  unit=$1
  case $unit in
    match) need=match.vec ;;
    rank)  need=rank.vec ;;
    frame) need=frames_out.txt ;;
  esac
  if ! build "$unit"; then
    echo "$unit: build failed (see $out/build_$unit.log)"
    failed=$((failed + 1))
    return
  fi
  found=0
  for directory in "$root"/tests/cases/*/; do
    directory=${directory%/}
    [ -f "$directory/$need" ] || continue
    if [ "$unit" = match ] && [ -f "$directory/tables.txt" ]; then
      echo "SKIP $(basename "$directory"): own tables, checked by the top-level testbench"
      continue
    fi
    found=$((found + 1))
    extra=""
    if [ "$unit" = match ]; then
      reports=$(match_reports "$directory") || { echo "match: model run failed for $directory"; failed=$((failed + 1)); continue; }
      extra="+truncations=$reports"
      [ "$(basename "$directory")" = two_writers ] && extra="$extra +two_writers=1"
    fi
    if [ "$unit" = rank ]; then
      extra="+truncations=$(events_dropping "$directory/case.json" rank_dropped list_dropped candidates_dropped)"
    fi
    run_case "$unit" "$directory" $extra
  done
  if [ $found -eq 0 ]; then
    echo "$unit: no cases with $need"
    failed=$((failed + 1))
  fi
}

# Every single and double error of the back-end decoder, no case needed
run_secded() {
  log=$out/secded$(echo "$*" | tr -c 'a-z0-9\n' '_' | sed 's/^_*/_/; s/_*$//; s/^_$//').log
  if ! build secded; then
    echo "secded: build failed (see $out/build_secded.log)"
    failed=$((failed + 1))
    return 1
  fi
  simulate secded "$@" \
    ${COVERAGE_DIR:+"+verilator+coverage+file+$COVERAGE_DIR/back_secded$(echo "$*" | tr -c 'a-z0-9\n' '_').dat"} \
    > "$log" 2>&1
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  echo "secded: ${summary:-no result (see $log)}"
  if [ -z "$summary" ] || [ "${summary%% *}" -eq 0 ] || ! echo "$summary" | grep -q ' 0 failed$'; then
    grep '^FAIL' "$log" | head -5
    failed=$((failed + 1))
    return 1
  fi
  passed=$((passed + 1))
}

# Each check must fail on a damaged copy of the nominal case
expect_failure() {
  unit=$1
  label=$2
  shift 2
  before=$failed
  if run_case "$unit" "$@"; then
    echo "selftest $label: passed although it must fail"
    passed=$((passed - 1))
    failed=$((failed + 1))
  else
    echo "selftest $label: failed as expected"
    failed=$before
    passed=$((passed + 1))
  fi
}

selftest() {
  bad=$out/corrupt
  rm -rf "$bad"
  mkdir -p "$bad/match" "$bad/rank" "$bad/frame"
  for unit in match rank frame; do
    cp "$root"/tests/cases/nominal/* "$bad/$unit/"
  done

  # One bit flipped in the last result, the first candidate and the first frame
  python3 - "$root/tests/cases/nominal" "$bad" <<'PYTHON'
import sys
source, target = sys.argv[1], sys.argv[2]

def damage(name, unit, pick, field):
    lines = open(f"{source}/{name}").read().split("\n")
    index = pick([i for i, line in enumerate(lines) if line and not line.startswith("#")
                  and (unit == "frame" or line.split()[0] == ("result" if unit == "match" else "cand"))])
    tokens = lines[index].split(" ")
    tokens[field] = format(int(tokens[field], 16) ^ 1, "0%dx" % len(tokens[field]))
    lines[index] = " ".join(tokens)
    open(f"{target}/{unit}/{name}", "w").write("\n".join(lines))

damage("match.vec", "match", lambda found: found[-1], -1)
damage("rank.vec", "rank", lambda found: found[0], 2)
damage("frames_out.txt", "frame", lambda found: found[0], 2)
PYTHON

  for unit in match rank frame; do
    if ! build "$unit"; then
      echo "$unit: build failed"
      failed=$((failed + 1))
      continue
    fi
    if diff -rq "$root/tests/cases/nominal" "$bad/$unit" > /dev/null; then
      echo "selftest $unit: vector was not damaged"
      failed=$((failed + 1))
      continue
    fi
    expect_failure "$unit" "$unit vector" "$bad/$unit"
  done

  # Four stub pages instead of eight reopen the overlap of review finding R1
  expect_failure match "stub page overlap" "$root/tests/cases/page_overlap" +stub_pages=4

  # Event numbers dropped between strobes defeat the ranker's read ahead
  expect_failure rank "page read ahead" "$root/tests/cases/nominal" +hold_event=0

  # The ranker's count of earlier kept entries taken from the expression again
  python3 - "$root/rtl/core/ranker.sv" "$bad/ranker.sv" <<'PYTHON'
import sys
text = open(sys.argv[1]).read()
text = text.replace("$countones(earlier_kept)", "$countones(kept_q & ((16'd1 << i) - 16'd1))")
open(sys.argv[2], "w").write(text)
PYTHON
  if cmp -s "$root/rtl/core/ranker.sv" "$bad/ranker.sv"; then
    echo "selftest narrow count: ranker was not changed"
    failed=$((failed + 1))
  else
    before=$failed
    ranker_source=$bad/ranker.sv
    saved_sim=$sim
    saved_out=$out
    sim=icarus
    out=$bad
    rm -f "$bad/narrow_rank.txt"
    if build rank; then
      echo "selftest narrow count: built although it must fail"
      failed=$((failed + 1))
    elif grep -q 'ranker.sv:[0-9]*: \$countones of a 16-bit expression$' "$bad/narrow_rank.txt" 2> /dev/null; then
      echo "selftest narrow count: failed as expected"
      failed=$before
      passed=$((passed + 1))
    else
      echo "selftest narrow count: build failed without naming the count (see $bad/build_rank.log)"
      failed=$((failed + 1))
    fi
    sim=$saved_sim
    out=$saved_out
    ranker_source=rtl/core/ranker.sv
  fi

  # Double errors expected with corrected data
  before=$failed
  if run_secded +plant=corrected; then
    echo "selftest secded: passed although it must fail"
    passed=$((passed - 1))
    failed=$((failed + 1))
  else
    echo "selftest secded: failed as expected"
    failed=$before
    passed=$((passed + 1))
  fi
}

# The ranker's round robin against its reference by k-induction, then a copy
# whose look-ahead of the last sweep takes a fill of three for two, which must fail.
# Anything but PASS, and FAIL for the copy, fails the step, so a time-out does too.
run_equiv() {
  formal=$root/${BUILD_DIR:-build/back}/formal
  mkdir -p "$formal"
  if ! command -v sby > /dev/null; then
    echo "FAIL ranker proof: sby missing"
    failed=$((failed + 1))
    return
  fi
  sed "s/fill == 5'd2;/fill == 5'd3;/" rtl/core/ranker.sv > "$formal/ranker_planted.sv"
  if [ "$(diff rtl/core/ranker.sv "$formal/ranker_planted.sv" | grep -c '^>')" != 1 ]; then
    echo "FAIL ranker proof: fill compare not found for the planted copy"
    failed=$((failed + 1))
  fi
  for task in prove planted; do
    (cd tb/core/back && timeout 900 sby -f -d "$formal/$task" ranker_equiv.sby $task) > "$formal/$task.log" 2>&1
    result=$(cut -d' ' -f1 "$formal/$task/status" 2> /dev/null)
    case $task:$result in
      prove:PASS) if grep -q 'successful proof by k-induction' "$formal/$task.log"; then
                    echo "PASS ranker round robin equivalence: k-induction"
                    passed=$((passed + 1))
                  else
                    echo "FAIL ranker proof: no induction result"
                    failed=$((failed + 1))
                  fi ;;
      planted:FAIL) echo "caught planted fill compare in the ranker proof"
                    grep -m1 'Assert failed' "$formal/$task.log"
                    passed=$((passed + 1)) ;;
      *) echo "FAIL ranker proof: $task ended ${result:-without a status} (see $formal/$task.log)"
         failed=$((failed + 1)) ;;
    esac
  done
}

case $target in
  match|rank|frame) run_unit "$target" ;;
  equiv)    run_equiv ;;
  secded)   run_secded ;;
  all)      for unit in match rank frame; do run_unit "$unit"; done
            # Single upsets in every stub word and every window entry
            if build match; then
              run_case match "$root/tests/cases/nominal" +flip_stub=1
              run_case match "$root/tests/cases/nominal" +flip_table=1
            fi
            # Late windows keep the order, so a case below 40 results per event still matches
            if build rank; then
              run_case rank "$root/tests/cases/nominal" +hold_event=0 +expect_late=1
            fi
            run_secded ;;
  selftest) selftest ;;
  *) echo "unknown target $target"; failed=1 ;;
esac

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
