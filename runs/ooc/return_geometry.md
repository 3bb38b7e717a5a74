# return_geometry, out of context

The unit was synthesized and placed alone with its clock at 100 MHz, a third
above the 75 MHz acc clock, at speed grade 8 with the heap placer. Two seeds
were placed side by side.

```
yosys -p "read_slang rtl/acc/return_geometry.sv --top return_geometry; synth_ecp5 -nowidelut -top return_geometry -json $OUT/return_geometry.json; tee -q -o $OUT/stat.txt stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $OUT/return_geometry.json --out-of-context --placer heap --seed 1 --pre-pack $OUT/clocks.py --report $OUT/report_1.json
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $OUT/return_geometry.json --out-of-context --placer heap --seed 2 --pre-pack $OUT/clocks.py --report $OUT/report_2.json
```

`clocks.py` holds `ctx.addClock("clk", 100)`. Yosys 0.69 and nextpnr-0.11.1
were used, and `$OUT` is a build folder outside the checkout. No
`--timing-allow-fail` was given, and both runs ended with exit status 0.

## Depth and tangent record

The source is the transform of the record that carries depth and two scan
tangents, on top of commit 7b5a06a. The unit no longer reads a beam table.
It interpolates the pose, turns the direction `(a, b, 1)` into the grid frame,
rounds it to 18 bits and only then scales it by the depth. Every rounding is
to nearest with ties to even, and each is built as the kept bits plus a carry
in, taken from the dropped bits and the lowest kept bit, so no rounding adds
a carry chain.

| Figure | Seed 1 | Seed 2 |
|---|---|---|
| Fmax, clk (target 100 MHz) | 135.19 MHz | 139.30 MHz |
| LUT4 (synthesis) | 992 | 992 |
| CCU2C (synthesis) | 551 | 551 |
| TRELLIS_COMB (placed) | 2,286 | 2,286 |
| TRELLIS_FF | 2,645 | 2,645 |
| DP16KD | 0 | 0 |
| MULT18X18D | 11 | 11 |

The 21 products of a return share 11 multipliers over the two clocks of a
return. The synthesized netlist places them as below.

| Products | Per return | Multipliers | Operands |
|---|---|---|---|
| interpolation, `alpha dR` and `alpha dT` | 12 | 6 | alpha 18 s (0 to 65,536), difference 18 s |
| direction, `Ri[k][0] a` and `Ri[k][1] b` | 6 | 3 | rotation 18 s, tangent 14 s |
| depth, `D u[k]` | 3 | 2 | depth 17, direction 18 s |

Worst paths, from the reports. Both run from a direction sum through its
rounding and the 18-bit clamp into the depth multiplier's operand:

```
seed 1   clk-to-q 0.40  sum_y -> rounding carry, 20-bit add, clamp -> depth_operand[0]   7.40 ns (3.11 logic, 4.29 routing)
seed 2   clk-to-q 0.40  sum_z -> rounding carry, 20-bit add, clamp -> depth_operand[0]   7.18 ns (2.86 logic, 4.32 routing)
```

## Before and after

The figures before the change are those of the beam-table unit at grade 8
with the static placer and its default seed, recorded in the earlier version
of this file. The placers differ, so the Fmax figures are not a like-for-like
comparison.

| Figure | Beam table | Depth and tangents |
|---|---|---|
| Fmax, clk | 156.81 MHz | 135.19 and 139.30 MHz |
| LUT4 (synthesis) | 1,134 | 992 |
| CCU2C (synthesis) | 613 | 551 |
| TRELLIS_FF | 2,481 | 2,645 |
| MULT18X18D | 13 | 11 |
| Latency, input register to grid write | 12 clocks | 14 clocks |

The two added clocks hold the depth products. Every stage that holds a
return reports its bank to the hand-off, as before.

## Not checked

Hold timing was not checked. The transform was compared with an independent
implementation of the specification's formulas on 156,000 returns over four
seeds, outside the repository, with no mismatch. The same comparison against
a reference that rounds ties upward failed on 22 of 12,000 returns, so the
comparison does see the tie rule. The unit testbenches in `tb/unit/acc`
still drive the beam-table record, so the geometry, gate and chain benches
do not build against this source.

## flow/ooc.sh

Placed by `flow/ooc.sh` on the source of commit 3ac4394 (heap placer,
router2, speed grade 8, method in `README.md`). Earlier figures in this file
came from other placers, routers or speed grades and are not comparable.

| Clock | Target | Seed 1 | Seed 2 | Result |
|---|---|---|---|---|
| clk | 100 MHz | 118.74 MHz | 123.59 MHz | met |
