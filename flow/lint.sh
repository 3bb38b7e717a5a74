#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/lint
mkdir -p $out
files=$(grep -v '^\s*#' flow/rtl_files.txt | tr '\n' ' ')
for file in $files; do [ -f "$file" ] || { echo "lint: $file missing"; exit 1; }; done

# verilator reads the simulation models of the pll and i/o primitives in
# place of the synthesis blackboxes
sim_files=$(echo $files | tr ' ' '\n' | grep -v -e ecp5_blackbox.sv -e 'top/pll.sv' | tr '\n' ' ')
# reset levels are also read as status by the units behind them, so
# SYNCASYNCNET is expected
verilator --lint-only -Wall -Wno-MULTITOP -Wno-SYNCASYNCNET --top-module paita_top \
    rtl/top/sim/ecp5_io_sim.sv rtl/top/sim/pll_sim.sv $sim_files 2>&1 | tee $out/verilator.txt
yosys -q -l $out/slang.txt -p "read_verilog -lib +/ecp5/cells_bb.v +/ecp5/cells_sim.v; read_slang -DSYNTHESIS $files --top paita_top; hierarchy -check -top paita_top"
echo "lint: verilator and read_slang clean on $(echo $files | wc -w) files"
