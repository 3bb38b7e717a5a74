#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/pack
mkdir -p $out
nextpnr-ecp5 --85k --package CABGA381 --speed 8 \
    --json build/synth/paita_top.json --lpf constraints/paita.lpf \
    --pack-only --report $out/report.json -l $out/nextpnr.log

python3 flow/utilization.py --report $out/report.json | tee $out/utilization.txt
