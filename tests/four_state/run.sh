#!/usr/bin/env bash
# Four-state simulation of the RTL in Icarus Verilog: no control output is unknown after reset.
# RTL_DIR points the check at another copy of rtl/ (default rtl).
set -euo pipefail
cd "$(dirname "$0")/../.."

rtl_dir="${RTL_DIR:-rtl}"
out="build/four_state"
mkdir -p "$out"

sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
mapfile -t sources < <(python3 -c "
import json
for path in json.load(open('design.json'))['files']:
    print(path.replace('rtl/', '$rtl_dir/', 1))
")

# the kit's cell models carry specify blocks that Icarus only half supports
iverilog -g2012 -gno-specify -DFUNCTIONAL -s four_state_tb -o "$out/four_state.vvp" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "${sources[@]}" tests/four_state/four_state_tb.sv 2> "$out/iverilog.log" || { cat "$out/iverilog.log"; exit 1; }

vvp -n "$out/four_state.vvp" | tee "$out/four_state.log"
grep -q "^FOUR STATE PASS" "$out/four_state.log"
