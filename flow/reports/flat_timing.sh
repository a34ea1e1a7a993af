#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
usage="usage: $0 OUT_DIR --top-netlist FILE --station-netlist FILE --top-spef-dir DIR --station-views DIR
  [--station-spef-dir DIR] [--constraints DIR] [--signoff-timing DIR] [--corners 'slow fast typ'] [--modes 'func shift']
  [--jobs N] [--cpus LIST]"

if [ $# -lt 1 ]; then
  echo "$usage"
  exit 2
fi
out=$(mkdir -p "$1" && cd "$1" && pwd)
shift
top_netlist=
station_netlist=
top_spef_dir=
station_spef_dir=
station_views=
constraints=$root/flow/constraints
signoff_timing=
corners="slow fast typ"
modes="func shift"
jobs=2
cpus=
while [ $# -gt 0 ]; do
  case $1 in
    --top-netlist) top_netlist=$2; shift ;;
    --station-netlist) station_netlist=$2; shift ;;
    --top-spef-dir) top_spef_dir=$2; shift ;;
    --station-spef-dir) station_spef_dir=$2; shift ;;
    --station-views) station_views=$2; shift ;;
    --constraints) constraints=$2; shift ;;
    --signoff-timing) signoff_timing=$2; shift ;;
    --corners) corners=$2; shift ;;
    --modes) modes=$2; shift ;;
    --jobs) jobs=$2; shift ;;
    --cpus) cpus=$2; shift ;;
    *) echo "unknown option $1"; echo "$usage"; exit 2 ;;
  esac
  shift
done

rm -rf "$out"/constraints "$out"/func_* "$out"/shift_* "$out/summary.txt"
fail() {
  echo "$1"
  echo "FAIL" | tee "$out/summary.txt"
  exit 1
}

# tools and inputs
for tool in sta python3 ${cpus:+taskset}; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
[ -n "$top_netlist" ] && [ -n "$station_netlist" ] && [ -n "$top_spef_dir" ] && [ -n "$station_views" ] || fail "$usage"
for file in "$top_netlist" "$station_netlist" /opt/signoff/sdc.tcl; do
  [ -s "$file" ] || fail "missing input $file"
done
[ -z "$signoff_timing" ] || [ -d "$signoff_timing" ] || fail "missing sign-off timing folder $signoff_timing"

# The constraint files of each mode are sign-off's own list. They are read from a copy, because a session
# holds its SDC open for minutes while at_mean_arrival measures the tree, and an edit in that time breaks the read.
mode_files() {
  python3 - "$root/signoff/$1.toml" "$2" <<'EOF'
import sys, tomllib
modes = {mode["name"]: mode["sdc"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]}
print(" ".join(path.split("/")[-1] for path in modes[sys.argv[2]]))
EOF
}
mkdir -p "$out/constraints"
for mode in $modes; do
  top_files=$(mode_files drumlin_tas $mode) && station_files=$(mode_files tas_station $mode) \
    || fail "no mode $mode in signoff/drumlin_tas.toml and signoff/tas_station.toml"
  for file in $top_files $station_files; do
    [ -s "$constraints/$file" ] || fail "missing constraint file $constraints/$file"
    cp "$constraints/$file" "$out/constraints/"
  done
  echo "$top_files" > "$out/constraints/$mode.top"
  echo "$station_files" > "$out/constraints/$mode.station"
done

