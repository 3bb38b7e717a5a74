# Place and route of the whole design

Every run places and routes `paita_top` on the LFE5U-85F-8BG381 at speed
grade 8 with `constraints/paita.lpf`, the placer of the table and the committed seed
unless the table says otherwise. Fmax is nextpnr's figure after routing.
nextpnr-ecp5 0.11 prints no hold analysis. From run 5 on, `flow/hold_check.py`
checks hold from the routed SDF (see `hold-run4.md` for the method and the
run 4 figures), and `flow/setup_paths.py` lists every failing setup endpoint,
where nextpnr reports one path per clock.

## Runs

| Run | Netlist | Router | Result |
|---|---|---|---|
| 1 | working tree before the top-level fixes, 35,900 LUT4 equivalents | router1 | stopped after 2,600 s of routing with about 3,500 overused wires and rising |
| 2 | same netlist as run 1 | router2 | routed in 24 min in all, timing missed on four clocks |
| 3 | commit 2850d26 | router2 | routed in 1,488 s, timing missed on three clocks |
| 4 | commit 37b22e7 | router2, seeds 1 to 4 | seeds 1 and 2 routed, timing missed on three clocks; seeds 3 and 4 not finished |
| 5 | commit 589e848 | router2, seeds 1 to 4 | seed 3 routed in 24 min, timing missed on three clocks; seeds 1, 2 and 4 stopped after 50 min of routing without converging |
| 6 | commit 2a1a367 | router2, static placer seeds 1 to 4, heap placer seeds 1 to 4 | no static seed converged; heap seed 1 routed and met every clock but the core clock (109.46 MHz); heap seeds 2 and 3 routed, missing core and on seed 2 SRAM; heap seed 4 stopped unconverged |
| 7 | commit 10a31fe | heap placer, router2, seeds 1 and 2 | seed 2 met the lane and acc clocks and missed core (91.56 MHz) and SRAM (117.23 MHz); seed 1 stopped unconverged |

## Runs 1 and 2

Router1 stalled on the congestion of a design spread over the whole die by
the static placer. Its overuse fell from 248,000 to 3,200 wires in 2,000 s and
then rose again to 3,600 while each thousand iterations took over two
minutes. Router2 routed the same placement in about six minutes, so the flow
uses router2. The placement of run 2 is `placement-run2.png`.

| Clock | Target MHz | Run 2 MHz | Worst path |
|---|---|---|---|
| lane_clk | 160 | 112.69 | lane reset register to receiver logic, 8.19 ns of routing |
| sram_clk | 125 | 114.35 | request FIFO full flag through pointer increment and Gray compare |
| core_clk | 112.5 | 61.42 | product array d squared register to a tap, 15.89 ns of routing |
| acc_clk | 75 | 71.25 | geometry cadence through the gate's ready into its output register, 14.04 ns |
| qspi_sck | 50 | 111.19 | |
| ref_clk | 25 | 347.22 | |

Fixes before run 3: the shared FIFO keeps its pointer one ahead in a register
so the flag loop is a plain compare, a skid register sits between the gate and
the geometry, and every lane receiver has its own reset copy.

## Run 3

```
make pnr    (flow/pnr.sh 1)
```

| Clock | Target MHz | Run 2 MHz | Run 3 MHz | Worst path in run 3 |
|---|---|---|---|---|
| lane_clk | 160 | 112.69 | 116.43 | receiver reset register to its framing logic, 7.91 ns of routing |
| sram_clk | 125 | 114.35 | 153.12, met | SRAM B request head register |
| core_clk | 112.5 | 61.42 | 67.15 | product array d squared register to tap 18, 14.50 ns of routing |
| acc_clk | 75 | 71.25 | 67.79 | finisher bank select into the port B address of 40 block RAMs, 7.80 ns of routing |
| qspi_sck | 50 | 111.19 | 142.59, met | |
| ref_clk | 25 | 347.22 | 337.27, met | |

```
TRELLIS_COMB       39959 of 83640
TRELLIS_FF         48478 of 83640
DP16KD               120 of 208
MULT18X18D           109 of 156
TRELLIS_IO           112 of 365
EHXPLLL                2 of 4
```

The sram clock closed with the new FIFO. The core clock is held by the
product array, whose fan-out registers yosys merged into one because their
inputs were equal: one register drove the squared sample of all 64 taps.
Each copy now carries a key of its own. The lane clock is held by the
receiver's reset, which its framing logic also reads synchronously and which
fans out to every flip-flop of the receiver. The acc clock is held by the
finisher's port B address, which fans out to all 40 block RAMs of a bank
through a multiplexer. Both need a register stage or duplicated drivers, and
the grid change needs the pipeline model rerun first.

The placement fills the die evenly (run 3, `placement.png`), so the fan-out
nets cross it. Cross-clock paths are listed in `crossings-run3.txt`. nextpnr
lists only the worst path of each clock pair, so the list is not every
crossing path.

## Run 4

```
make seeds    (flow/seeds.sh, seeds 1 to 4 side by side)
```

The netlist is that of commit 37b22e7: 17,678 LUT4, 8,284 CCU2C, 470
TRELLIS_DPR16X4 (36,078 LUT4 equivalents), 48,716 flip-flops, 120 DP16KD and
109 MULT18X18D. Seed 1 took 1,665 s, of which routing 791 s.

