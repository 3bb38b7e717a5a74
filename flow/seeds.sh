#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

committed=$(cat flow/seed)
pids=()
for seed in $committed 2 3 4; do
    flow/pnr.sh $seed > build/pnr-seed$seed.out 2>&1 &
    pids+=($!)
done

status=0
for pid in "${pids[@]}"; do wait $pid || status=1; done
for seed in $committed 2 3 4; do cat build/pnr-seed$seed.out; done
exit $status
