#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
top=$root/build/drumlin_tas/results/ihp-sg13g2/drumlin_tas/base
station=$root/build/tas_station/results/ihp-sg13g2/tas_station/base

if [ $# -lt 1 ]; then
  echo "usage: $0 OUT_DIR [--estimate] [--top-netlist FILE] [--station-netlist FILE] [--top-spef FILE] [--station-spef FILE]"
  exit 2
fi
out=$(mkdir -p "$1" && cd "$1" && pwd)
shift
top_netlist=$top/6_final.v
station_netlist=$station/6_final.v
top_spef=$top/6_final.spef
station_spef=$station/6_final.spef
estimate=0
while [ $# -gt 0 ]; do
  case $1 in
    --estimate) estimate=1 ;;
    --top-netlist) top_netlist=$2; shift ;;
    --station-netlist) station_netlist=$2; shift ;;
    --top-spef) top_spef=$2; shift ;;
    --station-spef) station_spef=$2; shift ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
  shift
done

# inputs
inputs="$top_netlist $station_netlist"
if [ $estimate = 1 ]; then
  top_spef=
  station_spef=
else
  inputs="$inputs $top_spef $station_spef"
fi
for file in $inputs; do
  if [ ! -s "$file" ]; then
    echo "missing input $file"
    echo "FAIL" | tee "$out/summary.txt"
    exit 1
  fi
done

# The constraints are read from a copy, because a session holds its SDC open for minutes while
# at_mean_arrival measures the tree, and an edit in that time breaks the read.
rm -rf "$out"/constraints "$out"/func_* "$out"/shift_* "$out/summary.txt"
mkdir -p "$out/constraints"
cp "$root"/flow/constraints/drumlin_tas.*.sdc "$root"/flow/constraints/tas_station.*.sdc "$out/constraints"

# one session for each mode and corner, two at a time on one thread each
run() {
  MODE=$1 CORNER=$2 OUT=$out/$1_$2 CONSTRAINTS=$out/constraints \
    TOP_NETLIST=$top_netlist STATION_NETLIST=$station_netlist TOP_SPEF=$top_spef STATION_SPEF=$station_spef \
    sta -no_splash -exit -threads 1 "$root/flow/reports/flat_timing.tcl" > "$out/$1_$2.log" 2>&1
}

for corner in slow fast; do
  run func $corner &
  func_job=$!
  run shift $corner &
  shift_job=$!
  wait $func_job
  wait $shift_job
done

# verdict
failed=0
for mode in func shift; do
  for corner in slow fast; do
    summary=$out/${mode}_$corner/summary.txt
    if [ -s "$summary" ]; then
      cat "$summary"
    else
      printf "%-5s %-4s did not finish: %s\n" $mode $corner "$(grep -m1 '^Error' "$out/${mode}_$corner.log" || echo "see the log")"
      failed=1
    fi
    if ! grep -qE ' (PASS|ESTIMATE)( |$)' "$summary" 2>/dev/null; then
      failed=1
    fi
  done
done > "$out/summary.txt"

if [ $failed = 1 ]; then
  verdict=FAIL
elif [ $estimate = 1 ]; then
  verdict="ESTIMATE (no parasitics, not a sign-off result)"
else
  verdict=PASS
fi
echo "$verdict" >> "$out/summary.txt"
cat "$out/summary.txt"
[ $failed = 0 ]
