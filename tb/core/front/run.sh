#!/usr/bin/env bash
set -uo pipefail

unit=${1:?usage: run.sh router|seed|proj|xcheck|equiv}
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${FRONT_BUILD:-$root/build/front}/$unit
cases_dir=${CASES_DIR:-$root/tests/cases}
required="nominal max_occupancy page_overlap two_writers full_tracklets lane_errors"

if [ "$unit" = xcheck ]; then
  mkdir -p "$build"
  cd "$root"
  if iverilog -g2012 -o "$build/xcheck.vvp" -s xcheck_tb rtl/common/extender_pkg.sv \
       rtl/common/secded_pkg.sv rtl/common/tmr_vote.sv rtl/common/tmr_cell.sv rtl/common/tmr_reg.sv \
       rtl/common/secded_enc.sv rtl/common/secded_dec.sv rtl/common/ram_sdp.sv rtl/common/ram_tdp.sv rtl/core/router.sv \
       rtl/core/seed_engine.sv rtl/core/projection_unit.sv tb/core/front/xcheck_tb.sv \
       > "$build/build.log" 2>&1 \
     && timeout 600 vvp -n "$build/xcheck.vvp" > "$build/xcheck.log" 2>&1 \
     && grep -q "^RESULT xcheck PASS" "$build/xcheck.log"; then
    echo "PASS xcheck"
    echo "1 passed, 0 failed"
    exit 0
  fi
  grep "ERROR" "$build/build.log" "$build/xcheck.log" | head -10
  echo "FAIL xcheck (see $build)"
  echo "0 passed, 1 failed"
  exit 1
fi

# ROUTER EQUIVALENCE
# The router against its reference by k-induction, then a copy whose layers
# ignore the idle group, which must fail. Anything but PASS, and FAIL for the
# copy, fails the step, so a time-out does too.
if [ "$unit" = equiv ]; then
  cd "$root"
  formal=$build/formal
  mkdir -p "$formal"
  command -v sby > /dev/null || { echo "FAIL router proof: sby missing"; echo "0 passed, 1 failed"; exit 1; }
  sed "s/^\(      for (int g = 0; g < \)7\(; g++)\)$/\16\2/" rtl/core/router.sv > "$formal/router_planted.sv"
  status=0
  if [ "$(diff rtl/core/router.sv "$formal/router_planted.sv" | grep -c '^>')" != 1 ]; then
    echo "FAIL router proof: group loop not found for the planted copy"; status=1
  fi
  for task in prove planted; do
    (cd tb/core/front && timeout 900 sby -f -d "$formal/$task" router_equiv.sby $task) > "$formal/$task.log" 2>&1
    result=$(cut -d' ' -f1 "$formal/$task/status" 2> /dev/null)
    case $task:$result in
      prove:PASS) grep -q 'successful proof by k-induction' "$formal/$task.log" \
                    && echo "PASS router equivalence: k-induction" \
                    || { echo "FAIL router proof: no induction result"; status=1; } ;;
      planted:FAIL) echo "caught planted idle group in the router proof"
                    grep -m1 'Assert failed' "$formal/$task.log" ;;
      *) echo "FAIL router proof: $task ended ${result:-without a status} (see $formal/$task.log)"; status=1 ;;
    esac
  done
  [ $status -eq 0 ] && echo "1 passed, 0 failed" || echo "0 passed, 1 failed"
  exit $status
fi

case $unit in
  router) top=router_tb; design="rtl/core/router.sv"; vector=router.vec ;;
  seed)   top=seed_tb;   design="rtl/core/seed_engine.sv"; vector=seed.vec ;;
  proj)   top=proj_tb;   design="rtl/core/projection_unit.sv"; vector=proj.vec ;;
  *) echo "unknown unit $unit"; exit 2 ;;
esac

sources="rtl/common/extender_pkg.sv rtl/common/secded_pkg.sv rtl/common/tmr_vote.sv
  rtl/common/tmr_cell.sv rtl/common/tmr_reg.sv rtl/common/secded_enc.sv rtl/common/secded_dec.sv rtl/common/ram_sdp.sv rtl/common/ram_tdp.sv
  $design tb/core/front/front_tb_pkg.sv tb/core/front/$top.sv"

mkdir -p "$build"
cd "$root"
if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style ${VERILATOR_FLAGS:-} --top-module "$top" \
    -Mdir "$build/obj" -o "$top" $sources > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0

run_case() {
  local name=$1 dir=$2
  shift 2
  local plusargs
  if ! plusargs=$(python3 - "$dir/case.json" <<'PY'
import json, sys
registers = json.load(open(sys.argv[1]))["registers"]
enable = registers["LANE_EN_LO"] | (registers["LANE_EN_HI"] << 16)
print(f"+lane_enable={enable:06x} +rinv_max={registers['RINV_MAX']} "
      f"+rinv_max_set1={registers.get('RINV_MAX_SET1', 8191)} "
      f"+tanl_max={registers['TANL_MAX']} +z0_max={registers['Z0_MAX']}")
PY
  ); then
    echo "FAIL $name: cannot read case.json"
    failed=$((failed + 1))
    return
  fi
  local log="$build/$name.log"
  timeout 600 "$build/obj/$top" +case="$dir" $plusargs "$@" \
    ${COVERAGE_DIR:+"+verilator+coverage+file+$COVERAGE_DIR/front_${unit}_$name.dat"} > "$log" 2>&1
  if grep -q "^RESULT .* PASS" "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (see $log)"
    grep "^ERROR" "$log" | head -10
    failed=$((failed + 1))
  fi
}

# Every folder with a case.json is a vector case
names=$required
for dir in "$cases_dir"/*/; do
  [ -f "$dir/case.json" ] || continue
  name=$(basename "$dir")
  case " $names " in *" $name "*) ;; *) names="$names $name" ;; esac
done

for name in $names; do
  dir=$cases_dir/$name
  if [ ! -f "$dir/$vector" ] || [ ! -f "$dir/case.json" ]; then
    echo "FAIL $name: $dir/$vector missing"
    failed=$((failed + 1))
    continue
  fi
  # A case with its own tables loads them over SPI, which only the top-level testbench does.
  if [ "$unit" = seed ] && [ -f "$dir/tables.txt" ]; then
    echo "SKIP $name: own tables, checked by the top-level testbench"
    continue
  fi
  run_case "$name" "$dir"
done

# Directed runs on the nominal case
if [ -f "$cases_dir/nominal/$vector" ]; then
  case $unit in
    router) run_case nominal_refusals "$cases_dir/nominal" +directed=1 ;;
    seed)   run_case nominal_upsets "$cases_dir/nominal" +inject=1 ;;
    proj)   [ -f "$cases_dir/full_tracklets/$vector" ] &&
              run_case full_tracklets_mirrored "$cases_dir/full_tracklets" +mirror=1 ;;
  esac
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
