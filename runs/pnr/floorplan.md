# Floorplan runs

Runs A to F place and route the netlist of commit 15922f5, synthesized with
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

## Multiplier regions on commit 3ac4394

Runs G to I place and route the netlist of commit 3ac4394 (36,210 LUT4
equivalents, 54,502 flip-flops, 117 DP16KD, 107 MULT18X18D), byte for byte
the netlist of run 8 in `README.md`, with the heap placer and router2 of
`flow/pnr.sh` and its heat maps:

```
FLOORPLAN=1 HEATMAP=1 flow/pnr.sh SEED
```

The regions hold only the MULT18X18D and ALU54B cells of a unit. The
baseline is run 8, the same netlist and options without regions. Up to four
runs went side by side with the four of run 8 and other work.

| Run | Regions |
|---|---|
| G | product array in eight segments of three multiplier blocks, tap groups 0 to 3 left to right on row 34 and 4 to 7 right to left on row 10; hazard fit on row 58 |
| H | product array on the whole of rows 10 and 34, hazard fit on the whole of row 58 |
| I | product array on columns 2 to 83 of rows 10 and 34, hazard fit on columns 85 to 124 of row 34 and 66 to 124 of row 58 |

### The stall without regions

Seed 1 of run 8 was run again with heat maps and repeated run 8 exactly (the
same placement wirelength, 587,288 at detail iteration 25, and the same
overuse at the router iterations compared, 4,517 at 11, 3,607 at 15 and
3,777 at 19). It was stopped at iteration 22, with
the overuse growing from 3,607 wires at iteration 15 to 4,214.
`flow/heatmap.py` on iteration 19:

```
80% window: columns 34 to 81, rows 23 to 53, 5009 of 7572 (66%) inside both
rows 22 to 45:    5007 (66%)
     4444    4227  correlator.array
     1828    1359  hazard.fit
```

Of the 7,626 units of excess use, the product array has 58% and the hazard
fit 24%, and the window lies around multiplier row 34. On that row the two
units alternate over its whole width (A array, F fit, o other, columns 4 to
119):

```
34 AA..AA...AA..FF...FA..FF...AF..AA...Fo..AA...AA..AF...AA..FF.....AA..FF...oA..AF...oA..AF...AA..FF...AF..AF...AA..AF
```

Seeds 3 and 4 of run 8, which routed, hold about as many of each unit on row
34 (29 array and 18 or 17 fit multipliers), but side by side: the array in
columns 4 to 79 and the fit in columns 82 to 119. The run 7 reading holds on
this netlist. The stall comes from the array's and the fit's multipliers
interleaved on one row, so that their operand and product buses cross in
the same channels.

### Run G

All four seeds placed with 6 to 26% more wire than run 8 (658k, 609k, 634k
and 611k against 586k, 574k, 505k and 486k) and more overuse than run 8 at
every iteration, 1.8 to 10 times as much where they were stopped. They were stopped after 34 minutes, at
iterations 7, 14, 8 and 11 with 13,978, 9,719, 12,304 and 6,879 overused
wires, seeds 2 and 4 rising again. Between 66% and 78% of the excess use is
the array's own nets, in a window of rows 3 to 51 over columns 11 to 74.
The placer put each tap's multiplier in its segment but left its registers
in one block in the middle of the die, so the operands cross it. On seed 2,
tap 35's multiplier sits at (101,10) and its elevation register at (42,24):

```
net  correlator.array.tap[35].elevation[3]   box (42,10)-(101,24)
net  correlator.array.shift_group[4]          box (27,21)-(44,44)    segment of group 4: columns 87 to 110 of row 10
```

### Runs H and I

Run H routed all four seeds, including seeds 1 and 2, on which run 8
diverged. Against run 8 the placements had 11% less wire on seed 1 (520k),
1% more on seed 2 (579k), 3% less on seed 3 (491k) and 11% more on seed 4
(538k). The routes converged slowly, in 55 to 113 iterations against 41 and
48. The last tens of overused wires sat in a few tiles around the array's
rows and belonged to the correlator: on seed 1 to its score unit, pushed
against the top edge above row 10 (columns 87 to 94, rows 4 to 6 at
iteration 75), on seed 2 to the array (columns 42 to 67, rows 26 to 50 at
iteration 58), and on seed 4 to the peak fit and the array (rows 5 to 28 at
iteration 56). The router cleared them with long detours, and every seed
missed the core clock by more than seeds 3 and 4 of run 8:

