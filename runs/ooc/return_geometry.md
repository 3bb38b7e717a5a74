# return_geometry, out of context

The unit was synthesized and placed alone at a 100 MHz target, a third above
the 75 MHz acc clock.

```
yosys -p "read_slang rtl/acc/return_geometry.sv --top return_geometry; synth_ecp5 -nowidelut -top return_geometry -json build/acc/return_geometry/return_geometry.json"
nextpnr-ecp5 --85k --package CABGA381 --json build/acc/return_geometry/return_geometry.json --out-of-context --placer static --pre-pack build/acc/clocks_acc.py --report build/acc/return_geometry/report.json --timing-allow-fail
```

`clocks_acc.py` holds `ctx.addClock("clk", 100)`. No `--speed` was given, so
nextpnr timed its default speed grade, which is slower than the -8 part.
The same netlist placed with `--speed 8` reaches 156.81 MHz.

| Figure | Value |
|---|---|
| Fmax, clk | 120.88 MHz (target 100 MHz) |
| LUT4 (synthesis) | 1,134 |
| CCU2C (synthesis) | 613 |
| TRELLIS_COMB (placed) | 2,572 |
| TRELLIS_FF | 2,481 |
| DP16KD | 0 |
| MULT18X18D | 13 |

Worst path, from the report:

```
clk-to-q   0.52  rotation_operand_TRELLIS_FF_Q_35
routing    2.38
logic      3.93  MULT18X18D
routing    1.45
setup      0.00  position_x ... (rotated product register)
```

The 24 products of a return are shared over two clocks by 13 multipliers
(two for the beam scaling, six for the interpolation, five for the
rotation). The pose and beam tables are outside the unit, so its block RAM
count is zero.

## Fixes

The first run failed at 83.75 MHz. Its worst path ran from the input slot
register through the slot header mux, the 30-bit subtraction `t - t0`, the
comparison with the table span and the table flag. The subtraction and the
span now load into the input register together with the return, which left
the comparison and the weight shifter for the following clock.

The third run failed at 99.46 MHz after the lane number was carried through
the pipeline. Its worst path was the phase flop, fanned out over the
multiplier operand muxes, then the multiplier. Each multiplier operand is now
a register loaded through the phase mux one clock earlier, so every product
runs from a register to a register.

| Run | Change | Fmax |
|---|---|---|
| 1 | first build | 83.75 MHz |
| 2 | table offset and span in the input register | 101.12 MHz |
| 3 | lane number carried for the per-lane counters | 99.46 MHz |
| 4 | multiplier operands registered | 120.88 MHz |

Hold timing was not checked in these runs.

## Rerun at grade 8

The source has not changed since these runs. It was synthesized again at
commit 9e42db4 with the commands above and placed with `--speed 8`. Fmax
was 156.81 MHz and every cell count matched the table, so the figures above
still stand. Hold timing was not checked.
