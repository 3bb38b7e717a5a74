# hazard_unit, out of context

The unit was synthesized and placed alone at 150 MHz, a third above the
112.5 MHz core clock, with F = 9. `make -C tb/unit/hazard ooc` runs:

```
yosys -p "read_slang rtl/hazard/hazard_pkg.sv rtl/hazard/hazard_delay.sv rtl/hazard/hazard_sum.sv rtl/hazard/hazard_operand.sv rtl/hazard/hazard_product.sv rtl/hazard/hazard_multiply.sv rtl/hazard/hazard_divide.sv rtl/hazard/hazard_root.sv rtl/hazard/hazard_moment.sv rtl/hazard/hazard_window.sv rtl/hazard/hazard_fit.sv rtl/hazard/hazard_unit.sv --top hazard_unit; synth_ecp5 -nowidelut -top hazard_unit -json build/hazard/ooc/hazard_unit.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/hazard/ooc/hazard_unit.json --out-of-context --placer static --pre-pack build/hazard/ooc/clocks.py --report build/hazard/ooc/report.json --timing-allow-fail
```

`clocks.py` holds `ctx.addClock("core_clk", 150)`. The part is speed grade 8,
so `--speed 8` is given. The same netlist was also placed without `--speed`,
which times nextpnr's default grade 6.

| Figure | Value |
|---|---|
| Fmax, core_clk, grade 8 | 152.60 MHz (target 150 MHz) |
| Fmax, core_clk, grade 6 | 133.10 MHz (target missed, core clock 112.5 MHz met) |
| LUT4 (synthesis) | 2,704 |
| CCU2C (synthesis) | 2,283 |
| LUT4 equivalent | 7,270 |
| TRELLIS_COMB (placed) | 8,136 |
| TRELLIS_FF | 16,414 |
| DP16KD | 6 |
| MULT18X18D | 29 |

The worst path at grade 8 is a multiplier with its own registers on both
sides, and the slack histogram starts at +113 ps:

```
clk-to-q  0.40  0.40 Source fit.y1.row[1].column[0].used.multiplier.a_near_TRELLIS_FF_Q_14.Q
routing   1.13  1.53 Net fit.y1.row[1].column[0].used.multiplier.a_near[6] (50,36) -> (50,34)
logic     3.07  4.60 Source ...multiplier.b_near_MULT18X18D_B9.P31
routing   1.96  6.55 Net ...MULT18X18D_B9_P9[31] (50,34) -> (50,57)
setup     0.00  6.55 Source ...multiplier.product_near_TRELLIS_FF_Q_31.M
```

At grade 6 the same kind of path takes 7.51 ns, of which the MULT18X18D
alone is 3.93 ns. Neither yosys nor nextpnr packs fabric registers into the
multiplier's own input and output registers, so a multiplier path at grade 6
cannot come much under 7 ns.

## Fixes

The estimate of 24 multipliers assumed products of about 18 by 18 bits. The
residual products are Da Sxz and Db Syz (40 by 24 bits), Dc Sz (41 by 23)
and Szz D (38 by 26), and the numerator products up to 20 by 24, so the unit
takes 29 MULT18X18D even with the symmetric product terms (six numerator
products instead of nine) and with the top chunks of two or three bits added
in the fabric.

