#!/bin/bash
# k-induction proof that the split event counter equals the plain one; sby's PASS is the only pass
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
out=${1:-$here/../../build/formal}
mkdir -p "$out"
cp "$here/counter_split.sv" "$here/counter_split.sby" "$out/"
cd "$out"
sby -f counter_split.sby > counter_split.log 2>&1 || true
tail -n 3 counter_split.log
grep -q "DONE (PASS, rc=0)" counter_split.log
