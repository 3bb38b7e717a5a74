#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

# flow/pnr.sh keeps an unchanged nextpnr result and checks it again, so the
# routed design and its verdict are those of the sources and rules as they stand
seed=${1:-$(cat flow/seed)}
flow/pnr.sh $seed
verdict=$?
run=build/pnr/seed$seed
[ "${FLOORPLAN:-0}" = 1 ] && run=$run-floorplan
if [ ! -s $run/paita_top.config ]; then
    echo "bitstream: $run holds no routed design"
    exit 2
fi

mkdir -p build/bitstream
out=build/bitstream/paita_top-seed$seed.bit
rm -f $out
if ! ecppack --compress $run/paita_top.config $out; then
    echo "bitstream: ecppack failed on $run/paita_top.config"
    exit 2
fi
echo "bitstream: $out, $(stat -c %s $out) bytes, from $run"

# a bitstream of a run that misses a check is packed but not a release
if [ $verdict != 0 ]; then
    echo "bitstream: seed $seed did not pass every check (flow/pnr.sh exit $verdict)"
    exit 1
fi
