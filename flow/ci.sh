#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
start=$(date +%s)

# synthesis and packing run beside the testbench, because each takes one core
# for several minutes
( make --no-print-directory synth && make --no-print-directory pack ) > build/ci/implementation.log 2>&1 &
implementation=$!

passed=0
failed=0
failures=()
for stage in lint test-model test-units tb mutants; do
    stage_start=$(date +%s)
    if make --no-print-directory $stage; then
        passed=$((passed + 1))
        echo "ci: $stage passed in $(( $(date +%s) - stage_start )) s"
    else
        failed=$((failed + 1))
        failures+=($stage)
        echo "ci: $stage FAILED in $(( $(date +%s) - stage_start )) s"
    fi
done

if wait $implementation; then
    passed=$((passed + 1))
    echo "ci: synth and pack passed"
else
    failed=$((failed + 1))
    failures+=(synth-pack)
    echo "ci: synth and pack FAILED"
fi
tail -40 build/ci/implementation.log

echo "ci: total $(( $(date +%s) - start )) s, failed stages: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
