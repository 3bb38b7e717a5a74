# grid_accumulator, out of context

The unit was synthesized and placed alone with the acc clock at 100 MHz, a
third above 75 MHz, and the core clock, which reads the finished-cell FIFO,
at 150 MHz.

```
yosys -p "read_slang rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/async_fifo.sv rtl/acc/grid_accumulator.sv --top grid_accumulator; synth_ecp5 -nowidelut -top grid_accumulator -json build/acc/grid_accumulator/grid_accumulator.json"
nextpnr-ecp5 --85k --package CABGA381 --json build/acc/grid_accumulator/grid_accumulator.json --out-of-context --placer static --pre-pack build/acc/clocks_grid.py --report build/acc/grid_accumulator/report.json --timing-allow-fail
```

`clocks_grid.py` holds `ctx.addClock("clk", 100)` and
`ctx.addClock("core_clk", 150)`. No `--speed` was given, so nextpnr timed its
default speed grade. The same netlist placed with `--speed 8`, the grade of
the part and of the top-level flow, is in the last column.

| Figure | Value | `--speed 8` |
|---|---|---|
| Fmax, clk | 70.67 MHz, fails the 100 MHz target | 90.88 MHz, fails |
| Fmax, core_clk | 171.41 MHz (target 150 MHz) | 226.76 MHz |
| LUT4 (synthesis) | 1,577 | |
| CCU2C (synthesis) | 231 | |
| TRELLIS_COMB (placed) | 2,209 | |
| TRELLIS_FF | 1,690 | |
| DP16KD | 80, each 16,384 x 1 | |
| TRELLIS_DPR16X4 | 10, the FIFO storage | |
| MULT18X18D | 0 | |

The unit misses its acc target. It meets the 75 MHz clock itself only at
speed grade 8.

Worst path, from the report:

```
clk-to-q   5.61   5.61  banks[1].memory.0.30   (DP16KD, no output register)
routing    3.73   9.34
logic      0.24 ... four LUT levels, source select and saturation test
routing    0.63  12.41  count increment carry chain
logic      0.24  14.02
setup      0.00  14.15  stage_c_word
```

## Cause

The pipeline recorded in the Pipeline model section of the protocol models
document reads port A with the data one clock after the address and no output
register, and merges in the same clock. The block RAM clock to output is
5.61 ns at the default grade, and the 40 blocks of a bank are spread over the
device, so 3.7 ns of routing follow before any logic. These two alone take
93% of a 10 ns period. The merge loop itself, from stage C back to stage C,
is short.

## What was tried

| Run | Change | clk | core_clk |
|---|---|---|---|
| 1 | recorded pipeline, merge source muxed in stage B | 66.22 MHz | 174.00 MHz |
| 2 | source chosen a clock early as a one-hot select, saturation tested on the count and bit 0 of the sum, four-entry close queue | 70.67 MHz | 171.41 MHz |
| 3 | port A data registered before the merge, and a third bypass from the stage after the write | 100.20 MHz | 174.98 MHz |

Run 3 is not the recorded pipeline, and it differs from run 2 in that change
alone. A registered read misses one more write, the one made at the edge
before the read, so it needs the extra bypass. A copy of
`protocol/accumulator_pipeline.m` with the extra stage and bypass found no
error in 26.3 million states, and the same copy without the third bypass
fails the reference check with two returns to one cell three clocks apart.
The copy's liveness check did not finish in ten minutes. Run 3 also passes
the unit testbench, but it stays out of the tree until the protocol model
records it. In an earlier placement it reached 97.37 MHz, limited by the
block RAM output to the read register through the bank select (10.27 ns),
which a read register per bank would shorten.

The core clock side meets 150 MHz in every run. Hold timing was not checked.
