#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

seed=${1:-$(cat flow/seed)}
run=${PNR_DIR:-build/pnr}/seed$seed
if [ ! -s $run/paita_top.config ] || [ ! -s $run/nextpnr.rc ]; then
    echo "bitstream: $run holds no routed design, run make pnr first"
    exit 2
fi

mkdir -p build/bitstream
out=build/bitstream/paita_top-seed$seed.bit
if ! ecppack --compress $run/paita_top.config $out; then
    echo "bitstream: ecppack failed on $run/paita_top.config"
    exit 2
fi
echo "bitstream: $out, $(stat -c %s $out) bytes, from $run"

# a bitstream of a run that misses timing is packed but not a release
rc=$(cat $run/nextpnr.rc)
if [ "$rc" != 0 ]; then
    echo "bitstream: seed $seed did not meet every constraint (nextpnr exit $rc)"
    exit 1
fi
