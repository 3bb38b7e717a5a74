#!/usr/bin/env bash
# usage: protocol/run.sh [model.m ...]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${PROTOCOL_BUILD:-$root/build/protocol}
limit=${PROTOCOL_TIME_LIMIT:-300}
threads=${PROTOCOL_THREADS:-2}

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "error: $tool not found (rumur is the Debian package rumur)" >&2
    exit 2
  fi
done

if [ $# -gt 0 ]; then
  models=("$@")
else
  models=("$root"/protocol/*.m)
fi
mkdir -p "$out"

failed=0
for model in "${models[@]}"; do
  name=$(basename "$model" .m)
  if [ ! -f "$model" ]; then
    echo "$name: FAIL, no such model" >&2
    failed=1
    continue
  fi

  rumur --threads "$threads" --output "$out/$name.c" "$model"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread

  status=0
  timeout "$limit" "$out/$name" >"$out/$name.log" 2>&1 || status=$?
  summary=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired in [0-9]+s' "$out/$name.log" | tail -1 || true)

  if [ "$status" -eq 124 ]; then
    echo "$name: FAIL, time-out after ${limit}s" >&2
    failed=1
  elif [ "$status" -ne 0 ] || ! grep -q '^[[:space:]]*No error found\.' "$out/$name.log" || [ -z "$summary" ]; then
    echo "$name: FAIL (exit $status), see $out/$name.log" >&2
    grep -A2 'error trace for the error' "$out/$name.log" >&2 || true
    failed=1
  else
    echo "$name: pass, $summary"
  fi
done

exit $failed