| Run | Worst path | Change after the run | Fmax, grade 8 | Fmax, grade 6 |
|---|---|---|---|---|
| 1 | line-buffer DP16KD clock-to-output (4.26 ns) into the centring logic | line-buffer output registered once more | 142.69 MHz | |
| 2 | three-bit top chunk of a numerator product, two carry chains in series | three times the other operand formed beside the operand register | 150.90 MHz | |
| 3 | shared operand register, MULT18X18D, partial register (6.26 ns) | divider and root rewritten for the four-state simulator, same logic | 159.64 MHz | |
| 4 | shared operand register routed 2.25 ns to a distant multiplier | per-multiplier operand registers (a `keep_hierarchy` module first, which `read_slang` flattens away) | 149.88 MHz | 120.11 MHz |
| 5 | a fabric-term register merged with a multiplier's operand register, product routed 1.61 ns | products registered twice, fabric registers kept apart | 147.97 MHz | 125.63 MHz |
| 6 | credit count add and subtract into `cell_ready` (6.45 ns) | `room` registered a clock early, with two entries spare | 155.04 MHz | 113.40 MHz |
| 7 | per-multiplier operand register placed 30 columns from its multiplier (2.60 ns) | second operand register per multiplier, so the long route ends in a register | 144.01 MHz | 110.75 MHz |
| 8 | multiplier between its own registers (5.74 ns) | none for grade 8 | 174.16 MHz | 130.98 MHz |
| 9 | same at grade 8; at grade 6 the count release routed 3.73 ns into the credit count | release of a result from the count registered | 170.74 MHz | 133.44 MHz |
| 10 | multiplier between its own registers (6.05 ns) | operand select written as a case on FORM, for lint | 165.43 MHz | 132.01 MHz |
| 11 | product register placed 23 rows from its multiplier (6.55 ns) | none | 152.60 MHz | 133.10 MHz |

Runs 4 to 7 show that the static placer leaves a register that feeds a
multiplier anywhere between its sources and the MULT18X18D site. Copies of one
operand chunk are merged by synthesis unless they differ, so each copy selects
the footprint's first and second operand in one of four equivalent ways
(`hazard_operand`). The second register in series gave the placer a register
with one input and one output, which it puts beside the multiplier. This
costs 1,250 registers and one clock per multiplier stage.

Runs 8 to 11 differ by one register and by names, and their grade-8 figures
still spread from 152.60 to 174.16 MHz. The placement, not the logic, sets
the last few percent, and the margin on the recorded run is 1.7%. The run 3 log was
overwritten by run 4. Its figures are those printed at the end of the run.
Hold timing was not checked.

## Local resets and multiplier registers (run 12)

Run 7 of the whole design (`runs/pnr/README.md`, seed 2) missed the core
clock on ten paths of this unit, by up to 0.538 ns, from a multiplier's
operand register into its product register:

```
-0.538 ns  10  hazard.fit.x2.row[0].column[0].used.multiplier.b_near_TRELLIS_FF_Q_3
               -> hazard.fit.x2.row[0].column[0].used.multiplier.product_near_TRELLIS_FF_Q_30/M
```

The MULT18X18D sat between two fabric registers, and in the whole design the
placer had put them apart. `hazard_product` now instantiates the block with
its own input and output registers (`REG_INPUTA_CLK`, `REG_INPUTB_CLK` and
`REG_OUTPUT_CLK` on `CLK0`) in place of `a_near`, `b_near` and
`product_near`, as `product_multiplier` does in the correlator. The
multiplier's delay now lies inside the block, and the routes on both sides
end in a register. The latency is unchanged. Simulation keeps the
behavioural registers. The synthesized netlist has the three registers set
on all 29 multipliers.

The core reset also went straight to every register of the unit. The frame
control, the window sums, the fit and the result queue now take a registered
copy of `core_reset` each (`reset_copy`), asserted with it and released a
clock after it, all in the same clock. The limits, the cell position and the
output words no longer take a reset, because the frame flags qualify them.
`cell_ready` is low while the copies are asserted. A frame strobe in the
clock after `core_reset` ends is now ignored, and the junction in front of
the unit is held for that clock as well. The unit testbench strobed the next
frame on the first rising edge after a reset. Against the new unit that
frame never opened (`hazard_tb: frame 5 stuck at cell 0` at F = 5), so the
testbench now strobes a clock later and checks `cell_ready` low in that clock
too. All four testbench runs (F = 9, 5 and 13, and the corrupted map) and
the four-state run pass.

The runs now use `--placer heap`, as the whole design does, on two seeds side
by side (`make -C tb/unit/hazard ooc OOC_SEED=1`, and `OOC_SEED=2`).
`read_slang` reads `rtl/correlator/correlator_blackbox.sv` first, for the
multiplier's parameters. The before column is the source at 9d9b46f placed
the same way.

