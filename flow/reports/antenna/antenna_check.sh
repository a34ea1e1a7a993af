#!/bin/bash
# GDS antenna check with the metal and gates inside every cell and macro, on a run-time copy of the kit's
# antenna deck made stricter: a diffusion (a driver or a diode) counts for a gate only from the metal layer at
# which it joins the gate's net, and then only if its area is over 0.16 um2; every gate is judged against the
# limit without a diode (Ant.b, 200 on metal; Ant.d, 20 on vias). The kit's deck as installed counts a
# driver that only a higher metal joins.
#
# usage: antenna_check.sh GDS TOPCELL OUT_DIR [--threads N] [--stand RATIO] [--odb ODB] [--cell-odb CELL=ODB ...]
# Markers whose ratio is at most RATIO (default 220, against the limit of 200) are listed as standing; any
# other marker, a deck that can't be made, a run that does not end or a report that can't be read fails.
# With --odb, the instance under each marker is named in markers_named.tsv; a marker that the deck reports
# inside a block's cell is named from that cell's database (--cell-odb).
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
if [ $# -lt 3 ]; then
  echo "usage: $0 GDS TOPCELL OUT_DIR [--threads N] [--stand RATIO] [--odb ODB] [--cell-odb CELL=ODB ...]"
  exit 2
fi
gds=$(readlink -f "$1")
top=$2
out=$(mkdir -p "$3" && cd "$3" && pwd)
shift 3
threads=4
stand=220
odb=
cell_odbs=
while [ $# -gt 0 ]; do
  case $1 in
    --threads) threads=$2; shift ;;
    --stand) stand=$2; shift ;;
    --odb) odb=$2; shift ;;
    --cell-odb) cell_odbs="$cell_odbs $2"; shift ;;
    *) echo "unknown option $1"; exit 2 ;;
  esac
  shift
done
fail() {
  echo "FAIL antenna: $*" | tee "$out/summary.txt"
  exit 1
}
rm -f "$out/strict.drc" "$out/antenna.lyrdb" "$out/klayout.log" "$out/summary.txt" "$out/markers.tsv" \
  "$out/markers_named.tsv" "$out/name_markers.log"
test -s "$gds" || fail "no GDS $gds"
command -v klayout >/dev/null || fail "klayout not found"
deck=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
test -f "$deck/antenna.drc" || fail "no antenna deck in $deck"

# the three edits; each must change the deck, or the copy would not be the stricter one
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck'|" "$deck/antenna.drc" > "$out/strict.drc"
for pattern in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck'"; do
  grep -qF "$pattern" "$out/strict.drc" || fail "the deck copy lacks: $pattern"
done

start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  -rd threads="$threads" > "$out/klayout.log" 2>&1
status=$?
echo "klayout exit $status after $(( $(date +%s) - start )) s" >> "$out/klayout.log"
[ $status -eq 0 ] || fail "klayout exit $status (see $out/klayout.log)"
grep -q "Executing rule Ant.i" "$out/klayout.log" || fail "the deck did not reach its last rule"

"${PYTHON_EXE:-python3}" "$root/flow/reports/antenna/antenna_markers.py" "$out/antenna.lyrdb" --gds "$gds" --top "$top" \
  --stand "$stand" --markers "$out/markers.tsv" > "$out/summary.txt"
status=$?
cat "$out/summary.txt"
if [ -n "$odb" ] && [ -s "$out/markers.tsv" ] && [ "$(wc -l < "$out/markers.tsv")" -gt 1 ]; then
  ODB=$odb CELL_ODBS=$cell_odbs MARKERS=$out/markers.tsv OUT=$out/markers_named.tsv \
    openroad -exit -no_splash "$root/flow/reports/antenna/name_markers.tcl" > "$out/name_markers.log" 2>&1 \
    || { echo "FAIL antenna: markers not named (see $out/name_markers.log)"; exit 1; }
  cut -f1,5,7,8 "$out/markers_named.tsv" | sort -u -k3,3 | sed 's/^/  /'
fi
exit $status
