#!/bin/bash
# The GDS antenna check (flow/reports/antenna/antenna_check.sh) on three small layouts made from the kit's
# cells (tests/antenna/make_layouts.py): it must fail a gate joined to a large plate with no diode, fail it
# with a diode that joins only through a higher metal, and pass it with a diode joined on the plate's layer.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/tests/antenna
rm -rf "$out"
mkdir -p "$out"
"${PYTHON_EXE:-python3}" "$root/tests/antenna/make_layouts.py" "$out" || { echo "FAIL antenna test: layouts not made"; exit 1; }
status=0
for case in bad:1 late:1 good:0; do
  name=${case%:*}
  want=${case#*:}
  bash "$root/flow/reports/antenna/antenna_check.sh" "$out/$name.gds" antenna_case "$out/$name" --threads 2 > "$out/$name.log" 2>&1
  got=$?
  tail -1 "$out/$name.log"
  if [ "$got" != "$want" ]; then
    echo "FAIL antenna test: $name.gds gave exit $got, expected $want"
    status=1
  fi
done
[ $status -eq 0 ] && echo "PASS antenna test: bad.gds and late.gds fail, good.gds passes"
exit $status
