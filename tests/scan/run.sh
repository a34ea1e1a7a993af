#!/usr/bin/env bash
# Scan shift simulation of the routed netlists in Icarus Verilog, through every chain of the station and the top.
# Usage: tests/scan/run.sh [TOP_NETLIST [STATION_NETLIST]]; OUT_DIR sets the work folder (default build/scan)
# and SCAN_TIMEOUT the limit of each simulation in seconds (default 600).
set -uo pipefail
: "${PDK_ROOT:?PDK_ROOT is not set}"

root="$(cd "$(dirname "$0")/../.." && pwd)"
top_netlist="$(realpath -ms "${1:-$root/build/drumlin_tas/results/ihp-sg13g2/drumlin_tas/eco6/6_final.v}")"
station_netlist="$(realpath -ms "${2:-$root/build/tas_station/results/ihp-sg13g2/tas_station/eco/6_final.v}")"
out="$(realpath -ms "${OUT_DIR:-$root/build/scan}")"
limit="${SCAN_TIMEOUT:-600}"
cd "$root"
mkdir -p "$out"

cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

# The kit's flops change Q in the same time step as their clock. Behind a clock tree of zero-delay buffers,
# a flop reached in fewer steps would then pass its new Q straight through the next flop, so a run-time copy
# of the cell models gives every flop and latch output a delay of 100 ps.
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #0.1 (\2, /' "$cells/sg13g2_stdcell.v" > "$out/sg13g2_stdcell_delayed.v"
if [ "$(grep -c 'buf #0.1 (Q' "$out/sg13g2_stdcell_delayed.v")" -lt 10 ]; then
  echo "SCAN FAIL: the flop outputs of $cells/sg13g2_stdcell.v were not found"
  exit 1
fi

simulate() {
  local level="$1"
  shift
  local work="$out/$level"
  mkdir -p "$work"
  rm -f "$work/result" "$work/scan_shift.log"
  for netlist in "$@"; do
    if [ ! -s "$netlist" ]; then
      echo "SCAN SHIFT FAIL $level: netlist $netlist is missing" > "$work/result"
      return
    fi
  done

  if ! python3 tests/scan/scan_dut.py --top "$level" --out "$work" "$@" > "$work/scan_dut.log" 2>&1; then
    echo "SCAN SHIFT FAIL $level: $(tail -1 "$work/scan_dut.log")" > "$work/result"
    return
  fi

  # the kit's specify blocks are left out, since only the order of events matters here
  if ! iverilog -g2012 -gno-specify -DFUNCTIONAL -I "$work" -s scan_shift_tb -o "$work/scan_shift.vvp" \
      "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
      "$out/sg13g2_stdcell_delayed.v" "$cells/sg13g2_udp.v" \
      "$@" tests/scan/scan_shift_tb.sv > "$work/iverilog.log" 2>&1; then
    echo "SCAN SHIFT FAIL $level: iverilog failed, see $work/iverilog.log" > "$work/result"
    return
  fi

  timeout "$limit" vvp -n "$work/scan_shift.vvp" > "$work/scan_shift.log" 2>&1
  local status=$?
  local verdict
  verdict="$(grep -E '^SCAN SHIFT (PASS|FAIL)' "$work/scan_shift.log" | tail -1)"
  if [ "$status" -eq 124 ]; then
    echo "SCAN SHIFT FAIL $level: no result within $limit s" > "$work/result"
  elif [ "$status" -ne 0 ]; then
    echo "SCAN SHIFT FAIL $level: vvp ended with status $status, see $work/scan_shift.log" > "$work/result"
  elif [ -z "$verdict" ]; then
    echo "SCAN SHIFT FAIL $level: no verdict in $work/scan_shift.log" > "$work/result"
  else
    echo "$verdict" > "$work/result"
  fi
}

# both levels at once, each in one process
simulate tas_station "$station_netlist" &
simulate drumlin_tas "$top_netlist" "$station_netlist" &
wait

failed=0
for level in tas_station drumlin_tas; do
  log="$out/$level/scan_shift.log"
  if [ -f "$log" ]; then
    grep -v -E '^SCAN SHIFT|\$finish called' "$log"
  fi
  verdict="$(cat "$out/$level/result" 2>/dev/null || echo "SCAN SHIFT FAIL $level: no result")"
  echo "$verdict"
  case "$verdict" in
    "SCAN SHIFT PASS "*) ;;
    *) failed=1 ;;
  esac
done

if [ "$failed" -eq 0 ]; then
  echo "SCAN PASS"
else
  echo "SCAN FAIL"
  exit 1
fi
