# frame_gate, out of context

The unit was synthesized and placed alone at a 100 MHz target, a third above
the 75 MHz acc clock. `sync_bits` comes along for the commit request.

```
yosys -p "read_slang rtl/common/sync_bits.sv rtl/acc/frame_gate.sv --top frame_gate; synth_ecp5 -nowidelut -top frame_gate -json build/acc/frame_gate/frame_gate.json"
nextpnr-ecp5 --85k --package CABGA381 --json build/acc/frame_gate/frame_gate.json --out-of-context --placer static --pre-pack build/acc/clocks_acc.py --report build/acc/frame_gate/report.json --timing-allow-fail
```

`clocks_acc.py` holds `ctx.addClock("clk", 100)`. No `--speed` was given, so
nextpnr timed its default speed grade, which is slower than the -8 part.
The same netlist placed with `--speed 8` reaches 151.63 MHz.

| Figure | Value |
|---|---|
| Fmax, clk | 121.02 MHz (target 100 MHz) |
| LUT4 (synthesis) | 1,784 |
| CCU2C (synthesis) | 806 |
| TRELLIS_COMB (placed) | 3,726 |
| TRELLIS_FF | 1,792 |
| DP16KD | 0 |
| MULT18X18D | 0 |

Worst path, from the report, is the relock test of the evaluate clock (the
marker epoch against the timebase, then the choice of the marker's epoch):

```
clk-to-q   0.52   0.52  timebase_head_epoch register
logic      0.89   2.78  CCU2C chain, relock difference
logic      0.89   5.16  CCU2C chain, magnitude above 64
logic      0.24   8.13  three LUT levels, relock choice
setup      0.00   8.26  eval_marker_epoch
```

The gate handles an event in two clocks, an evaluate clock that computes
every comparison from the state and registers it, and an apply clock that
updates the state. Most fixes moved work from the apply clock into the
evaluate clock, or kept a derived value in a register so that no path has two
carry chains in series.

## Fixes

| Run | Worst path | Change | Fmax |
|---|---|---|---|
| 1 | frame number modulo 3, built as an adder and a divider | residue from a tree of base-4 digits, slot numbers kept in registers | 41.23 MHz |
| 2 | return classification into the per-frame counters | each frame entry increments on its own enable | 80.35 MHz |
| 3 | 32-bit window comparison in the apply clock | window bounds kept relative to head time, signs taken in the evaluate clock | 87.10 MHz |
| 4 | lane flags selected by the event lane in the apply clock | selection moved to the evaluate clock | 86.25 MHz |
| 5 | next frame number added, then compared | next and second frame numbers kept in registers | 90.54 MHz |
| 6 | borrow of the close threshold into the lane comparisons | close thresholds kept in whole epochs, rounded up | 91.60 MHz |
| 7 | four-operand sums when the first frame is found | frame bounds built one add per step during the search | 98.14 MHz |
| 8 | commit check of the evaluate clock | none needed | 112.56 MHz |
| 9 | relock test, above, after the ready was gated by reset and a lane domain reset input was added | none needed | 121.02 MHz |

The Fmax in each row is that of the run that showed the path in the row, so
the change in a row produced the figure of the next row. A change that only
renamed two functions moved the figure by 4%, so small differences between
runs are placement noise.

The placed size is well above the 1,500 LUTs that the requirements estimate
for the lane concentrator and frame gate together. The per-frame 32-bit
accepted and dropped counts, the six lanes' close comparisons for two frames
and the three pose slot headers take most of it.

Hold timing was not checked in these runs.

## Rerun at grade 8

The source has not changed since these runs. It was synthesized again at
commit 9e42db4 with the commands above and placed with `--speed 8`. Fmax
was 151.63 MHz and every cell count matched the table, so the figures above
still stand. Hold timing was not checked.

## flow/ooc.sh

Placed by `flow/ooc.sh` on the source of commit 3ac4394 (heap placer,
router2, speed grade 8, method in `README.md`). Earlier figures in this file
came from other placers, routers or speed grades and are not comparable.

| Clock | Target | Seed 1 | Seed 2 | Result |
|---|---|---|---|---|
| clk | 100 MHz | 84.96 MHz | 110.55 MHz | missed |

The unit misses on seed 1. The worst path runs from `apply_phase` into the
enable of `return_time`, 11.77 ns of which 10.30 ns routing, and on seed 2
from `apply_phase` through a carry chain into the run state, 9.05 ns of which
7.75 ns routing. Both seeds meet the 75 MHz acc clock. The unit was not
changed here.

The figures above predate commit 309ddf1, which gave the evaluate stage its
own phase flop. The unit was placed again by `flow/ooc.sh` on the source of
commit c86686e, unchanged:

| Clock | Target | Seed 1 | Seed 2 | Result |
|---|---|---|---|---|
| clk | 100 MHz | 114.27 MHz | 102.38 MHz | met |

Both seeds now meet 100 MHz. Seed 1 still ends in the enable of
`return_time` behind `apply_phase` (8.75 ns, 7.28 ns routing). Seed 2 ends
in a carry chain behind `return_valid` and `return_ready`, with a 4.39 ns
route across the unit (9.77 ns, 8.48 ns routing), so its margin is 2.3%.
Hold timing was not checked.
