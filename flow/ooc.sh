#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
source flow/stage.sh

# out-of-context targets, a third above each device clock
declare -A target=([lane]=213 [sram]=167 [core]=150 [acc]=100 [qspi]=67 [ref]=33)

# OOC_TARGETS (for example "acc=1000") can raise a target, never lower one
for item in ${OOC_TARGETS:-}; do
    domain=${item%%=*}
    value=${item#*=}
    if [ -z "${target[$domain]:-}" ] || ! awk "BEGIN { exit !($value >= ${target[$domain]}) }"; then
        echo "ooc: $item does not raise a known target"
        exit 2
    fi
    target[$domain]=$value
done

# name, top, parameters, clock ports with their domains, sources.
# qspi_cs_n clocks the count of refused transactions and is timed as a
# quad-SPI clock, because nextpnr would otherwise give it a derived 12 MHz
units="
clock_monitor     clock_monitor    -             lane_clk:lane,acc_clk:acc
    rtl/common/reset_sync.sv rtl/common/sync_bits.sv rtl/lane/clock_monitor.sv
frame_gate        frame_gate       -             clk:acc
    rtl/common/sync_bits.sv rtl/acc/frame_gate.sv
grid_accumulator  grid_accumulator -             clk:acc,core_clk:core
    rtl/top/ecp5_blackbox.sv rtl/common/hold_buffer.sv rtl/common/async_fifo.sv rtl/common/reset_sync.sv
    rtl/common/sync_bits.sv rtl/acc/grid_accumulator.sv
hazard_unit       hazard_unit      -             core_clk:core
    rtl/correlator/correlator_blackbox.sv rtl/common/reset_copy.sv rtl/hazard/hazard_pkg.sv
    rtl/hazard/hazard_delay.sv rtl/hazard/hazard_divide.sv rtl/hazard/hazard_fit.sv
    rtl/hazard/hazard_moment.sv rtl/hazard/hazard_multiply.sv rtl/hazard/hazard_operand.sv
    rtl/hazard/hazard_product.sv rtl/hazard/hazard_root.sv rtl/hazard/hazard_sum.sv
    rtl/hazard/hazard_window.sv rtl/hazard/hazard_unit.sv
lane_merge        lane_merge       -             lane_clk:lane,acc_clk:acc
    rtl/common/async_fifo.sv rtl/common/reset_sync.sv rtl/common/sync_bits.sv rtl/lane/lane_merge.sv
lane_receiver     lane_receiver    -             lane_clk:lane
    rtl/lane/decoder_8b10b.sv rtl/lane/lane_receiver.sv
peak_fit          peak_fit         -             clk:core
    rtl/correlator/peak_fit.sv
qspi_target       qspi_target      -             qspi_sck:qspi,qspi_cs_n:qspi,sram_clk:sram
    rtl/common/async_fifo.sv rtl/common/reset_sync.sv rtl/common/sync_bits.sv rtl/host/qspi_target.sv
register_file     register_file    -             core_clk:core,acc_clk:acc,lane_clk:lane
    rtl/top/ecp5_blackbox.sv rtl/common/hold_buffer.sv rtl/common/sync_bits.sv rtl/host/pose_table_ram.sv
    rtl/host/register_file.sv
result_writer     result_writer    -             core_clk:core
    rtl/host/result_writer.sv
return_geometry   return_geometry  -             clk:acc
    rtl/acc/return_geometry.sv
sram_controller_a sram_controller  CLIENT_SET=0  sram_clk:sram,core_clk:core
    rtl/common/async_fifo.sv rtl/common/pulse_sync.sv rtl/common/reset_sync.sv rtl/common/reset_copy.sv
    rtl/common/sync_bits.sv rtl/sram/head_buffer.sv rtl/sram/return_buffer.sv rtl/sram/sram_controller.sv
sram_controller_b sram_controller  CLIENT_SET=1  sram_clk:sram,core_clk:core
    rtl/common/async_fifo.sv rtl/common/pulse_sync.sv rtl/common/reset_sync.sv rtl/common/reset_copy.sv
    rtl/common/sync_bits.sv rtl/sram/head_buffer.sv rtl/sram/return_buffer.sv rtl/sram/sram_controller.sv
ssd_correlator    ssd_correlator   -             core_clk:core
    rtl/top/ecp5_blackbox.sv rtl/common/hold_buffer.sv
    rtl/correlator/correlator_blackbox.sv rtl/common/reset_copy.sv rtl/correlator/delay_line.sv
    rtl/correlator/minimum_search.sv rtl/correlator/offset_accumulator.sv rtl/correlator/pass_sequencer.sv
    rtl/correlator/peak_fit.sv rtl/correlator/product_array.sv rtl/correlator/product_multiplier.sv
    rtl/correlator/score_unit.sv rtl/correlator/ssd_correlator.sv rtl/correlator/strip_buffer.sv
    rtl/correlator/strip_fetch.sv rtl/correlator/template_capture.sv
"

# parse the unit table
declare -A top parameters clocks sources
names=()
name=""
while read -r first rest; do
    [ -n "$first" ] || continue
    if [[ $first == rtl/* ]]; then
        sources[$name]+=" $first $rest"
    else
        name=$first
        read -r top[$name] parameters[$name] clocks[$name] <<< "$rest"
        names+=($name)
    fi
done <<< "$units"

selected=("$@")
[ ${#selected[@]} -gt 0 ] || selected=("${names[@]}")
for name in "${selected[@]}"; do
    if [ -z "${top[$name]:-}" ]; then
        echo "ooc: no unit named $name"
        exit 2
    fi
    for file in ${sources[$name]}; do
        grep -qx "$file" flow/rtl_files.txt || { echo "ooc: $name source $file is not in flow/rtl_files.txt"; exit 2; }
    done
done

seeds=${OOC_SEEDS:-1 2}
slots=${OOC_JOBS:-2}
[[ $slots =~ ^[1-9][0-9]*$ ]] || { echo "ooc: OOC_JOBS must be a positive count"; exit 2; }
limit=${OOC_TIMEOUT:-5400}
mkdir -p build/ooc

# yosys takes a slot as nextpnr does
wait_for_slot() {
    while [ "$(jobs -rp | wc -l)" -ge $slots ]; do wait -n; done
}

synthesize() {
    local name=$1 out=build/ooc/$1
    local options="-DSYNTHESIS"
    [ "${parameters[$name]}" = - ] || options="$options -G ${parameters[$name]}"
    local script="read_slang $options ${sources[$name]} --top ${top[$name]};
        synth_ecp5 -nowidelut -top ${top[$name]};
        write_json $out/netlist.json;
        tee -q -o $out/stat.txt stat;
        check -assert"
    local hash=$( { stage_hash ${sources[$name]}; echo "$script"; } | sha256sum | cut -d' ' -f1)
    mkdir -p $out
    if stage_current $out/inputs.sha "$hash" $out/netlist.json $out/stat.txt; then
        echo "ooc: $name netlist unchanged"
        return 0
    fi
    rm -f $out/inputs.sha
    if ! yosys -q -l $out/yosys.log -p "$script" > /dev/null 2>&1; then
        echo "ooc: $name synthesis failed, see $out/yosys.log"
        rm -f $out/netlist.json
        return 1
    fi
    echo "$hash" > $out/inputs.sha
}

place() {
    local name=$1 seed=$2 run=build/ooc/$1/seed$2
    local netlist=build/ooc/$1/netlist.json
    local clock_args=() constraints="" port domain
    for port in ${clocks[$name]//,/ }; do
        domain=${port#*:}
        port=${port%%:*}
        constraints+="ctx.addClock(\"$port\", ${target[$domain]})"$'\n'
        clock_args+=(--clock "$port=${target[$domain]}")
    done

    local options="--85k --package CABGA381 --speed 8 --out-of-context --placer heap --router router1 --seed $seed"
    local hash=$( { stage_hash $netlist; echo "$options"; echo "$constraints"; } | sha256sum | cut -d' ' -f1)
    mkdir -p $run
    if ! stage_current $run/inputs.sha "$hash" $run/report.json $run/nextpnr.rc; then
        rm -f $run/inputs.sha $run/report.json $run/nextpnr.rc
        printf '%s' "$constraints" > $run/clocks.py
        timeout $limit nextpnr-ecp5 $options --json $netlist --pre-pack $run/clocks.py \
            --report $run/report.json --detailed-timing-report -l $run/nextpnr.log > /dev/null 2>&1
        echo $? > $run/nextpnr.rc
        # a run that left no report is tried again next time
        [ -s $run/report.json ] && echo "$hash" > $run/inputs.sha
    fi

    python3 flow/ooc_check.py run $run --unit $name --seed $seed "${clock_args[@]}" > $run/check.txt
    echo $? > $run/check.rc
    cat $run/check.txt
}

status=0
for name in "${selected[@]}"; do
    for seed in $seeds; do rm -f build/ooc/$name/seed$seed/check.rc build/ooc/$name/seed$seed/figures.txt; done
    wait_for_slot
    synthesize $name || { status=1; continue; }
    for seed in $seeds; do
        wait_for_slot
        place $name $seed &
    done
done
wait

for name in "${selected[@]}"; do
    for seed in $seeds; do
        [ "$(cat build/ooc/$name/seed$seed/check.rc 2>/dev/null)" = 0 ] || status=1
    done
done

python3 flow/ooc_check.py table build/ooc --seeds $seeds --units "${selected[@]}" | tee build/ooc/summary.md
[ ${PIPESTATUS[0]} -eq 0 ] || status=1
echo "ooc: $([ $status -eq 0 ] && echo "every clock met" || echo "FAILED, a clock missed or a run gave no figures")"
exit $status
