#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."
source flow/stage.sh

out=build/synth
mkdir -p $out
files=$(grep -v '^\s*#' flow/rtl_files.txt | tr '\n' ' ')
hash=$(stage_hash flow/synth.sh flow/rtl_files.txt $files)
if stage_current $out/inputs.sha "$hash" $out/paita_top.json $out/stat.txt; then
    echo "synth: inputs unchanged, keeping $out/paita_top.json"
else
    rm -f $out/inputs.sha

    # the lane _n ports go after synthesis, because nextpnr takes the complement
    # pad with the LVDS buffer on the positive pad and refuses a second buffer
    yosys -q -l $out/yosys.log -p "
        read_verilog -lib +/ecp5/cells_bb.v +/ecp5/cells_sim.v;
        read_slang -DSYNTHESIS $files --top paita_top;
        synth_ecp5 -nowidelut -top paita_top;
        delete -port paita_top/lane_n paita_top/lane_clk_n;
        opt_clean;
        write_json $out/paita_top.json;
        tee -q -o $out/stat.txt stat;
        check -assert"
    echo "$hash" > $out/inputs.sha
fi

python3 flow/utilization.py $out/stat.txt | tee $out/utilization.txt
