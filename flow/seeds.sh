#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

committed=$(cat flow/seed)
others=$(for seed in 1 2 3 4 5; do [ $seed != $committed ] && echo $seed; done | head -n 3)
declare -A job result
for seed in $committed $others; do
    flow/pnr.sh $seed > build/pnr-seed$seed.out 2>&1 &
    job[$seed]=$!
done
for seed in $committed $others; do
    wait ${job[$seed]}
    result[$seed]=$?
done

# a seed passes when timing, hold, pin budgets and crossings all pass, and
# the release needs the committed seed and at least one other
passed_others=0
for seed in $committed $others; do
    cat build/pnr-seed$seed.out
    echo "seeds: seed $seed flow/pnr.sh exit ${result[$seed]}"
    if [ $seed != $committed ] && [ ${result[$seed]} = 0 ]; then
        passed_others=$((passed_others + 1))
    fi
done
echo "seeds: committed seed $committed exit ${result[$committed]}, $passed_others of 3 others passed"
[ ${result[$committed]} = 0 ] && [ $passed_others -ge 1 ]
