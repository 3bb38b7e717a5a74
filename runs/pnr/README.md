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
