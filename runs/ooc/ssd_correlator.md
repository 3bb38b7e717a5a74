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
primitives that yosys loads itself. The seed runs below use the same netlist
with `--seed 2`.

## Figures

| Figure | Value |
|---|---|
| Fmax, core_clk, default seed | 156.74 MHz (constraint 150.01 MHz), run 16 |
| Fmax, core_clk, `--seed 2` | 154.66 MHz, run 15, not rerun |
| LUT4 | 9,914 (2,666 LUT4, 3,624 CCU2C) |
| TRELLIS_COMB placed | 10,912 |
| FF | 21,554 |
| DP16KD | 31 |
| MULT18X18D | 67, all with input and output registers in the block |

The block RAMs are the strip buffer (17, 1024 x 18), the template (4, one
per 16 template rows), the running and finished offset lines (4 each, 512 x
36) and the previous line of scores (2). The multipliers are the 64 taps,
d², t² and the score multiplier. The synthesis report maps every memory as
intended, and the netlist has `REG_INPUTA_CLK`, `REG_INPUTB_CLK` and
`REG_OUTPUT_CLK` set to `CLK0` on all 67 MULT18X18D. Yosys does not pack
fabric registers into the ECP5 multiplier, so `product_multiplier`
instantiates it. The fan-out copies of the sample and d² (2 + 8 + 64 of
each) and of the swap and shift signals (1 + 8) are kept. In run 16 the
flip-flop count rose by 3,103 over run 15, of which the 64 tap copies of 48
bits account for 3,072, so synthesis did not merge them.

Worst path, default seed, from `pnr.log`:

```
clk-to-q  0.40  0.40 Source fit.remainder_TRELLIS_FF_Q_57.Q
...       (58-bit carry chain of the divider's trial subtract)
logic     0.18  5.58 Source fit.remainder_..._LUT4_D_...F
setup     0.00  5.70 Source fit.remainder_TRELLIS_FF_Q_36.DI
Info: 2.97 ns logic, 2.73 ns routing
```

With `--seed 2` the worst path (6.47 ns, 4.99 ns of it routing) is the
request issue in the strip fetch, from the credit register through the row
tests to the enables of the request register. It is the first candidate for
another register stage if the whole design needs margin there.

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
| 8 | dropped count on a stop formed with one adder | 153.02 MHz | score multiplier output, shift select and negate, 6.54 ns |
| 9 | score shift and negate in separate stages | 163.43 MHz (seed 2: 172.74 MHz) | fetch word accounting, 6.12 ns |
| 10 | a busy frame's template end no longer blocked by an abort of the running fix (a functional fix) | 139.12 MHz | request handshake, dropped count, equality test, 7.19 ns |
| 11 | zero tests of both fetch counters derived by cases from registers | 159.92 MHz (seed 2: 170.53, seed 3: 165.59 MHz) | strip address, bank read enable, bank register, 6.25 ns |
| 12 | strip banks read every clock; the previous-line RAM output registered before its enable | 160.46 MHz | strip bank output through a read-during-write bypass LUT, 6.23 ns |
| 13 | `no_rw_check` on the five memories, which never need the bypass | 144.34 MHz (seed 2: 162.58 MHz) | tap 17 multiplier output into its chain adder, 6.93 ns of which 5.14 ns routing, in a placement that also took 45 minutes to route |
| 14 | product registered beside its adder; fan-out copies kept, which synthesis had merged back into one register each | 127.67 MHz (seed 2: 163.83 MHz) | peak fit request, border test and state, 7.83 ns with a 2.94 ns route across the device |
| 15 | peak fit captures the request before it tests the border | 175.53 MHz (seed 2: 154.66 MHz) | peak fit divider step, 5.70 ns; with seed 2 the strip fetch request issue, 6.47 ns |
| 16 | a sample and squared-sample register beside each of the 64 taps, one more clock on the coefficient controls; offsets_done cleared at the fetch start (a functional fix) | 156.74 MHz | strip fetch request issue, credit register to the request enable, 6.38 ns of which 4.47 ns routing |
| 17 | the finished-line RAM output registered beside the RAM, one more fetch stage in the score unit (commit 8b9d2c2) | 132.19 MHz, missed | peak fit line register into its state register, 7.56 ns of which 5.91 ns routing, a path the change did not touch |

Runs 6, 10, 13 and 14 lost speed through changes that did not touch their
worst path. Each placement of the unit differs, and a path of a carry chain
and a few LUTs can end up with 3 ns of routing. Every control decision now
starts from registers and passes at most a carry chain and two LUTs.

The DP16KD clock-to-output is 4.26 ns at speed grade 8, which leaves about
2.4 ns for routing, so every block RAM output goes straight into a register.

Up to run 13 the netlist held one register for each of the sample, d², swap
and shift fan-outs instead of the 2 + 8 copies in the source, because
synthesis merges registers with equal inputs. Every copy is now kept.

Not checked here: hold timing, the paths into and out of the unit's ports,
which an out-of-context run leaves unconstrained, and seeds other than the
two in the table.
