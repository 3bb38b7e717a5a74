#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."
source flow/stage.sh

seed=${1:-$(cat flow/seed)}
out=build/pnr/seed$seed
mkdir -p $out
hash=$(stage_hash flow/pnr.sh build/synth/paita_top.json constraints/paita.lpf; echo $seed)
if stage_current $out/inputs.sha "$hash" $out/report.json $out/paita_top.config; then
    echo "pnr: seed $seed inputs unchanged, keeping $out"
    exit $(cat $out/nextpnr.rc)
fi
rm -f $out/inputs.sha

start=$(date +%s)
nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json build/synth/paita_top.json --lpf constraints/paita.lpf \
    --placer static --router router2 --seed $seed \
    --report $out/report.json --detailed-timing-report \
    --sdf $out/paita_top.sdf --write $out/routed.json \
    --textcfg $out/paita_top.config -l $out/nextpnr.log > /dev/null 2>&1
rc=$?
echo $rc > $out/nextpnr.rc
echo "pnr: seed $seed nextpnr exit $rc after $(( $(date +%s) - start )) s"

python3 flow/timing_summary.py $out | tee $out/summary.txt
python3 flow/cdc_report.py $out > $out/crossings.txt
python3 flow/hold_check.py $out > $out/hold.txt 2>&1 || [ $rc -ne 0 ] || rc=1
tail -n 1 $out/hold.txt | tee -a $out/summary.txt
[ -s $out/routed.json ] && python3 flow/placement_png.py $out/routed.json $out/placement.png
echo "$hash" > $out/inputs.sha
exit $rc
