#!/bin/sh
# Usage: unit_timing.sh [OUTPUT_DIR]
set -u
out=${1:-build/unit_timing}
rtl=$(cat rtl/files.f)
mkdir -p "$out"

# Each unit is timed alone at a third above its clock: 107 MHz for the 80 MHz
# processing clock and 160 MHz for the 120 MHz lane clock. The lane units are
# timed a second time with their copies in the left lane columns of the image.
run() {
  flow/ooc_timing.sh "$1" "$2" "$out/$1" $rtl > "$out/$1.log" 2>&1
  echo $? > "$out/$1.status"
}
run_columns() {
  flow/ooc_timing.sh --lane-columns "$1" "$2" "$out/$1.columns" $rtl > "$out/$1.columns.log" 2>&1
  echo $? > "$out/$1.columns.status"
}
for unit in match_engine seed_engine projection_unit router ranker frame_builder control; do
  run $unit 107 &
done
for unit in rx_lane_core tx_side_core; do
  run $unit 160 &
  run_columns $unit 160 &
done
wait

# SUMMARY
failures=0
printf '%-22s %10s %10s %10s %8s\n' unit "aim MHz" "Fmax MHz" "LUT4" result
for status in "$out"/*.status; do
  unit=$(basename "$status" .status)
  summary="$out/$unit/summary.txt"
  if [ ! -f "$summary" ]; then
    printf '%-22s no summary, see %s\n' "$unit" "$out/$unit.log"
    failures=$((failures + 1))
    continue
  fi
  # worst clock of the unit, by slack
  line=$(awk '/^Clocks \(setup\)/ {found = 1; next} /^Hold/ {found = 0}
    found && NF == 4 && $2 ~ /^[0-9.]+$/ && (worst == "" || $4 < slack) {worst = $0; slack = $4}
    END {print worst}' "$summary")
  luts=$(awk '$1 == "LUT4" {print $2; exit}' "$summary")
  if [ -z "$line" ] || [ -z "$luts" ]; then
    printf '%-22s cannot parse %s\n' "$unit" "$summary"
    failures=$((failures + 1))
    continue
  fi
  result=pass
  [ "$(cat "$status")" -eq 0 ] || { result=miss; failures=$((failures + 1)); }
  echo "$line" | awk -v unit="$unit" -v luts="$luts" -v result="$result" \
    '{printf "%-22s %10s %10s %10s %8s\n", unit, $2, $3, luts, result}'
done
[ "$failures" -eq 0 ]