```
seed 1  core  correlator.scorer.total_next[30]        8.11 ns  (92,5) -> (92,7)
seed 2  core  registers.staging_read_word[3]          7.61 ns  (94,37) -> (66,38)
seed 4  core  correlator.fit.remainder[20]            3.47 ns  (96,20) -> (100,18)
```

Run I puts the two units side by side as seeds 3 and 4 of run 8 had them,
with the array on the left 72 multiplier sites of rows 10 and 34 and the
fit on the right of rows 34 and 58. Seed 4 routed in 49 iterations and came
closest, 0.233 ns short on the core clock (the strip return path of run 8
seed 3, and a register file select). Seeds 1 and 2 diverged like run 8:
their overuse fell to 781 and 548 wires at iterations 22 and 30 and then
rose to 4,833 and 957 when they were stopped. On seed 1 at iteration 30, 77%
of the excess use was the array's own nets in columns 37 to 59 and rows 16
to 47, because the narrower region packs it more densely. Seed 3 was not
run.

Every constrained multiplier of runs H and I was inside its region
(`flow/floorplan.py --placed`). Every routed run met hold on all 103,946
register inputs and passed the crossing check, and the quad-SPI pins miss
the setup side of their budget as in run 8.

| Seed | Regions | Router iterations | Overused wires at the end | lane_clk | core_clk | acc_clk | sram_clk | qspi_sck |
|---|---|---|---|---|---|---|---|---|
| 1 | none (run 8) | stopped at 28 | 8,362 | | | | | |
| 2 | none (run 8) | stopped at 24 | 4,719 | | | | | |
| 3 | none (run 8) | 48 | 0 | 169.92 | 102.18 | 75.42 | 140.53 | 116.90 |
| 4 | none (run 8) | 41 | 0 | 181.49 | 113.02 | 76.83 | 162.79 | 148.63 |
| 1 | G | stopped at 7 | 13,978 | | | | | |
| 2 | G | stopped at 14 | 9,719 | | | | | |
| 3 | G | stopped at 8 | 12,304 | | | | | |
| 4 | G | stopped at 11 | 6,879 | | | | | |
| 1 | H | 113 | 0 | 163.69 | 73.57 | 78.73 | 109.49 | 161.94 |
| 2 | H | 88 | 0 | 161.94 | 90.40 | 77.14 | 127.11 | 157.26 |
| 3 | H | 55 | 0 | 162.89 | 94.38 | 84.50 | 141.10 | 157.88 |
| 4 | H | 85 | 0 | 159.03 | 99.83 | 87.71 | 131.41 | 152.63 |
| 1 | I | stopped at 41 | 4,833 | | | | | |
| 2 | I | stopped at 44 | 957 | | | | | |
| 3 | I | not run | | | | | | |
| 4 | I | 49 | 0 | 161.29 | 109.64 | 82.25 | 150.67 | 141.06 |

Targets are 160, 112.5, 75, 125 and 50 MHz, and ref_clk met on every routed
run. No run with regions meets every clock, and run 8 seed 4 without them
does. The floorplan therefore stays off.

## Open

- Runs A to E never finished legalisation with the static placer, for a
  reason not found. No region was short of sites, as the pre-place script's
  counts show. Run F seed 1 did not finish routing, four cells of run F lay
  outside their region, and hold was not checked on runs A to F.
- No table of runs G to I meets the core clock on any seed. The whole-row
  table routes every seed, so the interleaving is the cause of the
  divergence, but the detours that finish its routes cost more than the
  regions save. A table that also holds each tap's operand registers (the
  elevation, sample and held product registers) beside its multiplier was
  not tried.
- Runs G were stopped after 34 minutes, so their stall is judged from the
  trend. Three runs (H seeds 1 and 2 and the repeat of run 8 seed 1) were
  ended from outside at 930 s, during placement, and were started again.
- Every figure rests on one run per seed. With the same seed and netlist
  nextpnr repeated run 8 exactly, so the spread between seeds is the
  placement's, not noise of the tool.
