# peak_fit out of context

The peak fit is placed alone at a 150 MHz constraint on the core clock port
(`clk`), a third above the 112.5 MHz core clock. It is also part of every
`ssd_correlator` run.

Command, from `tb/unit/correlator` (`make ooc`):

```
yosys -p "read_slang rtl/correlator/peak_fit.sv --top peak_fit; \
    synth_ecp5 -nowidelut -top peak_fit -json build/correlator/peak_fit/peak_fit.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
    --timing-allow-fail --detailed-timing-report \
    --json build/correlator/peak_fit/peak_fit.json \
    --pre-pack build/correlator/peak_fit/clocks.py --report build/correlator/peak_fit/report.json
```

`clocks.py` holds `ctx.addClock("clk", 150)`. The device is speed grade 8,
so `--speed 8` is given.

## Figures

| Figure | Value |
|---|---|
| Fmax, clk | 185.98 MHz (constraint 150.01 MHz) |
| LUT4 | 901 (499 LUT4, 201 CCU2C) |
| TRELLIS_COMB placed | 947 |
| FF | 852 |
| DP16KD | 0 |
| MULT18X18D | 0 |

The fit needs no multiplier. The factor 128 is a shift, and the divider
produces the eight quotient bits one per clock with a 58-bit subtract.

Worst path, from `pnr.log`:

```
clk-to-q  0.40  0.40 Source remainder_TRELLIS_FF_Q_57.Q
...       (58-bit carry chain of the trial subtract)
setup     0.00  5.38 Source remainder_TRELLIS_FF_Q_7.DI
Info: Max frequency for clock 'clk': 185.98 MHz (PASS at 150.01 MHz)
Info: 2.97 ns logic, 2.41 ns routing
```

## Runs

| Run | Change | Fmax | Worst path |
|---|---|---|---|
| a | first version | 173.43 MHz | `below_centre` to `remainder`, 5.77 ns: compare, subtract and select of the axis operands in one clock |
| b | the operands are formed in two clocks (sum and both differences, then select), the zero test of the denominator is registered | 190.15 MHz | `remainder` to `remainder`, divider step |
| c | done strobe added | 195.12 MHz | `remainder` to `remainder`, 5.13 ns |
| d | the request is captured before the border test, one clock more | 185.98 MHz | `remainder` to `remainder`, 5.38 ns |
| e | the border test registered in a clock of its own before the state decides; flat flag and the zero test of the denominator removed; heap placer, seeds 1 and 2 | 188.79 MHz (seed 2: 177.56 MHz) | `remainder` to `remainder`, 5.30 ns (seed 2: 5.63 ns) |

Runs b and d followed whole-unit runs in which the zero test of the 57-bit
denominator (6.86 ns) and then the border test on the request inputs (7.83
ns) fed the state register directly. The divider step is the same logic in
runs c and d, so the difference between them is placement.

Run e followed whole-unit run 17 of `ssd_correlator.md`, in which the
captured line register reached the state register through the border test
in 7.56 ns. From run e the unit is placed with `--placer heap` in a folder
per seed (`make ooc OOC_SEED=1` and `OOC_SEED=2`, side by side), and its
synthesis gives 860 LUT4 (458 LUT4, 201 CCU2C), 852 FF and 906 TRELLIS_COMB
placed.

Not checked here: hold timing, and the paths into and out of the unit's
ports, which an out-of-context run leaves unconstrained.

## Nonrestoring divider

`flow/ooc.sh` (heap placer, router2, seeds 1 and 2) put the peak fit of
commit 3ac4394 at 135.91 and 143.88 MHz, and the divider step was the worst
path on both seeds and in both runs of the whole correlator:

```
clk-to-q 0.395 denominator_TRELLIS_FF_Q_17.Q
routing  2.772 -> trial subtract, CCU2C B input
logic    2.052    58-bit carry chain
routing  1.491 -> fits select
logic    0.180
routing  0.454
logic    0.180
routing  0.118 -> remainder_TRELLIS_FF_Q_54.DI
7.36 ns, 2.52 ns logic, 4.84 ns routing
```

The same netlist and seed reach 188.79 MHz with nextpnr's default router,
as run e did, so the drop since run e comes from router2.

The divider now keeps the trial difference (`partial`, the remainder minus
the denominator) instead of the remainder. Each quotient bit is the inverted
sign of `partial`, taken from its register, and each step adds or subtracts
the denominator as that sign selects, so no select follows the carry chain.
A new state (`Start`) forms the first difference and the negated denominator
between `Settle` and `Divide`, one clock more per axis. The quotient bits
are those of the restoring divider, and a comparison of the two over 200,000
random operand pairs, with the 58-bit wrap of the register, found no
difference.

| Figure | Restoring (3ac4394) | Nonrestoring |
|---|---|---|
| Fmax, clk, seed 1 | 135.91 MHz | 154.18 MHz |
| Fmax, clk, seed 2 | 143.88 MHz | 150.33 MHz |
| LUT4 (synthesis) | 458 | 466 |
| CCU2C | 201 | 259 |
| TRELLIS_FF | 852 | 968 |

The worst path is now the sign of `partial` through the operand select into
the chain and the load select of `partial`, 6.65 ns on seed 2 (3.93 ns
routing). The correlator unit testbench (peak fit cases included), lint and
the top-level CI set pass. Hold timing was not checked.
