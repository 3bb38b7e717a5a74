#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
start=$(date +%s)
for stage in lint test-model tb synth pack; do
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

echo "ci: total $(( $(date +%s) - start )) s, failed stages: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
