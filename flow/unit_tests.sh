#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build
passed=0
failed=0
for unit in lane acc host sram hazard correlator; do
    [ -f tb/unit/$unit/Makefile ] || { echo "unit tests: tb/unit/$unit/Makefile missing"; failed=$((failed + 1)); continue; }
    target=test
    [ $unit = acc ] && target=all
    if make --no-print-directory -C tb/unit/$unit $target > build/unit_$unit.log 2>&1; then
        passed=$((passed + 1))
        echo "unit $unit: passed"
    else
        failed=$((failed + 1))
        echo "unit $unit: FAILED, see build/unit_$unit.log"
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
