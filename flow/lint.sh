#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/lint
mkdir -p $out
files=$(grep -v '^\s*#' flow/rtl_files.txt | tr '\n' ' ')
for file in $files; do [ -f "$file" ] || { echo "lint: $file missing"; exit 1; }; done

verilator --lint-only -Wall -Wno-MULTITOP --top-module paita_top \
    -Irtl/common $(yosys-config --datdir)/ecp5/cells_bb.v $files 2>&1 | tee $out/verilator.txt
yosys -q -l $out/slang.txt -p "read_slang -DSYNTHESIS $files --top paita_top; hierarchy -check -top paita_top"
echo "lint: verilator and read_slang clean on $(echo $files | wc -w) files"
