#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

# every release stage runs, and the summary names those that failed
mkdir -p build/release
results=()
status=0

stage() {
    local name=$1
    shift
    echo "release: $name"
    if "$@" > build/release/$name.log 2>&1; then
        results+=("$name: passed")
    else
        results+=("$name: FAILED, see build/release/$name.log")
        status=1
    fi
}

stage ci flow/ci.sh
stage seeds flow/seeds.sh
stage bitstream flow/bitstream.sh
stage ooc flow/ooc.sh
stage testbench make --no-print-directory -C tb release netlist icarus
stage model make --no-print-directory model
stage accuracy make --no-print-directory accuracy

printf 'release: %s\n' "${results[@]}"
exit $status
