# Floorplan runs

Every run places and routes the netlist of commit 15922f5, synthesized with
`flow/synth.sh` (17,540 LUT4, 8,284 CCU2C, 470 TRELLIS_DPR16X4, 51,178
flip-flops, 120 DP16KD, 109 MULT18X18D), with the options of `flow/pnr.sh`:
`--speed 8 --placer static --router router2`, no allow-fail option. The
floorplan runs add `--pre-place` with the script of `flow/floorplan.py`.
Runs went up to three side by side on a shared machine, so their times are
only rough.

## Baseline

```
flow/pnr.sh 1
flow/pnr.sh 2
```

| Clock | Target MHz | Seed 1 MHz | Seed 2 MHz |
|---|---|---|---|
| lane_clk | 160 | 107.10 | 155.93 |
| core_clk | 112.5 | 83.44 | 97.94 |
| acc_clk | 75 | 56.73 | 74.83 |
| sram_clk | 125 | 152.09, met | 119.22 |
| qspi_sck | 50 | 114.34, met | 134.83, met |

Seed 1 took 1,613 s and seed 2 1,532 s. Both worst paths of seed 1 are
single nets across the die:

```
lane  lanes[0].receiver.lane_reset -> lanes[3].receiver window LSR   8.65 ns net, (38,29) -> (100,87)
core  hazard.fit.y1.first -> hazard.fit.gradient_magnitude          7.03 ns net, (65,57) -> (25,17)
acc   grid.pass_bank -> grid.banks[0].memory.0.38.ADA1              10.84 ns net, (20,54) -> (87,46)
```

In seed 2 the lane path is the same reset (5.73 ns net), the core path runs
from `frame_valid` to the writer's clock enables (8.91 ns of routing), the
acc path from the grid's fetch valid to its request enables (12.43 ns of
routing), and the sram path from SRAM B's host FIFO to the host's SRAM
side.

## Region constraints on small designs

Two small designs checked what nextpnr-ecp5 0.11 does with regions
(`doc/floorplan.rst` has the table). A region set by `--pre-place` held every
constrained cell of both designs with the static, heap and sa placers. A
region without a multiplier site for a constrained multiplier gave no error
with any placer: static stayed in strict legalisation for 30 minutes, heap
in its analytical placer for 5 and sa in its initial placement for 10, when
each was stopped. LPF `UGROUP` and `REGION` lines were read and ignored, and
`LOCATE UGROUP` failed to parse.

## Floorplan runs

| Run | Regions | Result |
|---|---|---|
| A, seed 1 | every unit in one of eight regions, filled up to 80% | global placement did not converge; stopped at iteration 2,384 after 1,345 s |
| B, seeds 1 and 2 | six regions of `doc/floorplan.rst`, at most 60% | strict legalisation of 48,494 cells did not end; stopped after 1,690 s and 1,164 s |
| C, seeds 1 and 2 | as B, with nextpnr's own carry cells given their chain's region | strict legalisation did not end; both stopped after 880 s |
| D, seed 1 | as C without the two SRAM regions | stopped after 648 s, 4 minutes into legalisation |
| E, seed 1 | as C with the lanes, stream and grid regions only | legalisation did not end; stopped after 971 s, 9 minutes into it |
| F, seeds 1 and 2 | the lanes region of C alone | placed on both seeds; seed 2 routed, seed 1 still routing when stopped |

Run A held every unit in a region sized to its own resources (the correlator
at 79% of its flip-flops, the hazard unit at 78%). Without regions the static
placer reaches its exit condition, less than 10% overlap, after about 580
iterations. With them, the flip-flop overlap stayed between 27% and 34% from
iteration 500 to the end:

```
Info: iter=2384 steplen=2.384116 a=1194.767700 penalty=[1914.77, 1914.77, 1914.77, 1914.77]
Info: overlap: COMB=13.9%, FF=30.1%, RAM=0.0%, MUL=0.0%
```

The static placer's global placement spreads cells by density over the
whole die, and the density inside a region this full probably cannot fall
far enough. The floorplan was therefore cut back to the units behind the critical nets, with
every region at most 60% full (run B). Global placement then converged as
fast as the baseline (iteration 552, 7.4% flip-flop overlap), and the
multipliers and block RAMs were legalised, but legalisation of the logic
cells never finished.

Of the 766 carry chains in the packed design, 491 held a `$nextpnr_CCU2C`
cell, which the packer adds and which carries no hierarchy, beside cells
constrained to a region. A chain is legalised as one macro. Run C gave those
1,964 cells the region of their chain, and legalisation still did not end.
The heap placer, run once on the floorplan of run A for comparison, stopped
with an error on one such cell:

```
ERROR: Unable to find legal placement for cell '$nextpnr_CCU2C_615$CCU2_COMB0' of type 'TRELLIS_COMB' after 10001 attempts
```

Runs E and F narrow the stall down to the stream or grid region, or to two
regions together, because the lanes region alone (run F) legalised within
the two minutes between checks on both seeds. Run D was stopped too early to
decide. Run F is the only floorplan run that
routed:

| Clock | Target MHz | Seed 2 baseline MHz | Seed 2 lanes region MHz |
|---|---|---|---|
| lane_clk | 160 | 155.93 | 179.05, met |
| core_clk | 112.5 | 97.94 | 89.79 |
| acc_clk | 75 | 74.83 | 77.58, met |
| sram_clk | 125 | 119.22 | 138.03, met |
| qspi_sck | 50 | 134.83, met | 137.14, met |

```
lane  lanes[0].receiver.lane_reset -> lanes[1].receiver LSR   4.90 ns net, (34,40) -> (10,38)
core  frame_valid -> writer.oldest_dropped CE                 9.84 ns of routing
acc   grid.clearing -> grid.banks[0].memory.0.18.ADA12        7.84 ns net, (82,47) -> (62,46)
```

The lane reset is still the worst lane path, but its net now stays inside
the region (4.90 ns against 5.73 ns) and the lane clock met its target. The core clock got
worse by 8.15 MHz on the same kind of path as in the baseline (the
writer's enables). Router2 took 758 s against 432 s for baseline seed 2.
Seed 1 of run F placed normally but routed slowly (6,122 overused wires at
router iteration 10, against 910 at the same iteration in the baseline), and
was stopped unfinished after 2,028 s in all, so run F has one seed and the
option stays off.

`flow/floorplan.py --placed` found 4 of the 10,499 constrained cells of run F
outside the region, all lookup tables of the lane clock monitor placed at
columns 50 to 56 and rows 33 to 37, just beyond the region's corner:

```
lanes          10499 placed     4 outside
```

nextpnr therefore does not hold every cell to its region.

## Open

- The cause of the endless legalisation in runs B to E is not known. No
  region was short of sites, as the pre-place script's counts show.
- Run F seed 1 did not finish routing, so the lanes region alone is measured
  on one seed only.
- Four cells of run F lay outside their region, which nextpnr allowed.
- Hold was not checked on any of these runs.
- Seeds 3 and 4 were not run.
