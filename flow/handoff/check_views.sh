#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
usage="usage: $0 OUT_DIR --views DIR --odb FILE --netlist FILE --station-views DIR
  [--spef-dir DIR] [--corners 'slow fast typ'] [--tolerance NS] [--jobs N] [--cpus LIST]"

if [ $# -lt 1 ]; then
  echo "$usage"
  exit 2
fi
out=$(mkdir -p "$1" && cd "$1" && pwd)
shift
views=
odb=
netlist=
station_views=
spef_dir=
corners="slow fast typ"
tolerance=0.020
jobs=2
cpus=
while [ $# -gt 0 ]; do
  case $1 in
    --views) views=$2; shift ;;
    --odb) odb=$2; shift ;;
    --netlist) netlist=$2; shift ;;
    --station-views) station_views=$2; shift ;;
    --spef-dir) spef_dir=$2; shift ;;
    --corners) corners=$2; shift ;;
    --tolerance) tolerance=$2; shift ;;
    --jobs) jobs=$2; shift ;;
    --cpus) cpus=$2; shift ;;
    *) echo "unknown option $1"; echo "$usage"; exit 2 ;;
  esac
  shift
done

rm -rf "$out"/view_* "$out"/block_* "$out"/*.log "$out/summary.txt" "$out/differences.tsv"
fail() {
  echo "$1"
  echo "FAIL" | tee "$out/summary.txt"
  exit 1
}

# tools and inputs
for tool in sta openroad python3 ${cpus:+taskset}; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
[ -n "$views" ] && [ -n "$odb" ] && [ -n "$netlist" ] && [ -n "$station_views" ] || fail "$usage"
spef_dir=${spef_dir:-$views}
sdc=
for file in $(python3 -c "import tomllib; print(' '.join(tomllib.load(open('$root/signoff/drumlin_tas.toml', 'rb'))['mode'][0]['sdc']))"); do
  sdc="$sdc $root/$file"
done
for file in "$odb" "$netlist" /opt/signoff/sdc.tcl $sdc; do
  [ -s "$file" ] || fail "missing input $file"
done
# the block's SPEF by the views' names or by sign-off's corner names
spef_file() {
  local name
  name=$(dict="slow:slow_1p08V_125C fast:fast_1p32V_m40C typ:typ_1p20V_25C"; for pair in $dict; do [ ${pair%%:*} = $1 ] && echo ${pair#*:}; done)
  if [ -s "$spef_dir/drumlin_tas_$1.spef" ]; then
    echo "$spef_dir/drumlin_tas_$1.spef"
  else
    echo "$spef_dir/$name.spef"
  fi
}
for corner in $corners; do
  for file in "$views/drumlin_tas_$corner.lib" "$(spef_file $corner)" "$station_views/tas_station_$corner.lib"; do
    [ -s "$file" ] || fail "missing input $file"
  done
done

# wrapper around the view, with the block's own ports
python3 - "$netlist" "$out/wrapper.v" <<'EOF' || fail "no port list in $netlist"
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r"^module drumlin_tas\b.*?;(.*?)^\s*(wire|sg13g2|tas_station|assign|endmodule)", text, re.S | re.M)
ports = re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", header.group(1), re.M)
if not ports:
    sys.exit(1)
with open(sys.argv[2], "w") as wrapper:
    wrapper.write("module drumlin_tas_wrapper (%s);\n" % ", ".join(name for _, _, name in ports))
    for direction, width, name in ports:
        wrapper.write("  %s %s%s;\n" % (direction, width + " " if width else "", name))
    wrapper.write("  drumlin_tas u_block (%s);\nendmodule\n" % ", ".join(".%s(%s)" % (name, name) for _, _, name in ports))
EOF

# one session for each side and corner
run() {
  local side=$1 corner=$2 tool=sta pin=
  [ $side = block ] && tool=openroad
  [ -z "$cpus" ] || pin="taskset -c $cpus"
  SIDE=$side CORNER=$corner OUT=$out/${side}_$corner SDC="$sdc" ODB=$odb SPEF=$(spef_file $corner) \
    STATION_LIB=$station_views/tas_station_$corner.lib VIEW_LIB=$views/drumlin_tas_$corner.lib WRAPPER=$out/wrapper.v \
    $pin $tool -no_splash -exit -threads 1 "$root/flow/handoff/view_timing.tcl" > "$out/${side}_$corner.log" 2>&1
}

for corner in $corners; do
  for side in block view; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
      wait -n
    done
    run $side $corner &
  done
done
wait

# the view against the block, port by port
python3 - "$out" "$tolerance" $corners <<'EOF'
import os, sys
out, tolerance, corners = sys.argv[1], float(sys.argv[2]), sys.argv[3:]

def table(path):
    rows = {}
    for line in open(path):
        port, check, slack, role, clock, other = line.rstrip("\n").split("\t")
        rows[(port, check)] = (float(slack), role, clock, other)
    return rows

failed = False
lines, worst_lines = [], []
for corner in corners:
    tables = {}
    for side in ("block", "view"):
        path = os.path.join(out, "%s_%s" % (side, corner), "ports.tsv")
        log = os.path.join(out, "%s_%s.log" % (side, corner))
        if not os.path.exists(path) or "SESSION FINISHED" not in open(log).read():
            worst_lines.append("%-4s %s session did not finish, see %s" % (corner, side, log))
            failed = True
        else:
            tables[side] = table(path)
    if len(tables) < 2:
        continue
    block, view = tables["block"], tables["view"]
    if not block:
        worst_lines.append("%-4s no port path in the block" % corner)
        failed = True
    for check in ("setup", "hold"):
        keys = sorted(key for key in set(block) | set(view) if key[1] == check)
        missing = [key[0] for key in keys if key not in view]
        extra = [key[0] for key in keys if key not in block]
        differences = []
        for key in keys:
            if key in block and key in view:
                difference = view[key][0] - block[key][0]
                differences.append((abs(difference), difference, key[0]))
                lines.append("%s\t%s\t%s\t%.4f\t%.4f\t%.4f\t%s" % (corner, check, key[0], block[key][0], view[key][0], difference, block[key][3]))
        differences.sort(reverse=True)
        over = [entry for entry in differences if entry[0] > tolerance]
        worst = differences[0] if differences else (0.0, 0.0, "-")
        worst_lines.append("%-4s %-5s %4d ports, worst view - block %+.3f ns at %s, %d over %.3f, %d without a view arc, %d only in the view"
                           % (corner, check, len(differences), worst[1], worst[2], len(over), tolerance, len(missing), len(extra)))
        for entry in differences[:5]:
            worst_lines.append("       %+.3f  %s" % (entry[1], entry[2]))
        if missing:
            worst_lines.append("       without a view arc: %s" % " ".join(missing[:10]))
        if over or missing or extra:
            failed = True

with open(os.path.join(out, "differences.tsv"), "w") as stream:
    stream.write("corner\tcheck\tport\tblock\tview\tdifference\tregister\n" + "\n".join(lines) + "\n")
worst_lines.append("FAIL" if failed else "PASS")
with open(os.path.join(out, "summary.txt"), "w") as stream:
    stream.write("\n".join(worst_lines) + "\n")
print("\n".join(worst_lines))
sys.exit(1 if failed else 0)
EOF