| Clock | Target MHz | Run 3 MHz | Seed 1 MHz | Seed 2 MHz |
|---|---|---|---|---|
| lane_clk | 160 | 116.43 | 125.09 | 108.14 |
| sram_clk | 125 | 153.12 | 146.22, met | 152.35, met |
| core_clk | 112.5 | 67.15 | 77.29 | 91.00 |
| acc_clk | 75 | 67.79 | 65.23 | 73.51 |
| qspi_sck | 50 | 142.59 | 126.94, met | 133.58, met |
| ref_clk | 25 | 337.27 | 344.71, met | 301.30, met |

Seeds 3 and 4 were still routing when the session's time ran out (seed 3 at
router2 iteration 83 with 2,163 overused wires, seed 4 at iteration 5), so
they have no figures. No seed meets every clock.

Worst paths of seed 1:

```
core  correlator.array.sample_group -> tap[27].multiplier   12.94 ns, 12.50 ns of it routing
acc   grid.pass_bank -> b_address mux -> banks[1].memory     15.33 ns, 9.33 ns on the last net
lane  receiver lane_reset -> window logic                    7.99 ns, 7.31 ns of it routing
```

The kept fan-out copies stopped the merge, but a group register still sits far
from some of its eight taps, because the static placer spreads the design over
the whole die and the multipliers sit in rows across it. The next step is a
register per tap beside its multiplier, fed from the group registers. The acc
and lane paths are the same as in run 3. The grid needs its port B address
registered, or driven by one register per block column, with the pipeline
model rerun first. The receiver needs its synchronous use of the reset taken
from a local register per sub-block.

Cross-clock paths of both seeds are in `crossings-run4-seed1.txt` and
`crossings-run4-seed2.txt`, with the same caveat as run 3: one path per clock
pair. The placement of seed 1 is `placement-run4-seed1.png`.

## Run 5

```
make seeds    (commit 589e848)
```

The netlist holds the per-tap sample registers of the product array, the
grid's five block columns per bank with registered port B, the local
receiver resets and the skid registers of the cell junction: 17,893 LUT4,
8,291 CCU2C, 470 TRELLIS_DPR16X4 (36,355 LUT4 equivalents), 54,952
flip-flops, 120 DP16KD and 109 MULT18X18D. Seed 3 placed and routed in 24
minutes. Seeds 1, 2 and 4 placed with 20 to 28% more wire (HPWL 594k, 596k
and 554k against 463k) and were stopped after 50 minutes of routing, at
router2 iterations 23, 9 and 13 with 6,746, 8,426 and 10,203 overused wires
and no downward trend, so they have no figures.

| Clock | Target MHz | Run 4 seed 1 | Run 4 seed 2 | Run 5 seed 3 |
|---|---|---|---|---|
| lane_clk | 160 | 125.09 | 108.14 | 120.61 |
| core_clk | 112.5 | 77.29 | 91.00 | 100.24 |
| acc_clk | 75 | 65.23 | 73.51 | 71.09 |
| sram_clk | 125 | 146.22, met | 152.35, met | 155.26, met |
| qspi_sck | 50 | 126.94, met | 133.58, met | 131.27, met |
| ref_clk | 25 | 344.71, met | 301.30, met | 303.31, met |

```
TRELLIS_COMB       40367 of 83640
TRELLIS_FF         54786 of 83640
DP16KD               120 of 208
MULT18X18D           109 of 156
```

