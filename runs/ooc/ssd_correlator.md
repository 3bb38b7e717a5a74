# ssd_correlator out of context

The whole correlator, with its peak fit, is placed alone at a 150 MHz
constraint on `core_clk`, a third above the 112.5 MHz core clock.

Command, from `tb/unit/correlator` (`make ooc`):

```
yosys -p "read_slang rtl/correlator/correlator_blackbox.sv <the twelve unit sources> \
    --top ssd_correlator; synth_ecp5 -nowidelut -top ssd_correlator \
    -json build/correlator/ssd_correlator/ssd_correlator.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer static \
    --timing-allow-fail --detailed-timing-report \
    --json build/correlator/ssd_correlator/ssd_correlator.json \
    --pre-pack build/correlator/ssd_correlator/clocks.py \
    --report build/correlator/ssd_correlator/report.json
```

`clocks.py` holds `ctx.addClock("core_clk", 150)`. The device is speed
grade 8, so `--speed 8` is given. `correlator_blackbox.sv` declares the
MULT18X18D for `read_slang`, which does not see the parameters of the
primitives that yosys loads itself.

## Figures

| Figure | Value |
|---|---|
| Fmax, core_clk, default seed | 163.43 MHz (constraint 150.01 MHz) |
| Fmax, core_clk, `--seed 2` | 172.74 MHz |
| LUT4 | 10,597 (3,349 LUT4, 3,624 CCU2C) |
| TRELLIS_COMB placed | 11,595 |
| FF | 16,614 |
| DP16KD | 31 |
| MULT18X18D | 67, all with input and output registers in the block |

The block RAMs are the strip buffer (17, 1024 x 18), the template (4, one
per 16 template rows), the running and finished offset lines (4 each, 512 x
36) and the previous line of scores (2). The multipliers are the 64 taps,
d², t² and the score multiplier. The synthesis report maps every memory as
intended, and the netlist has `REG_INPUTA_CLK`, `REG_INPUTB_CLK` and
`REG_OUTPUT_CLK` set to `CLK0` on all 67 MULT18X18D. Yosys does not pack
fabric registers into the ECP5 multiplier, so `product_multiplier`
instantiates it.

Worst path, default seed, from `pnr.log`:

```
clk-to-q  0.40  0.40 Source dem_request_ready_..._TRELLIS_FF_DI.Q      (fetch word accounting)
logic     0.18  0.97 Source fetch.dropped_any_next_..._LUT4_Z.F
logic     0.33  3.76 Source dem_request_ready_LUT4_D_Z_CCU2C_B1$CCU2_COMB0.F
logic     0.18  6.00 Source dem_request_ready_..._LUT4_C.F
setup     0.00  6.12 Source dem_request_ready_..._TRELLIS_FF_DI.DI
Info: 2.03 ns logic, 4.09 ns routing
```

With `--seed 2` the worst path (5.79 ns) is the request issue in the strip
fetch, from the row compare to the request register enables.

## Runs

| Run | Change before the run | Fmax | Worst path |
|---|---|---|---|
| array | `product_array` alone, 64 taps | 193.09 MHz | tap 46 multiplier output into its 38-bit chain adder, 5.18 ns |
| 1 | first whole unit | 82.14 MHz | row compare, SRAM A abort, fetch start and abandon, strip row enable, 12.18 ns of which 9.55 ns routing |
| 2 | unit inputs registered; fetch start, abandon, flush and go registered; fetch status kept in registers; register behind the running-line RAM; score shift as a four-way select | 123.49 MHz | queue head select, emit, peak fit capture enable, 8.10 ns |
| 3 | queue head read through a register; a start frees the engine only by cutting the engine's own template; minimum search compares in a stage of their own | 145.82 MHz | peak fit denominator zero test into the state register, 6.86 ns |
| 4 | peak fit operands formed over two clocks, zero test registered | 150.26 MHz | template RAM output (4.26 ns clock to output) through the 4:1 row mux, 6.66 ns |
| 5 | template RAM banked by hand, each bank output registered before the mux | 151.15 MHz | fetch word accounting into the row-complete enable, 6.62 ns |
| 6 | zero tests of the fetch counters registered, done strobe added | 132.24 MHz | N compare against the minimum, close decision, queue entry, 7.56 ns |
| 7 | minimum-N test registered, queue entries closed a clock after the decision | 147.51 MHz | request handshake, owed count, dropped count, zero test, 6.78 ns |
| 8 | dropped count on a stop formed with one adder, its zero and one tests by cases | 153.02 MHz | score multiplier output, shift select and negate, 6.54 ns |
| 9 | score shift and negate in separate stages | 163.43 MHz | fetch word accounting, 6.12 ns |

Run 6 lost 19 MHz although the change was small. The N compare had been in
the unit since run 1, and the new placement put the queue far from the
template capture. Every control decision now starts from registers and goes
through at most a few LUTs, because placement varies from run to run.

The DP16KD clock-to-output of 4.26 ns at speed grade 8 leaves about 2.4 ns
for routing, so every block RAM output in the unit goes straight into a
register.

Not checked here: hold timing, the other two seeds, and paths into and out of
the unit's ports, which an out-of-context run leaves unconstrained.
