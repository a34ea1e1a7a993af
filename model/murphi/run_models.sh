#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/model"
limit=300
threads=4

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (rumur comes from the apt package rumur)" >&2
    exit 2
  fi
done

mkdir -p "$out"
failed=0

for name in ring_messages ring_pipeline; do
  rumur --threads "$threads" --output "$out/$name.c" "$root/model/murphi/$name.m"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  # a run past the limit counts as a failure, never as a pass
  status=0
  timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1 || status=$?
  summary=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')

  if [ "$status" -eq 124 ]; then
    echo "$name: FAIL, stopped after $limit s"
    failed=1
  elif [ "$status" -ne 0 ] || ! grep -q 'No error found' "$out/$name.log"; then
    echo "$name: FAIL, $summary"
    grep -E 'error|failed' "$out/$name.log" | grep -v '^Status' | head -n 5 || true
    echo "trace in $out/$name.log"
    failed=1
  else
    echo "$name: PASS, $summary"
  fi
done

exit "$failed"
