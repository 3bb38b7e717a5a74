#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
source flow/stage.sh

seed=${1:-$(cat flow/seed)}
floorplan=${FLOORPLAN:-0}
heatmap=${HEATMAP:-0}
out=build/pnr/seed$seed
[ "$floorplan" = 1 ] && out=build/pnr/seed$seed-floorplan

# router1 by default; the heat maps are router2's own
router=${ROUTER:-router1}
if [ "$heatmap" = 1 ] && [ "$router" != router2 ]; then
    echo "pnr: HEATMAP=1 needs ROUTER=router2"
    exit 2
fi
mkdir -p $out

# region constraints, checked against the netlist before nextpnr starts
inputs="build/synth/paita_top.json constraints/paita.lpf"
place_options=()
if [ "$floorplan" = 1 ]; then
    if ! python3 flow/floorplan.py build/synth/paita_top.json $out/floorplan_place.py > $out/floorplan.txt; then
        echo "pnr: floorplan does not fit the netlist"
        exit 1
    fi
    inputs="$inputs $out/floorplan_place.py"
    place_options=(--pre-place $out/floorplan_place.py)
fi

# router2 congestion maps per iteration, with the placed net boxes to read them by
route_options=()
if [ "$heatmap" = 1 ]; then
    inputs="$inputs flow/heatmap.py"
    route_options=(--router2-heatmap $out/heat/router2 --pre-route flow/heatmap.py)
fi

# only nextpnr's own inputs key its result, because the checks below read
# their rules afresh on every call and must never return an old verdict
options=(--85k --package CABGA381 --speed 8
    --json build/synth/paita_top.json --lpf constraints/paita.lpf
    --placer heap --router $router --seed $seed "${place_options[@]}" "${route_options[@]}"
    --report $out/report.json --detailed-timing-report
    --sdf $out/paita_top.sdf --write $out/routed.json
    --textcfg $out/paita_top.config -l $out/nextpnr.log)
hash=$(stage_hash $inputs; echo "${options[*]}")
if stage_current $out/inputs.sha "$hash" $out/report.json $out/routed.json $out/paita_top.sdf \
        $out/paita_top.config $out/nextpnr.log $out/nextpnr.rc; then
    echo "pnr: seed $seed nextpnr inputs unchanged, keeping its result in $out (exit $(cat $out/nextpnr.rc))"
else
    rm -rf $out/inputs.sha $out/report.json $out/routed.json $out/paita_top.sdf $out/paita_top.config \
        $out/nextpnr.log $out/nextpnr.rc $out/placed_nets.tsv $out/floorplan_place.sites $out/heat
    [ "$heatmap" = 1 ] && mkdir -p $out/heat
    start=$(date +%s)
    PNR_NET_DUMP=$out/placed_nets.tsv nextpnr-ecp5 "${options[@]}" > /dev/null 2>&1
    echo $? > $out/nextpnr.rc
    echo "pnr: seed $seed nextpnr exit $(cat $out/nextpnr.rc) after $(( $(date +%s) - start )) s"
    echo "$hash" > $out/inputs.sha
fi
rc=$(cat $out/nextpnr.rc)

rm -f $out/pnr.rc $out/summary.txt $out/setup.txt $out/crossings.txt $out/cdc.txt $out/hold.txt \
    $out/placement.png $out/floorplan_placed.txt $out/heatmap.txt

python3 flow/timing_summary.py $out | tee $out/summary.txt
[ ${PIPESTATUS[0]} -eq 0 ] || { echo "pnr: timing summary could not run"; rc=1; }
python3 flow/setup_paths.py $out --paths 3 > $out/setup.txt 2>&1
[ $? -ne 2 ] || { echo "pnr: setup listing could not run, see $out/setup.txt"; rc=1; }
tail -n 1 $out/setup.txt | tee -a $out/summary.txt
python3 flow/cdc_report.py $out > $out/crossings.txt || { echo "pnr: crossing report could not run"; rc=1; }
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
exit $rc
