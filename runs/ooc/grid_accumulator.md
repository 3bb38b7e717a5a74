# grid_accumulator, out of context

The unit was synthesized and placed alone with the acc clock at 100 MHz, a
third above 75 MHz, and the core clock, which reads the finished-cell FIFO,
at 150 MHz. Placement is timed at speed grade 8, the grade of the part and of
the top-level flow.

```
yosys -p "read_slang rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/async_fifo.sv rtl/acc/grid_accumulator.sv --top grid_accumulator; synth_ecp5 -nowidelut -top grid_accumulator -json $OUT/grid_accumulator.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json $OUT/grid_accumulator.json --out-of-context --placer static --pre-pack $OUT/clocks_grid.py --report $OUT/report_8.json --timing-allow-fail
```

`clocks_grid.py` holds `ctx.addClock("clk", 100)` and
`ctx.addClock("core_clk", 150)`. Yosys 0.69 and nextpnr-0.11.1 were used,
and `$OUT` is a build folder outside the checkout.

## Port B register stage

Place and route of the whole design missed the acc clock on both seeds of
run 4 (`runs/pnr/README.md`), with the same worst path each time:

```
acc   grid.pass_bank -> b_address mux -> banks[1].memory     15.33 ns, 9.33 ns on the last net
```

Each bank was one 16,384 x 40 memory, mapped to 40 DP16KD of 16,384 x 1. The
port B address, enable and data were selected between the clear after reset,
the finisher and stage D by LUTs, and each address LUT drove the same pin of
all 40 blocks of its bank across the die. Port A had the same structure,
with the finisher's read enable (which depends on the FIFO's ready) on every
block's CEA.

Every bank is now built from five columns of eight blocks (16,384 x 8 each).
Port B of every column takes its address, enable and data from its own
registers, loaded from the same select as before, so the accumulator's
write and the finisher's clear reach the RAM one clock later. The merge
therefore gained a fourth bypass (stage G), and the hand-off also waits for
stage D. Port A of every column reads on every clock. Its address is chosen
by a LUT beside the column from two select registers of its own, the clear
select and a finisher select that follows the pass one clock late. The
finisher keeps the word of its last read in a fabric register over a stall,
because the block output no longer holds. The column registers are marked
`keep`, so synthesis does not merge them. The pipeline model was changed and checked
before the RTL (Pipeline model section of the protocol models document,
2,276,896 states in 168 s), and the unit testbench checks the delayed port A
select on every clock. That check failed as it should on a copy whose
finisher select ignored the bank. `tb/unit/acc` (lint, geometry, gate, grid
and chain) passed before the change and after it. After it, grid replayed 27
scenarios with 45 frames, among them every pipeline and bank case of the
protocol models document, on vector seeds 1 and 2.

The nets into the block RAM pins, counted in the synthesized JSON netlist by
driver type and number of DP16KD loads (a short Python count, not kept):

| Pins | Before | After |
|---|---|---|
| port B address (ADB) | 28 nets from LUT4, 40 blocks each | 140 nets from TRELLIS_FF, 8 blocks each |
| port B write enable (WEB) | 2 nets from LUT4, 40 blocks each | 10 nets from TRELLIS_FF, 8 blocks each |
| port B data (DIB) | 80 nets from LUT4, 1 block each | 80 nets from TRELLIS_FF, 1 block each |
| port A address (ADA) | 28 nets from LUT4, 40 blocks each | 140 nets from LUT4, 8 blocks each |
| port A enable (CEA) | 2 nets from LUT4, 40 blocks each | tied high |
| port A write enable (WEA) | 1 net from TRELLIS_FF, 80 blocks | 10 nets from TRELLIS_FF, 8 blocks each |

| Figure | Before | After |
|---|---|---|
| Fmax, clk, `--speed 8` | 136.63 MHz | 121.82 MHz, passes 100 MHz |
| Fmax, core_clk, `--speed 8` | 338.41 MHz | 318.57 MHz |
| LUT4 (synthesis) | 1,652 | 1,916 |
| CCU2C (synthesis) | 231 | 231 |
| TRELLIS_COMB (placed) | 2,284 | 2,548 |
| TRELLIS_FF | 1,840 | 2,188 |
| DP16KD | 80, each 16,384 x 1 | 80, each 16,384 x 1 |
| TRELLIS_DPR16X4 | 10, the FIFO storage | 10 |

The before column is commit 9e42db4's source, placed again with the same
commands, and it reproduced the earlier figure. Out of context the die is
nearly empty and the 40 blocks of a bank sit close together, so the port B
address was never the worst path here. What the change removes is the LUT
between the finisher's select and a net that spans a bank. The worst path
after the change is the finisher's read, which now passes the bank select and
the hold select:

```
clk-to-q   4.10   4.10  banks[1].columns[2].memory.0.7.DOA0   (DP16KD)
routing    3.04   7.14  port_a_data[63]
logic      0.18   7.32  bank select
routing    0.32   7.64
logic      0.18   7.82  held word or block output
routing    0.39   8.21
setup      0.00   8.21  loaded_word
4.46 ns logic, 3.75 ns routing
```

