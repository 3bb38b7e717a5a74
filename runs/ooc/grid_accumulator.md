# grid_accumulator, out of context

The unit was synthesized and placed alone with the acc clock at 100 MHz, a
third above 75 MHz, and the core clock, which reads the finished-cell FIFO,
at 150 MHz. Placement is timed at speed grade 8, the grade of the part and of
the top-level flow.

```
yosys -p "read_slang rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/async_fifo.sv rtl/acc/grid_accumulator.sv --top grid_accumulator; synth_ecp5 -nowidelut -top grid_accumulator -json build/accpipe/ooc/after/grid_accumulator.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/accpipe/ooc/after/grid_accumulator.json --out-of-context --placer static --pre-pack build/accpipe/ooc/clocks_grid.py --report build/accpipe/ooc/after/report_8.json --timing-allow-fail
```

`clocks_grid.py` holds `ctx.addClock("clk", 100)` and
`ctx.addClock("core_clk", 150)`. Yosys 0.69 and nextpnr-0.11.1 were used. The
same netlist was also placed without `--speed`, at nextpnr's default grade.
The before column is the previous source of this unit, synthesized and placed
with the same commands.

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

## Cause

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

## Fix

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

## What was tried

| Run | Change | clk | core_clk |
|---|---|---|---|
| 1 | previous pipeline, merge source muxed in stage B, default grade | 66.22 MHz | 174.00 MHz |
| 2 | source chosen a clock early as a one-hot select, saturation tested on the count and bit 0 of the sum, four-entry close queue, default grade | 70.67 MHz | 171.41 MHz |
| 3 | port A data registered before the merge, and a third bypass from the stage after the write, default grade | 100.20 MHz | 174.98 MHz |
| 4 | run 3 in the tree, grade 8 | 136.63 MHz | 338.41 MHz |

Hold timing was not checked, and the unit was not rerun inside the top level.
