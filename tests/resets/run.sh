#!/usr/bin/env bash
# Reset and clock tests of the bench, on the RTL and on the routed netlists, with Verilator.
# Usage: tests/resets/run.sh [rtl|netlist|all] (default all). OUT_DIR sets the work folder (default build/resets),
# RESET_TIMEOUT the limit of each run in seconds (default 7200: a random-start run on top-axi-5's netlist took 3,681 s on shared cores) and RESET_JOBS the parallel runs (default 4).
set -uo pipefail
: "${PDK_ROOT:?PDK_ROOT is not set}"

root="$(cd "$(dirname "$0")/../.." && pwd)"
what="${1:-all}"
out="$(realpath -ms "${OUT_DIR:-$root/build/resets}")"
limit="${RESET_TIMEOUT:-7200}"
jobs="${RESET_JOBS:-4}"
cd "$root"
mkdir -p "$out"

top_netlist="build/drumlin_tas/results/ihp-sg13g2/drumlin_tas/eco6/6_final.v"
station_netlist="build/tas_station/results/ihp-sg13g2/tas_station/eco/6_final.v"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

# run list: test, seed, and a random start of every flop and memory where the seed is marked
rtl_runs=(
  "resets 1" "resets 2" "resets 3" "resets 4"
  "reset_start 1 random" "reset_start 2 random" "reset_start 3 random"
  "reset_ports 1" "reset_ports 2"
  "reset_fifo 1" "reset_wake 1" "reset_bus 1" "reset_cases 1 random" "reset_cases 2"
)
netlist_runs=(
  "reset_start 1 random" "reset_ports 1" "reset_fifo 1" "reset_wake 1" "reset_bus 1" "reset_cases 1 random" "resets 1"
)

if ! python3 tests/resets/cells.py "$out/sg13g2_stdcell_verilator.v"; then
  echo "RESETS FAIL: no cell models"
  exit 1
fi

build() {
  local level="$1"
  shift
  local work="$out/$level"
  mkdir -p "$work"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
    -j "$jobs" --build-jobs "$jobs" --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
    --Mdir "$work/obj" --top-module drumlin_tas_tb -o bench -Itb -Irtl \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
    "$out/sg13g2_stdcell_verilator.v" "$cells/sg13g2_udp.v" "$@" tb/drumlin_tas_tb.sv > "$work/build.log" 2>&1
}

# each run passes when its last line is BENCH PASS
run_level() {
  local level="$1"
  shift
  local work="$out/$level"
  local entry test seed start name
  for entry in "$@"; do
    read -r test seed start <<< "$entry"
    name="$test.$seed"
    local args=("+test=$test" "+seed=$seed" "+period_ns=8.316")
    if [ -n "$start" ]; then
      args+=("+verilator+rand+reset+2" "+verilator+seed+$((seed * 7919))")
    fi
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 1; done
    (
      begin=$(date +%s)
      timeout "$limit" "$work/obj/bench" "${args[@]}" > "$work/$name.log" 2>&1
      status=$?
      seconds=$(( $(date +%s) - begin ))
      if [ "$status" -eq 124 ]; then
        echo "FAIL $level $name: no result within $limit s" > "$work/$name.result"
      elif [ "$(grep -v -E '^- |^\s*$' "$work/$name.log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$work/$name.log"; then
        echo "PASS $level $name ($seconds s)" > "$work/$name.result"
      else
        echo "FAIL $level $name ($seconds s): $(grep -m1 -E 'ERROR|BENCH FAIL|Error' "$work/$name.log")" > "$work/$name.result"
      fi
    ) &
  done
  wait
}

failed=0
report() {
  local level="$1"
  shift
  local entry test seed start
  for entry in "$@"; do
    read -r test seed start <<< "$entry"
    local result
    result="$(cat "$out/$level/$test.$seed.result" 2>/dev/null || echo "FAIL $level $test.$seed: no result")"
    echo "$result"
    case "$result" in PASS*) ;; *) failed=1 ;; esac
  done
}

if [ "$what" = rtl ] || [ "$what" = all ]; then
  mapfile -t sources < <(python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))")
  begin=$(date +%s)
  if build rtl "${sources[@]}"; then
    echo "rtl build $(( $(date +%s) - begin )) s"
    rm -f "$out"/rtl/*.result
    run_level rtl "${rtl_runs[@]}"
    report rtl "${rtl_runs[@]}"
  else
    echo "FAIL rtl: Verilator build failed, see $out/rtl/build.log"
    failed=1
  fi
fi

if [ "$what" = netlist ] || [ "$what" = all ]; then
  missing=0
  for netlist in "$top_netlist" "$station_netlist"; do
    if [ ! -s "$netlist" ]; then
      echo "FAIL netlist: $netlist is missing"
      missing=1
    fi
  done
  if [ "$missing" -eq 0 ]; then
    begin=$(date +%s)
    if build netlist "$top_netlist" "$station_netlist"; then
      echo "netlist build $(( $(date +%s) - begin )) s"
      rm -f "$out"/netlist/*.result
      run_level netlist "${netlist_runs[@]}"
      report netlist "${netlist_runs[@]}"
    else
      echo "FAIL netlist: Verilator build failed, see $out/netlist/build.log"
      failed=1
    fi
  else
    failed=1
  fi
fi

if [ "$failed" -eq 0 ]; then
  echo "RESETS PASS"
else
  echo "RESETS FAIL"
  exit 1
fi