The whole design has no routed figure with this change, so its acc clock
figure is still that of run 4. One place and route was started from commit
651815d with this change, seed 1 and the options of `flow/pnr.sh`, on a
machine shared with four other nextpnr jobs. Its placement estimate put the
acc clock at 75.41 MHz against 75 MHz. Router2 still had 4,622 overused wires
after 20 iterations and 46 minutes, rising again, and the run was stopped, so
it gives no timing result. Hold timing was not checked.

## Registered port A read

The run before the port B change, with the same commands. Its before column
is the source before the read register, and the same netlist was also placed
without `--speed`, at nextpnr's default grade.

| Figure | Before | After |
|---|---|---|
| Fmax, clk, `--speed 8` | 91.47 MHz, fails the 100 MHz target | 136.63 MHz, passes |
| Fmax, core_clk, `--speed 8` | 333.11 MHz | 338.41 MHz |
| Fmax, clk, default grade | 69.66 MHz, fails | 100.42 MHz, passes |
| Fmax, core_clk, default grade | 222.92 MHz | 257.60 MHz |
| LUT4 (synthesis) | 1,594 | 1,652 |
| CCU2C (synthesis) | 231 | 231 |
| TRELLIS_COMB (placed) | 2,226 | 2,284 |
| TRELLIS_FF | 1,712 | 1,840 |
| DP16KD | 80, each 16,384 x 1 | 80 |
| TRELLIS_DPR16X4 | 10, the FIFO storage | 10 |
| MULT18X18D | 0 | 0 |

A second placement of the after netlist at grade 8 gave the same 136.63 MHz.
Earlier runs of the previous pipeline gave 70.67 MHz at the default grade and
90.88 MHz at grade 8, from a netlist of 1,577 LUT4 and 1,690 flip-flops.

### Cause

The previous pipeline read port A with the data one clock after the address
and no output register, and merged in the same clock. At grade 8 the block
RAM clock to output is 4.10 ns, and the 40 blocks of a bank are spread over
the device, so 2.35 ns of routing follow before four LUT levels and the
count's carry chain. Worst path before, grade 8:

```
clk-to-q   4.10   4.10  banks[1].memory.0.30.DOA0   (DP16KD, no output register)
routing    2.35   6.45
logic      0.18 ... four LUT levels, source select and saturation test
routing    0.86  10.64  count increment carry chain
logic      0.18  10.81
setup      0.00  10.93  stage_c_word
```

### Fix

The port A word is now registered in the fabric (`stage_c_read`) and the merge
moved to stage C, with the write in stage D. A registered read misses one
more write, the one made at the edge of the read itself, so a third bypass
from stage F was added, and the hand-off now also waits for stage C. The
pipeline was model-checked first, as described in the Pipeline model section
of the protocol models document. The unit testbench, which replays that
document's cases, passes. Worst path after, grade 8:

```
clk-to-q   4.10   4.10  banks[1].memory.0.3.DOA0    (DP16KD)
routing    2.92   7.02  port_a_data[43]
logic      0.18   7.20  bank select
routing    0.12   7.32
setup      0.00   7.32  stage_c_read
```

At the default grade the worst path is the finisher's read register through
the same kind of bank select (5.61 ns clock to output, 3.98 ns routing,
9.96 ns in all). A read register per bank would remove the select from both
paths if more margin is needed.

### What was tried

| Run | Change | clk | core_clk |
|---|---|---|---|
| 1 | previous pipeline, merge source muxed in stage B, default grade | 66.22 MHz | 174.00 MHz |
| 2 | source chosen a clock early as a one-hot select, saturation tested on the count and bit 0 of the sum, four-entry close queue, default grade | 70.67 MHz | 171.41 MHz |
| 3 | port A data registered before the merge, and a third bypass from the stage after the write, default grade | 100.20 MHz | 174.98 MHz |
| 4 | run 3 in the tree, grade 8 | 136.63 MHz | 338.41 MHz |

Hold timing was not checked, and the unit was not rerun inside the top level.

## Clear enable per column

Commit 2a1a367 gives every block column its own copy of fetched_valid, so the
finisher's clear enable is formed beside each column, and registers the test
for the pass's last cell. Rerun at `--speed 8`: clk 125.53 MHz against
100 MHz, core_clk 308.83 MHz against 150 MHz, with 2,559 TRELLIS_COMB, 2,198
FF and 80 DP16KD placed.

## flow/ooc.sh

Placed by `flow/ooc.sh` on the source of commit 3ac4394 with the
`async_fifo` change of `lane_merge.md` (heap placer, router2, speed grade 8,
method in `README.md`). Earlier figures in this file came from other
placers, routers or speed grades and are not comparable.

| Clock | Target | Seed 1 | Seed 2 | Result |
|---|---|---|---|---|
| clk | 100 MHz | 109.12 MHz | 110.01 MHz | met |
| core_clk | 150 MHz | 287.77 MHz | 264.76 MHz | met |

The finished-cell FIFO is the shared `async_fifo` with its direct write,
which changed in source but not in behaviour.