| Figure | Before (9d9b46f) | After |
|---|---|---|
| Fmax, core_clk, `--seed 1` | 168.07 MHz | 161.99 MHz |
| Fmax, core_clk, `--seed 2` | 167.56 MHz | 182.98 MHz |
| TRELLIS_FF | 16,414 | 14,943 |
| TRELLIS_COMB placed | 8,136 | 8,121 |
| FF reset pins on `core_reset` | 239 | 4, the copies, with 135 behind them |
| MULT18X18D | 29 | 29, registers in the block |

Out of context the reset comes from a port, so the long route from the
domain's synchronizer that failed in the whole design cannot show here, and
the unit met its target before the change as well. The figures show that the
change costs nothing that matters alone. The two seeds spread by 21 MHz
after it, which is placement. The worst path with seed 1 runs from the fit's `first` strobe across the
unit into the operand select of a three-bit top chunk (1.71 ns logic, 4.47
ns routing), and with seed 2 through that chunk's partial product (2.01 ns
logic, 3.45 ns routing). Neither passes a multiplier. Hold was not checked.


## flow/ooc.sh

Placed by `flow/ooc.sh` on the source of commit 3ac4394 (heap placer,
router2, speed grade 8, method in `README.md`). Earlier figures in this file
came from other placers, routers or speed grades and are not comparable.

| Clock | Target | Seed 1 | Seed 2 | Result |
|---|---|---|---|---|
| core_clk | 150 MHz | 128.93 MHz | 142.25 MHz | missed |

The unit misses on both seeds. Seed 1 ends in `fit.x3` behind
`fit.x1.first`, the operand select that the three cofactor multipliers
share, with a 5.15 ns route across the die (7.76 ns in all). Seed 2 ends in
the divider step of `fit.rough_divide`, divisor through the trial subtract
and its select into the remainder, 7.03 ns of which 5.47 ns routing. A copy
of the select per multiplier and a nonrestoring step, as in the peak fit,
are the likely fixes. Neither was made here.

## Strobe copies and a nonrestoring divider

Two changes, both without a change of latency or of any map word:

- Each of the six numerator and determinant multipliers (`fit.x1` to
  `fit.x6`) takes its own copy of the product strobe, registered from the
  stage before and kept apart from the others (`keep` on the process). The
  shared strobe had one register for all of their operand selects, so its
  net crossed the die to the far multipliers. The netlist has the six copies,
  with fan-outs of 44, 46, 46, 1, 1 and 1.
- `hazard_divide` is a nonrestoring divider. Each stage holds the restoring
  trial difference, takes its quotient bit from the sign, and adds or
  subtracts the divisor by that sign. The carry chain now ends in the stage
  register, and no select waits for its carry out. The one that completes
  the negation enters through an extra low bit of the adder. A dividend whose
  high part is not below the divisor gives a different quotient than before,
  but both callers replace the quotient then by their overflow flags.

The hazard testbench passes at F = 9, 5 and 13, its corrupted-map check
fails as it must (`make -C tb/unit/hazard test`), and the four-state run
passes (`make -C tb/unit/hazard fourstate`).

| Figure | Before (3ac4394) | After |
|---|---|---|
| core_clk, seed 1 | 128.93 MHz | 154.08 MHz |
| core_clk, seed 2 | 142.25 MHz | 173.91 MHz |
| TRELLIS_FF (synthesis) | 14,943 | 14,953 |
| LUT4 (synthesis) | 2,695 | 2,699 |
| CCU2C (synthesis) | 2,282 | 2,322 |

The unit now meets 150 MHz on both seeds, with 2.7% to spare on seed 1. The
worst path of seed 1 runs from the x slope numerator into the gradient
magnitude, through its negation and select:

```
clk-to-q   0.40  0.40 fit.slope_x_TRELLIS_FF_Q_2.Q
routing    2.43  2.82 fit.slope_x[3]
...
total 6.49 ns, 4.10 ns routing
```

The worst path of seed 2 leaves a line-buffer DP16KD for `output_word0`
(5.75 ns, 1.49 ns routing). Hold timing was not checked.
