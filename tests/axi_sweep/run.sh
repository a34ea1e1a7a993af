#!/bin/bash
# sweeps of reset edges around a handshake on the AXI slave alone, zero-delay, with Icarus
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=${1:-$root/build/axi_sweep}
rtl=${2:-$root/rtl/tas_axi_slave.sv}
mkdir -p "$out"

command -v iverilog > /dev/null && command -v vvp > /dev/null || { echo "FAIL: iverilog or vvp missing"; exit 1; }
if ! iverilog -g2012 -o "$out/axi_sweep.vvp" "$here/axi_sweep.sv" "$rtl" "$root/rtl/tas_sync.sv" \
    "$root/rtl/tas_clock_gate.sv" "$here/clock_gate_model.v" > "$out/iverilog.log" 2>&1; then
  cat "$out/iverilog.log"
  echo "FAIL: build"
  exit 1
fi

status=0
for sweep in core_reset axi_reset; do
  vvp -n "$out/axi_sweep.vvp" +sweep=$sweep > "$out/$sweep.log" 2>&1 &
done
wait
for sweep in core_reset axi_reset; do
  summary=$(grep -E "^$sweep: [0-9]+ of [0-9]+ cases fail$" "$out/$sweep.log")
  grep "^FAIL" "$out/$sweep.log" | head -5
  if [ -z "$summary" ]; then
    echo "FAIL: $sweep gave no summary, see $out/$sweep.log"
    status=1
  else
    echo "$summary"
    case "$summary" in
      "$sweep: 0 of 0 "*) echo "FAIL: $sweep ran no case"; status=1 ;;
      "$sweep: 0 of "*) ;;
      *) status=1 ;;
    esac
  fi
done
[ $status -eq 0 ] && echo PASS || echo FAIL
exit $status