`flow/setup_paths.py` on seed 3 (its worst slack per clock equals
nextpnr's figure):

```
acc_clk: period 13.333 ns, 21774 endpoints timed, 8 failing
    -0.733 ns      6  grid.finished_cells -> gate
    -0.633 ns      2  grid.finished_cells -> grid
core_clk: period 8.888 ns, 65927 endpoints timed, 18 failing
    -1.088 ns     12  registers -> registers
    -0.643 ns      3  writer -> writer
    -0.229 ns      1  writer -> correlator.fit
    -0.119 ns      1  registers -> registers.counter_last
    -0.076 ns      1  correlator.sequencer -> correlator.sequencer
lane_clk: period 6.250 ns, 14592 endpoints timed, 239 failing
    -2.041 ns    179  clocks -> merge
    ...        (six lane queues and the record FIFO, all LSR pins)
    -0.030 ns      1  merge -> merge
```

The product array, the grid's port B and the receivers' resets no longer
appear. The lane misses are all but one the merge's write reset, the OR of
the lane reset and the synchronized acc hold, which drove the LSR pins of
the merge from one LUT across the die. The core misses are the counter
scan's gray to binary ripple before its subtract and the result writer's
free-slot choice. The acc misses are the finisher's clear enable, formed
once for the ten block columns of both banks, and the release of the bank
into the close queue. Commit 2a1a367 fixes each of them: a flop behind each
combined reset in the merge, the gray conversion in the scan's group stage,
the free slot found a clock ahead, a fetched_valid copy in every block column
and a registered last-cell test.

Hold (`hold.txt` of seed 3): all 106,818 timed register inputs meet hold,
worst slack 0.317 ns. The lane capture and the quad-SPI pins had no hold
budget in this run and are reported as unchecked. The crossing check
(`flow/cdc_check.py`, see `cdc.md`) found no routed delay over its bound and
11 unrecognised endpoints, which are fixed in the RTL after this run.

The placement of seed 3 is `placement-run5-seed3.png`.

## Run 6

```
make seeds    (commit 2a1a367, static placer, seeds 1 to 4)
nextpnr-ecp5 ... --placer heap --seed N    (same netlist and options, seeds 1 to 4)
```

The netlist adds the fixes of commit 2a1a367 to run 5: 18,037 LUT4, 8,264
CCU2C, 470 TRELLIS_DPR16X4 (36,445 LUT4 equivalents), 54,966 flip-flops, 120
DP16KD and 109 MULT18X18D. The static placer left 597k to 633k of wire on
all four seeds (run 5's routed seed had 463k). Router2 then went on for 50 to
70 minutes on each without converging: seeds 2 and 3 climbed back to 1,136
and 7,767 overused wires and were stopped, and seeds 1 and 4 swung between
about 140 and 930 overused wires for 40 iterations before they were stopped
too.

With the heap placer and seed 1, the same netlist routed in one pass (the
whole run took 38 minutes on a loaded machine) and met every clock but the
core clock:

| Clock | Target MHz | Run 5 static seed 3 | Run 6 heap seed 1 |
|---|---|---|---|
| lane_clk | 160 | 120.61 | 187.34, met |
| core_clk | 112.5 | 100.24 | 109.46 |
| acc_clk | 75 | 71.09 | 78.39, met |
| sram_clk | 125 | 155.26, met | 133.32, met |
| qspi_sck | 50 | 131.27, met | 156.81, met |
| ref_clk | 25 | 303.31, met | 334.11, met |

The other three heap seeds on the same netlist:

| Clock | Target MHz | Heap seed 1 | Heap seed 2 | Heap seed 3 | Heap seed 4 |
|---|---|---|---|---|---|
| lane_clk | 160 | 187.34, met | 178.13, met | 196.77, met | not routed |
| core_clk | 112.5 | 109.46 | 99.06 | 101.13 | not routed |
| acc_clk | 75 | 78.39, met | 82.63, met | 78.96, met | not routed |
| sram_clk | 125 | 133.32, met | 116.88 | 141.24, met | not routed |
| qspi_sck | 50 | 156.81, met | 139.61, met | 126.15, met | not routed |
| ref_clk | 25 | 334.11, met | 322.58, met | 352.49, met | not routed |

Heap seed 4 was stopped after about 25 minutes of routing at iteration 22
with 3,752 overused wires and rising, so the heap placer also leaves some
seeds unrouted.

Every heap seed that finished met the lane and acc clocks, and none met the
core clock. The core misses differ from seed to seed: in seed 2 the
correlator's strip buffer bank select (-1.207 ns) and the strip write address
into its block RAMs, in seed 3 the result writer's free-slot register input
(-1.000 ns), a pose table write and the finished-line RAM output again, and
the hazard fit's multiplier operands by up to 0.25 ns in both. Seed 2 also
misses the SRAM clock by 0.556 ns. These are placement-dependent routes of
4 to 6 ns between units that the placer spreads over the die.

```
core_clk: period 8.888 ns, 65931 endpoints timed, 4 failing
    -0.248 ns      3  correlator.accumulator -> correlator.scorer
    -0.003 ns      1  correlator -> correlator.search
acc_clk: 0 failing, lane_clk: 0 failing, sram_clk: 0 failing
```

The three core misses run from the output of the correlator's finished-line
block RAM (4.26 ns clock to output) over 4.9 ns of routing to the score
unit's word register. Commit 8b9d2c2 registers the word beside the RAM and
gives the score unit's fetch one more stage. The fourth miss, 3 ps, goes
from the correlator's flush register into the minimum search's column
enable and is left for now.

Hold (`flow/hold_check.py`): all 106,854 timed register inputs meet hold,
worst slack 0.317 ns, and the lane capture meets setup and hold (0.566 and
0.673 ns). The quad-SPI pins miss the setup side of their budget by 4.0 to
5.4 ns, with over 11 ns of hold margin. The crossing check finds the same
eight unrecognised status endpoints as in run 5, which commit 0a827a7 fixes
after this netlist.

Because the static placer failed to converge on seven of eight seed runs of
runs 5 and 6, `flow/pnr.sh` places with the heap placer from commit
10a31fe on. The placement of heap seed 1 is `placement-run6-heap-seed1.png`.

## Run 7

```
flow/pnr.sh 1 & flow/pnr.sh 2    (commit 10a31fe, heap placer)
```

The netlist adds the crossing fixes of commit 0a827a7 and the registered
finished-line RAM output of commit 8b9d2c2 to run 6: 17,918 LUT4, 8,264
CCU2C, 470 TRELLIS_DPR16X4 (36,326 LUT4 equivalents), 120 DP16KD and 109
MULT18X18D, with 40,326 TRELLIS_COMB and 54,925 flip-flops placed.

Seed 2 took about 42 minutes from start to the end of routing, on a loaded machine. Seed 1 was stopped
after 55 minutes at router2 iteration 32 with 862 overused wires, flat since
iteration 23, and has no figures.

| Clock | Target MHz | Seed 2 |
|---|---|---|
| lane_clk | 160 | 186.92, met |
| core_clk | 112.5 | 91.56 |
| acc_clk | 75 | 80.13, met |
| sram_clk | 125 | 117.23 |
| qspi_sck | 50 | 139.08, met |
| ref_clk | 25 | 241.78, met |

`setup.txt` of seed 2:

```
core_clk: period 8.888 ns, 66049 endpoints timed, 153 failing
    -2.034 ns     41  acc_reset_core_sync -> correlator.sequencer
    -2.034 ns     39  acc_reset_core_sync -> correlator.array
    -1.456 ns      9  acc_reset_core_sync -> correlator.sample_delay
    -0.779 ns     22  acc_reset_core_sync -> correlator.fetch
    -0.701 ns      5  writer -> writer
    -0.698 ns      6  registers.request_sync -> registers.beam_table
    -0.574 ns      7  registers.request_sync -> registers
    -0.538 ns     10  hazard.fit -> hazard.fit
sram_clk: period 8.000 ns, 3229 endpoints timed, 4 failing
    -0.416 ns      4  clocks -> sram_a.strip_return
```

Most core misses are now the core reset itself. The flop that
`acc_reset_core_sync` names is the output of the core domain's reset
synchronizer, and it drives the LSR pins of the whole correlator from one
place. The SRAM misses are the same pattern for the SRAM A reset. Each unit
needs a registered reset copy of its own, as the lane receivers have since
commit 80daec1. The remaining core misses are the result writer's free-slot
register, a register-file request into the beam table's address and the
hazard fit's multiplier operands.

The crossing check passes for the first time: all 2,242 crossing endpoints
are recognised and within their bounds. Hold is met on 106,988 register
inputs (worst 0.359 ns) and on every pin budget. The quad-SPI pins still miss
the setup side of their budget. The placement of seed 2 is
`placement-run7-seed2.png`.

## Congestion of run 7

```
nextpnr-ecp5 ... --seed 1|2 --router2-heatmap heat/seedN    (netlist of run 7)
```

Both seeds of run 7 were placed and routed again with router2's heat maps,
which give the overused wires of each tile at every iteration. Seed 2
repeated run 7 exactly (core 91.56, sram 117.23, acc 80.13 and lane 186.92
MHz) and routed in 41 iterations. Seed 1 stalled again, with 832 overused
wires at iteration 24.

The residual overuse of seed 1 lies in tile columns 24 to 79 and rows 24 to
47, around multiplier row 34. At iteration 23 the nets in the overused wires
are mostly those of the correlator's product array (tap products, held
products, sample taps and elevation taps, 755 wires) and of the hazard fit
(its multiplier operands and products and the rough and gradient divide,
553 wires). In seed 2 the hazard fit's share is half as large and spread
over the die. The reading is that the hazard fit's multipliers and the
product array's multipliers are interleaved on row 34, so their operand and
product buses cross in the same channels.

The heat-map files were on a build folder that was lost with the machine, so
only the figures above remain. The fix to try is a floorplan that keeps the
product array's multipliers on rows 10 and 34 and the hazard fit's on row
58. Run 8 measures the netlist with the reset copies of commit 2dfbff4 first.

## Run 8

```
flow/seeds.sh    (commit 3ac4394, RTL of commit 2dfbff4, heap placer)
```

The netlist adds the registered reset copy of every unit and the registered
routes of commit 2dfbff4: 36,210 LUT4 equivalents, 54,502 flip-flops, 117
DP16KD and 107 MULT18X18D, with 40,282 TRELLIS_COMB and 54,336 TRELLIS_FF
placed. The four seeds ran side by side on a machine shared with other
work.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| lane_clk | 160 | no route | no route | 169.92, met | 181.49, met |
| core_clk | 112.5 | | | 102.18 | 113.02, met |
| acc_clk | 75 | | | 75.42, met | 76.83, met |
| sram_clk | 125 | | | 140.53, met | 162.79, met |
| qspi_sck | 50 | | | 116.90, met | 148.63, met |
| ref_clk | 25 | | | 274.35, met | 238.55, met |
| router2 iterations | | stopped at 28 | stopped at 24 | 48 | 41 |

Seed 4 is the first seed to meet every clock, with 0.040 ns to spare on the
core clock. Seeds 3 and 4 placed and routed in 27 minutes each.

Seeds 1 and 2 were stopped. Their overuse fell to a minimum at iteration 15
(3,607 and 2,931 wires) and then grew at every iteration, to 8,362 at
iteration 28 and 4,719 at iteration 24. Both had about 1.07 M routed wires
against 1.02 M for seeds 3 and 4.

The domain resets no longer appear among the failing paths. Seed 3 misses
the core clock on two paths:

```
core_clk: period 8.888 ns, 63695 endpoints timed, 16 failing
    -0.899 ns     10  sram_a.strip_return -> correlator.fetch
    -0.288 ns      6  registers -> registers  (request_seen -> copy_index LSR)
```

The first runs 9.8 ns from the empty flag of the SRAM A return FIFO, which
sits beside the SRAM controller, through the strip fetch's word accounting
to the enables of its row counters. Commit e02ec67 registers the read data
at the input of the strip fetch. The second runs from the register
request's synchronizer through the access decode into the commit state, and
commit 8092bb6 registers the access.

Hold is met on all 103,946 register inputs of seeds 3 and 4 (worst 0.358
ns), and every crossing endpoint was within its bound. The quad-SPI pins
still miss the setup side of their budget by up to 7.05 ns, because this
netlist predates their I/O registers. The placement of seed 4, coloured by
unit, is `placement-run8-seed4.png`.

From run 8 on, `flow/placement_png.py` colours each tile by the unit that
holds most of its cells: correlator blue, hazard unit green, frame gate
orange, return geometry red, grid accumulator purple, register file brown,
quad-SPI target pink, result writer teal, lane merge olive, lane receivers
light yellow, SRAM A controller violet, SRAM B controller cyan, and the rest
grey. The shade deepens with the number of cells in the tile.

## Run 9

```
flow/seeds.sh    (commit 8092bb6, heap placer)
```

The netlist adds the quad-SPI pad registers, the handshake and crossing
changes of commit 8092bb6 and the registered strip fetch input of commit
e02ec67: 36,231 LUT4 equivalents, 40,299 TRELLIS_COMB and 54,370
TRELLIS_FF placed, 117 DP16KD and 107 MULT18X18D.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| lane_clk | 160 | 182.38, met | 188.54, met | 169.69, met | no route |
| core_clk | 112.5 | 106.59 | 123.85, met | 103.68 | |
| acc_clk | 75 | 73.59 | 88.94, met | 81.52, met | |
| sram_clk | 125 | 152.56, met | 125.14, met | 149.75, met | |
| qspi_sck | 50 | 90.80, met | 93.79, met | 91.66, met | |
| ref_clk | 25 | 242.48, met | 300.12, met | 160.98, met | |
| router2 iterations | | 80 | 40 | 72 | stopped at 23 |
| quad-SPI CS# setup margin, ns | | -0.801 | -0.466 | 1.071 | |

Three of the four seeds routed, each in 20 to 25 minutes, and seed 2 met
every clock. Seed 4 placed last, and its router's overuse fell to 2,156
wires at iteration 16 and rose again to 2,426 at iteration 23, when it was
stopped to make room for run 10. The setup sides of the quad-SPI data, output and enable
budgets are met on every routed seed for the first time (5.133, 0.740 and
0.871 ns), because the registers now sit in the I/O cells. Hold is met on
all 104,143 register inputs with the 0.35 ns clock skew allowance (worst
0.009 ns) and on every pin budget.

The misses:

```
seed 1  acc_clk   -0.255 ns  gate.apply_phase -> gate.return_slot CE (4.4 ns first hop)
        acc_clk   -0.233 ns  geometry.stage4_alpha -> multiplier -> interpolation (4.8 and 5.3 ns routes)
        core_clk  -0.494 ns  correlator.fit.denominator -> remainder (58-bit carry chain)
seed 3  core_clk  -0.757 ns  correlator.dem_in_reset -> strip fetch row counter enables
seed 1, 2  CS# setup        CS# pad -> clear of the quad-SPI pad registers, 10.9 to 11.2 ns
```

The fixes that followed: the frame gate's evaluate stage gets a phase flop of
its own, each interpolation multiplier takes alpha from a copy of its own,
the strip fetch registers a kept word before it moves its row and column
counters, and the pad registers are cleared by CS# straight from its pad
instead of through the protocol reset. The peak fit's divider step is left
as it is, because its carry chain fits with a shorter route on the other
seeds.

The crossing check found 2 unrecognised endpoints of 2,235, both the last
stage of a reset synchronizer in the lane merge. The net of that stage had
taken the name of the gate that it feeds and lost its `cdc_synchronizer`
attribute, so the check did not know the flop. The check now takes a flop
that a marked stage drives directly, on the same clock and from the same
source line, as the next stage, and it passes on every routed seed of run 9.
The lane merge's two side resets, each set from the other domain and
released by a single flop, were also moved into `reset_sync`. No crossing
was over its bound. The placement of seed 2 is `placement-run9-seed2.png`.

## Run 10

```
flow/seeds.sh    (commit 309ddf1, heap placer)
```

The netlist adds the fixes from run 9, the registered write of the lane
merge FIFO and the nonrestoring divider of the peak fit: 36,096 LUT4
equivalents, 40,160 TRELLIS_COMB and 54,506 TRELLIS_FF placed, 117 DP16KD
and 107 MULT18X18D.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| lane_clk | 160 | no route | 165.59, met | no route | 166.09, met |
| core_clk | 112.5 | | 87.96 | | 105.14 |
| acc_clk | 75 | | 88.51, met | | 85.06, met |
| sram_clk | 125 | | 124.36 | | 132.59, met |
| qspi_sck | 50 | | 106.70, met | | 105.21, met |
| ref_clk | 25 | | 290.95, met | | 289.86, met |
| router2 iterations | | stopped at 17 | 118 | stopped at 23 | 39 |

Seeds 1 and 3 diverged in the router as in runs 8 and 9, from a minimum of
4,471 and 3,399 overused wires at iterations 13 and 15, and were stopped.
The fixes of run 9 held: the acc clock, the strip fetch and the CS# setup
side (4.173 and 2.489 ns) are met on both routed seeds, and no crossing is
over its bound. New paths fail on the core clock:

```
seed 2  -2.481 ns  108  correlator.scorer operand_taken -> 120 operand register enables (7.8 ns route)
        -0.437 ns   15  writer record_index -> record_group
        -0.337 ns    2  hazard.fit.rough_divide divisor -> remainder
        -0.262 ns   10  correlator.fit axis -> above_centre
seed 2  sram_clk  -0.041 ns  host.sram_side[1] read FIFO full flag -> sram_b host_after_pop
seed 4  -0.623 ns    9  correlator.fetch word_write -> correlator.sequencer offset_ready
```

The score unit's operand enable was four gates deep and fanned out to 120
registers across the correlator. It now comes one gate from flops, and only
the low part of the operand, which the first step needs, is taken under it;
the rest follows a clock later under a flop. The peak fit chooses its axis
operands a state earlier, so the select is off the subtract.

Hold misses on seed 4 by 0.087 ns on 4 endpoints, the write address of the
register file's counter LUT RAM (`registers.counter_last`), driven from
`registers.select_index` in the next slice. The arrival is 0.680 ns against
0.231 ns of hold, 0.150 ns of clock insertion and the 0.35 ns clock skew
allowance, which is assumed (`doc/clocks.rst`, Hold). Seed 2 meets hold with
0.009 ns to spare on the shortest flop to flop paths.

The crossing check reported the same 2 endpoints as in run 9, which the
corrected check recognises. The placement of seed 4 is
`placement-run10-seed4.png`.

## Run 11

```
flow/seeds.sh    (commit 17ff0da, heap placer, router2)
```

The netlist adds the run 10 fixes and the out-of-context fixes of commit
17ff0da: 36,395 LUT4 equivalents, 40,471 TRELLIS_COMB and 54,795
TRELLIS_FF placed, 117 DP16KD and 107 MULT18X18D. It is the netlist of the
release runs of the testbench (`runs/tb/README.md`), with an equal hash.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| lane_clk | 160 | no route | no route | 167.90, met | 168.72, met |
| core_clk | 112.5 | | | 102.05 | 115.07, met |
| acc_clk | 75 | | | 77.83, met | 80.16, met |
| sram_clk | 125 | | | 122.99 | 133.21, met |
| qspi_sck | 50 | | | 107.63, met | 95.93, met |
| ref_clk | 25 | | | 282.73, met | 358.68, met |
| router2 iterations | | stopped at 39 | stopped at 64 | 54 | 30 |
| worst hold slack, ns | | | | -0.033 | -0.044 |

Seed 4 meets every clock and every pin budget, and every crossing endpoint
of seeds 3 and 4 (2,253) is recognised and within its bound. Seeds 1 and 2
diverged again: seed 1 from 817 overused wires at iteration 24 and seed 2
from 255 at iteration 32, and both were stopped.

```
seed 3  core  -0.911 ns  7  junction reset flop -> correlator.start -> window_x_in enables (5.8 ns route)
        sram  -0.131 ns  1  sram_b.arbiter_copy -> sram_b.issue
```

The correlator's start is one gate that enables every register of the frame
request, and on seed 3 it sits 5.8 ns from some of them. This path is not
fixed yet.

Hold misses by 0.033 ns on seed 3 and 0.044 ns on seed 4, each on one
endpoint, a flop of the grid's port B driving the address or write enable of
its block RAM over a 0.07 to 0.30 ns wire. Both paths meet hold by more
than 0.3 ns on the routed figures, and they miss only against the assumed
0.35 ns clock skew allowance.

Because router2 diverged on seven of sixteen seeds in runs 8 to 11, and the
peak fit alone reaches 188.79 MHz with router1 against 135.91 MHz with
router2 (`runs/ooc/README.md`), commit ff5b91a routes with router1, and run
12 places the same netlist again. The placement of seed 4, coloured by
unit, is `placement-run11-seed4.png`.

## Run 12

```
flow/seeds.sh    (commit ff5b91a, heap placer, router1, netlist of run 11)
```

The netlist and the placements are those of run 11, since the placer and
its seed are unchanged, and only the router differs.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| lane_clk | 160 | no route | 221.78, met | 198.14, met | 202.72, met |
| core_clk | 112.5 |  | 128.02, met | 135.98, met | 121.91, met |
| acc_clk | 75 |  | 95.58, met | 94.52, met | 94.70, met |
| sram_clk | 125 |  | 135.91, met | 144.95, met | 140.77, met |
| qspi_sck | 50 |  | 130.63, met | 117.48, met | 120.74, met |
| ref_clk | 25 |  | 323.31, met | 322.79, met | 367.24, met |
| place and route, s | | stopped at 3,080 | 1,433 | 1,347 | 1,978 |
| worst hold slack, ns | |  | -0.087 | 0.009 | -0.046 |

Router1 left 156 of its nets unrouted on seed 1 after 297,000 iterations,
about 30 minutes into routing, and then printed no progress for 17 minutes,
so the run was stopped. Its placement is the one on which router2 diverged
in run 11.

Router1 routed seeds 2, 3 and 4, and all three meet every clock, with 0.642
to 2.871 ns of slack, where router2 had left 0.04 to 2.5 ns misses on the
same placements. The core clock rises from 115.07 to 121.91 MHz on seed 4
and from 102.05 to 135.98 MHz on seed 3. Every pin budget is met on the
three seeds (quad-SPI CS# setup 4.121 ns on seed 3), and every crossing
endpoint (2,253) is recognised and within its bound.

Seed 3 meets hold on all 104,888 register inputs with the 0.35 ns clock
skew allowance, and is now the committed seed (`flow/seed`). Seeds 2 and 4
miss it on 6 and 2 endpoints by up to 0.087 and 0.046 ns. The paths are the
same in every run: a flop of the grid's port B driving the address or write
enable of its block RAM over a 0.07 to 0.30 ns wire, and the register file's
`select_index` driving the write address of its counter LUT RAM in the next
slice. Each meets hold by more than 0.26 ns on the routed figures alone, so
they miss only against the assumed allowance. nextpnr 0.11 does no hold
repair, and no change has been made for them yet.

`flow/seeds.sh`, run with seed 1 committed, ended with `seeds: committed
seed 1 exit 1, 1 of 3 others passed`. With seed 3 committed the same runs
give the committed seed and none of the three others passing every check,
because seeds 2 and 4 miss hold against the allowance.

The bitstream of seed 3 packed with `flow/bitstream.sh 3` (1,390,688 bytes,
not committed). The placement of seed 3, coloured by unit, is
`placement-run12-seed3.png`.

## Run 13

```
flow/seeds.sh    (commit a961902, heap placer, router1)
```

The netlist adds one LUT, kept through synthesis, in front of each port B
input of the grid's block RAMs and each write address bit of the register
file's counter LUT RAM (`rtl/common/hold_buffer.sv`), 236 LUTs in all:
36,729 LUT4 equivalents, 40,809 TRELLIS_COMB and 54,795 TRELLIS_FF placed,
117 DP16KD and 107 MULT18X18D. Its hash equals that of the netlist of the
testbench release runs of the same commit (`runs/tb/README.md`).

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| lane_clk | 160 | 213.27, met | 187.93, met | 196.73, met | 200.88, met |
| core_clk | 112.5 | 128.55, met | 128.55, met | 131.53, met | 143.51, met |
| acc_clk | 75 | 93.39, met | 90.85, met | 92.98, met | 85.10, met |
| sram_clk | 125 | 112.76 | 111.26 | 130.34, met | 123.95 |
| qspi_sck | 50 | 130.96, met | 122.74, met | 115.61, met | 116.00, met |
| ref_clk | 25 | 324.89, met | 318.88, met | 251.89, met | 298.06, met |
| place and route, s | | 1,691 | 1,934 | 2,268 | 2,506 |
| worst hold slack, ns | | 0.009 | 0.009 | 0.009 | 0.009 |

All four seeds routed, and hold is met with the 0.35 ns allowance on every
one of them, so the buffers remove the misses of runs 10 to 12. Every pin budget is met (quad-SPI CS#
setup 3.333 to 3.855 ns), and every crossing endpoint (2,253) is recognised
and within its bound. The committed seed 3 meets every check.

Seeds 1 and 2 miss the SRAM clock by 0.868 and 0.988 ns on one path of SRAM
B's controller:

```
sram_clk  -0.868 ns  2  sram_b.host_after_pop -> sram_b.host_read_entry CE
          -0.741 ns 35  sram_b.host_after_pop -> sram_b.host_head.out_data CE
```

The host's pop of the request head enables the 28 to 39 flops of the head
register from a carry chain, and on these two placements the enables lie up
to 5 ns away. The same RTL met the SRAM clock on every routed seed of run 12,
whose placements differ. It is not fixed yet.

Seed 4 misses the SRAM clock by 0.068 ns on the same path, into the enable
of `host_read_entry`. So the committed seed meets every check and each of
the other three misses the SRAM clock alone, where run 12 met every clock on
three seeds but hold on one. The fix that follows is a registered pop for
the host head of SRAM B, so that its enables come from a flop.

The bitstream of seed 3 packed with `flow/bitstream.sh 3` (not committed).
The placement of seed 3, coloured by unit, is `placement-run13-seed3.png`.

## Run 14

```
flow/seeds.sh    (RTL of commit a460e6f, heap placer, router1, the pnr.sh of run 13)
```

The first layout of the pose commit queue and the counted unlocked drops,
made before the checks were split from the nextpnr result. The netlist has
37,767 LUT4 equivalents (643 TRELLIS_DPR16X4), placed as 42,109
TRELLIS_COMB and 55,623 TRELLIS_FF, with 117 DP16KD and 107 MULT18X18D.

| Clock | Target MHz | Seed 2 | Seed 4 |
|---|---|---|---|
| lane_clk | 160 | 210.61, met | 219.11, met |
| core_clk | 112.5 | 116.40, met | 118.43, met |
| acc_clk | 75 | 101.63, met | 96.68, met |
| sram_clk | 125 | 147.08, met | 148.13, met |
| qspi_sck | 50 | 132.45, met | 137.61, met |
| ref_clk | 25 | 270.71, met | 314.47, met |
| place and route, s | | 2,598 | 3,024 |
| worst hold slack, ns | | 0.009 | -0.033 |

Seeds 1 and 3 did not finish routing. Router1 reached iterations 380,000 and
361,000 with 22,674 and 24,418 arcs still to route, at 30 to 100 s per 1,000
iterations, and both were stopped after 5,879 s.

Three findings decided the next netlist:

- The crossing check found two unrecognised endpoints on both routed seeds,
  the commit answer (`commit_accepted`) into the register file's commit
  state and copy flops. The state machine recoding leaves those flops no
  RTL `src`, so no row of the table named them. A second commit answer row
  with any endpoint was added to `doc/clocks.rst`, and the check then passes
  on both seeds with all 2,252 endpoints recognised, both enabled directly
  by the acknowledge synchronizer.
- Seed 4 missed hold by 0.033 ns against the 0.35 ns allowance, from a near
  copy of the correlator strip read address into its block RAM in the next
  slice. The near copies and the bank write enables now pass a hold buffer
  (197 LUTs).
- The worst core path on both seeds was the new staging read, a four-bit
  word select in a chain of twelve priority selects (8.59 and 8.44 ns of
  8.89 ns). The select is now registered one-hot.

```
core_clk  8.59 ns  registers.staging_read_column -> registers.staging_read
```

Every pin budget is met on both routed seeds (quad-SPI CS# setup 4.351 and
4.605 ns). The placement of seed 2 is `placement-run14-seed2.png`.

## Run 15

```
flow/seeds.sh    (commit 53a033e, heap placer, router1)
flow/pnr.sh 5    (the same netlist, beside it)
flow/bitstream.sh 3
```

The netlist of commit 53a033e, byte-identical to that of 6db0b9c and to the
netlist of the testbench release runs (`runs/tb/README.md`), with the strip
buffer's hold buffers and the one-hot staging read: 37,863 LUT4
equivalents, placed as 42,197 TRELLIS_COMB and 55,630 TRELLIS_FF, with 117
DP16KD and 107 MULT18X18D. This was the first run of the split stage, in
which nextpnr's result is kept and every check reads its rules afresh; the
bitstream call reran the checks of seed 3 on the kept result.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Seed 5 |
|---|---|---|---|---|---|---|
| lane_clk | 160 | 196.54, met | 221.19, met | 211.60, met | 234.63, met | 205.51, met |
| core_clk | 112.5 | 124.91, met | 110.88 | 128.02, met | 110.79 | 126.94, met |
| acc_clk | 75 | 100.70, met | 97.27, met | 98.68, met | 84.15, met | 83.57, met |
| sram_clk | 125 | 143.64, met | 162.60, met | 158.58, met | 146.26, met | 146.67, met |
| qspi_sck | 50 | 135.81, met | 104.85, met | 127.26, met | 105.10, met | 115.73, met |
| ref_clk | 25 | 303.12, met | 229.73, met | 335.23, met | 217.82, met | 218.15, met |
| place and route, s | | 3,062 | 3,405 | 3,226 | 4,311 | 3,266 |
| worst hold slack, ns | | 0.009 | 0.009 | 0.009 | 0.009 | 0.009 |

`flow/seeds.sh` ended with `seeds: committed seed 3 exit 0, 1 of 3 others
passed`. Every seed routed, and on every one hold is met on all 109,264
register inputs with the 0.35 ns allowance, every pin budget is met
(quad-SPI CS# setup 2.029 to 4.938 ns) and all 2,252 crossing endpoints are
recognised and within their bounds. Seeds 3, 1 and 5 meet every check. The
SRAM clock, which run 13 missed on three seeds, is met on all five.

Seeds 2 and 4 miss the core clock by 0.131 and 0.138 ns on eight endpoints,
all on one path of the counter scan:

```
core_clk  -0.131 ns  8  registers.group_index -> registers.select_value
```

The read address of the counter LUT RAM passed the new mapping of source 35
onto counter 31 (three LUTs) before the RAM. A trial that registers the
counter of each source a stage early, so that both RAM addresses come from
flops, is run 16.

The bitstream of seed 3 packed with `flow/bitstream.sh 3` (1,403,398 bytes,
not committed). The placement of seed 3 is `placement-run15-seed3.png`.

## Run 16

```
flow/seeds.sh    (a trial netlist: run 15's with the counter scan change below, heap placer, router1)
```

The trial registered the counter of each source a stage early in the
register file's counter scan, so that both addresses of the counter LUT RAM
come from flops, to remove the core miss of run 15's seeds 2 and 4. Its
netlist has 37,855 LUT4 equivalents and 55,826 flip-flops, and it passed
the CI set, CI in a fresh clone (1,276 s), and the testbench release runs
(coverage 99.1%, full-length scene 28.50 ms, netlist smoke and four-state
run) on a clean worktree.

| Clock | Target MHz | Seed 1 | Seed 2 |
|---|---|---|---|
| lane_clk | 160 | 212.99, met | 199.16, met |
| core_clk | 112.5 | 110.22 | 122.50, met |
| acc_clk | 75 | 79.69, met | 92.51, met |
| sram_clk | 125 | 173.94, met | 152.84, met |
| qspi_sck | 50 | 114.51, met | 123.24, met |
| ref_clk | 25 | 295.33, met | 312.79, met |
| worst hold slack, ns | | -0.087 | 0.009 |

Seed 2 met every check. Seed 1 missed the core clock by 0.185 ns on ten
endpoints of the correlator's minimum search (`search.previous_line` into
`search.held_above`), and hold by 0.087 ns on four endpoints, from
`registers.copy_write_sample` into the write address of a pose table LUT RAM
in the next slice:

```
core_clk  -0.185 ns  10  correlator.search.previous_line -> correlator.search.held_above
hold      -0.087 ns   4  registers.copy_write_sample -> registers.pose_table.words[2].storage WAD2
```

The committed seed 3 placed slowly on the loaded machine, and its router
then took 170 to 280 s per 1,000 iterations. It was stopped at iteration
89,000 with 159,152 arcs left. Seed 4 had 129,818 arcs left when this record was
written. Because the committed seed did not route, the trial was not kept,
and the tree stays at the netlist of run 15.

The pose table's write address has no hold buffer in the kept netlist
either. It met hold on all five seeds of run 15, but seed 1 of this run
shows that a placement can miss it against the allowance.
