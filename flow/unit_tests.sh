#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

# the six unit testbenches run side by side, each with its own log
mkdir -p build
units="lane acc host sram hazard correlator"
declare -A job
for unit in $units; do
    target=test
    [ $unit = acc ] && target=all
    if [ -f tb/unit/$unit/Makefile ]; then
        make --no-print-directory -C tb/unit/$unit $target > build/unit_$unit.log 2>&1 &
        job[$unit]=$!
    fi
done

passed=0
failed=0
for unit in $units; do
    if [ -z "${job[$unit]:-}" ]; then
        echo "unit $unit: tb/unit/$unit/Makefile missing"
        failed=$((failed + 1))
    elif wait ${job[$unit]}; then
        passed=$((passed + 1))
        echo "unit $unit: passed"
    else
        failed=$((failed + 1))
        echo "unit $unit: FAILED, see build/unit_$unit.log"
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