# parasitics: sign-off's extraction of each level, or else the station's views, which the flow extracted
# and scaled by 1.11 and 0.89 for the slow and fast corners
corner_name() {
  case $1 in
    slow) echo slow_1p08V_125C ;;
    fast) echo fast_1p32V_m40C ;;
    typ) echo typ_1p20V_25C ;;
    *) return 1 ;;
  esac
}
stations=$(sed -n 's/^ *tas_station \+\([^ ]\+\) .*/\1/p' "$top_netlist")
[ -n "$stations" ] || fail "no tas_station instance in $top_netlist"
for corner in $corners; do
  name=$(corner_name $corner) || fail "unknown corner $corner"
  [ -s "$top_spef_dir/$name.spef" ] || fail "missing input $top_spef_dir/$name.spef"
  if [ -n "$station_spef_dir" ] && [ -s "$station_spef_dir/$name.spef" ]; then
    echo "$station_spef_dir/$name.spef" > "$out/constraints/station_spef.$corner"
  elif [ -s "$station_views/tas_station_$corner.spef" ]; then
    echo "$station_views/tas_station_$corner.spef" > "$out/constraints/station_spef.$corner"
  else
    fail "no station SPEF for $corner in ${station_spef_dir:-(none)} or $station_views"
  fi
  # the nets across the station pins, with both parts joined (see flow/reports/stitch_spef.py)
  python3 "$root/flow/reports/stitch_spef.py" --top "$top_spef_dir/$name.spef" --station "$(cat "$out/constraints/station_spef.$corner")" \
    --instances $stations --out "$out/constraints/boundary_$corner.spef" \
    > "$out/constraints/boundary_$corner.log" 2>&1 || fail "boundary SPEF for $corner: $(tail -n 1 "$out/constraints/boundary_$corner.log")"
  grep -q " 0 without a station net" "$out/constraints/boundary_$corner.log" \
    || fail "boundary SPEF for $corner: $(head -n 1 "$out/constraints/boundary_$corner.log")"
done

# one session for each mode and corner, on one thread each
run() {
  local mode=$1 corner=$2 pin=
  [ -z "$cpus" ] || pin="taskset -c $cpus"
  unset FLOW_TEST_FREE FLOW_VIEW
  [ -z "$signoff_timing" ] || export SIGNOFF_TIMING=$signoff_timing
  MODE=$mode CORNER=$corner OUT=$out/${mode}_$corner ROOT=$root \
    SDC="$(sed "s|^|$out/constraints/|; s| | $out/constraints/|g" "$out/constraints/$mode.top")" \
    STATION_SDC="$(sed "s|^|$out/constraints/|; s| | $out/constraints/|g" "$out/constraints/$mode.station")" \
    TOP_NETLIST=$top_netlist STATION_NETLIST=$station_netlist \
    TOP_SPEF=$top_spef_dir/$(corner_name $corner).spef STATION_SPEF=$(cat "$out/constraints/station_spef.$corner") \
    BOUNDARY_SPEF=$out/constraints/boundary_$corner.spef \
    $pin sta -no_splash -exit -threads 1 "$root/flow/reports/flat_timing.tcl" > "$out/${mode}_$corner.log" 2>&1
}

for corner in $corners; do
  for mode in $modes; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run $mode $corner &
  done
done
wait

# verdict, with every report present
sections="annotation.rpt references.rpt station_constraints.rpt check_setup.rpt setup.rpt:slack hold.rpt:slack
  boundary_setup.rpt:slack boundary_hold.rpt:slack worst_paths.rpt:boundary"
failed=0
for mode in $modes; do
  for corner in $corners; do
    session=$out/${mode}_$corner
    if [ -s "$session/summary.txt" ]; then
      cat "$session/summary.txt"
    else
      printf "%-5s %-4s did not finish: %s\n" $mode $corner "$(grep -m1 -E '^Error|rror:' "$out/${mode}_$corner.log" || echo "see the log")"
      failed=1
      continue
    fi
    grep -q ' PASS' "$session/summary.txt" || failed=1
    for section in $sections; do
      file=${section%%:*}
      word=${section#*:}
      if [ ! -e "$session/$file" ] || { [ "$word" != "$section" ] && ! grep -q "$word" "$session/$file"; }; then
        echo "$mode $corner: report $file missing or without '$word'"
        failed=1
      fi
    done
  done
done > "$out/summary.txt"

{
  echo
  echo "worst paths (slack in ns)"
  cat "$out"/*_*/worst_paths.rpt 2>/dev/null
  echo
  echo "station SPEF: $(cat "$out"/constraints/station_spef.* | sort -u | tr '\n' ' ')"
  echo
  [ $failed = 0 ] && echo PASS || echo FAIL
} >> "$out/summary.txt"
cat "$out/summary.txt"
[ $failed = 0 ]
