#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
source flow/stage.sh

seed=${1:-$(cat flow/seed)}
floorplan=${FLOORPLAN:-0}
inputs="flow/pnr.sh build/synth/paita_top.json constraints/paita.lpf"
out=build/pnr/seed$seed
if [ "$floorplan" = 1 ]; then
    inputs="$inputs flow/floorplan.py"
    out=build/pnr/seed$seed-floorplan
fi
heatmap=${HEATMAP:-0}
[ "$heatmap" = 1 ] && inputs="$inputs flow/heatmap.py"

# router1 by default; the heat maps are router2's own
router=${ROUTER:-router1}
if [ "$heatmap" = 1 ] && [ "$router" != router2 ]; then
    echo "pnr: HEATMAP=1 needs ROUTER=router2"
    exit 2
fi
mkdir -p $out
hash=$(stage_hash $inputs; echo $seed $floorplan $heatmap $router)
if stage_current $out/inputs.sha "$hash" $out/report.json $out/paita_top.config $out/pnr.rc; then
    echo "pnr: seed $seed inputs unchanged, keeping $out"
    cat $out/summary.txt
    exit $(cat $out/pnr.rc)
fi
rm -f $out/inputs.sha

# region constraints, checked against the netlist before nextpnr starts
place_options=()
if [ "$floorplan" = 1 ]; then
    if ! python3 flow/floorplan.py build/synth/paita_top.json $out/floorplan_place.py > $out/floorplan.txt; then
        echo "pnr: floorplan does not fit the netlist"
        exit 1
    fi
    place_options=(--pre-place $out/floorplan_place.py)
fi

# router2 congestion maps per iteration, with the placed net boxes to read them by
route_options=()
if [ "$heatmap" = 1 ]; then
    rm -rf $out/heat
    mkdir -p $out/heat
    route_options=(--router2-heatmap $out/heat/router2 --pre-route flow/heatmap.py)
fi

start=$(date +%s)
PNR_NET_DUMP=$out/placed_nets.tsv nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json build/synth/paita_top.json --lpf constraints/paita.lpf \
    --placer heap --router $router --seed $seed "${place_options[@]}" "${route_options[@]}" \
    --report $out/report.json --detailed-timing-report \
    --sdf $out/paita_top.sdf --write $out/routed.json \
    --textcfg $out/paita_top.config -l $out/nextpnr.log > /dev/null 2>&1
rc=$?
echo $rc > $out/nextpnr.rc
echo "pnr: seed $seed nextpnr exit $rc after $(( $(date +%s) - start )) s"

python3 flow/timing_summary.py $out | tee $out/summary.txt
python3 flow/setup_paths.py $out --paths 3 > $out/setup.txt 2>&1
[ $? -ne 2 ] || { echo "pnr: setup listing could not run, see $out/setup.txt"; rc=1; }
tail -n 1 $out/setup.txt | tee -a $out/summary.txt
python3 flow/cdc_report.py $out > $out/crossings.txt
python3 flow/cdc_check.py $out > $out/cdc.txt 2>&1 || [ $rc -ne 0 ] || rc=1
tail -n 1 $out/cdc.txt | tee -a $out/summary.txt
python3 flow/hold_check.py $out > $out/hold.txt 2>&1 || [ $rc -ne 0 ] || rc=1
tail -n 1 $out/hold.txt | tee -a $out/summary.txt
[ -s $out/routed.json ] && python3 flow/placement_png.py $out/routed.json $out/placement.png
if [ "$floorplan" = 1 ] && [ -s $out/routed.json ] &&
        ! python3 flow/floorplan.py build/synth/paita_top.json --regions $out/floorplan_place.json \
            --placed $out/routed.json > $out/floorplan_placed.txt; then
    echo "pnr: cells placed outside their regions, see $out/floorplan_placed.txt"
    rc=1
fi
if [ "$heatmap" = 1 ] && ! python3 flow/heatmap.py $out > $out/heatmap.txt 2>&1; then
    echo "pnr: heat maps could not be read, see $out/heatmap.txt"
    rc=1
fi
echo $rc > $out/pnr.rc
echo "$hash" > $out/inputs.sha
exit $rc
