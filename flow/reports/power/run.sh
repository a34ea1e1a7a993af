#!/usr/bin/env bash
# Idle standard-cell power against full load, from the bench's workload on the final gate-level netlists.
# POWER_DIR moves the outputs (default build/power) and CORNER picks the Liberty (slow or typ, default slow).
# POWER_NETLISTS and POWER_SPEF ("none" for no parasitics) replace the final files, and POWER_TOP=tas_station
# with POWER_SCOPE=power_replay/dut/u_station0 judges one station alone.
set -euo pipefail
cd "$(dirname "$0")/../../.."

top_results=build/drumlin_tas/results/ihp-sg13g2/drumlin_tas/eco6
station_results=build/tas_station/results/ihp-sg13g2/tas_station/eco
out="${POWER_DIR:-build/power}"
here=flow/reports/power

fail() {
  echo "POWER FAIL $*"
  exit 1
}

# netlists, parasitics and models
read -r -a netlists <<< "${POWER_NETLISTS:-$top_results/6_final.v $station_results/6_final.v}"
spef="${POWER_SPEF:-$top_results/6_final.spef $station_results/6_final.spef}"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
for file in "${netlists[@]}" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v"; do
  test -s "$file" || fail "missing $file"
done
if [[ "$spef" != none ]]; then
  for file in $spef; do
    test -s "$file" || fail "missing $file"
  done
fi

# bench files and the workload's plusargs
mapfile -t bench < <(python3 -c "
import json
bench = json.load(open('design.json'))['bench']
print(' '.join(bench['files']))
print(' '.join('-I' + path for path in bench['inc']))
print(next(args for args in bench['plusargs'] if '+test=workload' in args.split()))
")
test "${#bench[@]}" -eq 3 || fail "no workload run in design.json"
read -r -a bench_files <<< "${bench[0]}"
read -r -a bench_includes <<< "${bench[1]}"
read -r -a workload <<< "${bench[2]}"

mkdir -p "$out"
rm -f "$out"/*.vcd "$out"/*.log "$out"/workload.*

# The kit's sequential cells are replaced by the models in sequential_cells.v, so the copy of the kit's
# models that Verilator reads leaves them out.
modelled=$(awk '/^module /{print $2}' $here/sequential_cells.v | tr '\n' ' ')
awk -v names="$modelled" '
  BEGIN { split(names, list, " "); for (i in list) skip_set[list[i]] = 1 }
  /^module / { skip = ($2 in skip_set) }
  !skip { print }
  /^endmodule/ { skip = 0 }
' "$cells/sg13g2_stdcell.v" > "$out/sg13g2_combinational.v"

# bench with the netlists, recording the ports
verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -j 4 --build-jobs 4 \
  -Mdir "$out/record" --top-module power_record -I$here "${bench_includes[@]}" \
  $here/sequential_cells.v "$out/sg13g2_combinational.v" "$cells/sg13g2_udp.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "${netlists[@]}" "${bench_files[@]}" $here/power_record.sv > "$out/record.log" 2>&1 \
  || { grep -m5 '%Error' "$out/record.log"; fail "Verilator could not build the recording model"; }

# whole workload, for the bench's verdict and its windows
"$out/record/Vpower_record" "${workload[@]}" "+record=$out/workload" > "$out/workload.log" 2>&1 || true
grep -q '^BENCH PASS' "$out/workload.log" || { tail -20 "$out/workload.log"; fail "workload run did not pass"; }
declare -A window
for name in idle_start_ns idle_end_ns load_start_ns load_end_ns; do
  window[$name]=$(awk -v key="$name" '$1 == "FIGURE" && $2 == key {print $3}' "$out/workload.log")
  [[ "${window[$name]}" =~ ^[0-9]+$ ]] || fail "no figure $name in the workload log"
done
echo "windows: idle ${window[idle_start_ns]} to ${window[idle_end_ns]} ns, load ${window[load_start_ns]} to ${window[load_end_ns]} ns"

# Replay bench with the netlists. The power tools read activity by pin, so the cells' ports are traced
# (inlined, they share the nets' codes and add little). The SRAM core model is left out, with its array.
{
  echo '`verilator_config'
  echo 'tracing_off -file "*/sg13g2_udp.v"'
  echo 'tracing_off -file "*/RM_IHPSG13_2P_core_behavioral_*.v"'
} > "$out/trace.vlt"
verilator --binary --timing --trace --trace-underscore -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
  -j 4 --build-jobs 4 -Mdir "$out/replay" --top-module power_replay -I$here "$out/trace.vlt" \
  $here/sequential_cells.v "$out/sg13g2_combinational.v" "$cells/sg13g2_udp.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "${netlists[@]}" $here/power_replay.sv > "$out/replay.log" 2>&1 \
  || { grep -m5 '%Error' "$out/replay.log"; fail "Verilator could not build the replay model"; }

# one dump per window, each replay checked against the recorded outputs
for phase in idle load; do
  "$out/replay/Vpower_replay" "+record=$out/workload" "+window_start_ns=${window[${phase}_start_ns]}" \
    "+window_end_ns=${window[${phase}_end_ns]}" "+window_dump=$out/$phase.vcd" > "$out/$phase.log" 2>&1 &
done
wait
for phase in idle load; do
  grep '^REPLAY' "$out/$phase.log" || true
  grep -q "^WINDOW ${window[${phase}_start_ns]} ${window[${phase}_end_ns]} " "$out/$phase.log" \
    || { tail -20 "$out/$phase.log"; fail "$phase window was not replayed and dumped"; }
  test -s "$out/$phase.vcd" || fail "empty dump $out/$phase.vcd"
done

# power of each window
POWER_CORNER="${CORNER:-slow}" POWER_VERILOG="${netlists[*]}" POWER_SPEF="$spef" \
  POWER_IDLE_VCD="$out/idle.vcd" POWER_LOAD_VCD="$out/load.vcd" \
  POWER_SCOPE="${POWER_SCOPE:-power_replay/dut}" \
  sta -no_splash -threads 4 -exit $here/window_power.tcl 2>&1 | tee "$out/power.log" | grep -v '^Warning'
grep -q '^POWER PASS' "$out/power.log"
