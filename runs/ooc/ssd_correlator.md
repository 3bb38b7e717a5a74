# ssd_correlator out of context

The whole correlator, with its peak fit, is placed alone at a 150 MHz
constraint on `core_clk`, a third above the 112.5 MHz core clock.

Command, from `tb/unit/correlator` (`make ooc OOC_SEED=1`, and `OOC_SEED=2`
beside it):

```
yosys -p "read_slang rtl/correlator/correlator_blackbox.sv rtl/common/reset_copy.sv \
    <the twelve unit sources> --top ssd_correlator; synth_ecp5 -nowidelut -top ssd_correlator \
    -json build/correlator/ssd_correlator/ssd_correlator.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer heap \
    --timing-allow-fail --detailed-timing-report --seed 1 \
    --json build/correlator/ssd_correlator/ssd_correlator.json \
    --pre-pack build/correlator/ooc-seed1/ssd_correlator/clocks.py \
    --report build/correlator/ooc-seed1/ssd_correlator/report.json
```

`clocks.py` holds `ctx.addClock("core_clk", 150)`. The device is speed
grade 8, so `--speed 8` is given. `correlator_blackbox.sv` declares the
MULT18X18D for `read_slang`, which does not see the parameters of the
primitives that yosys loads itself. Up to run 17 the unit was placed with
`--placer static`. From run 18 on it is placed with `--placer heap`, as the
whole design is, on two seeds side by side.

## Figures

| Figure | Value |
|---|---|
| Fmax, core_clk, `--seed 1` | 165.34 MHz (constraint 150.01 MHz), run 19 |
| Fmax, core_clk, `--seed 2` | 162.68 MHz, run 19 |
| LUT4 | 9,595 (2,347 LUT4, 3,624 CCU2C) |
| TRELLIS_COMB placed | 10,593 |
| FF | 22,041 |
| DP16KD | 31 |
| MULT18X18D | 67, all with input and output registers in the block |

The block RAMs are the strip buffer (17, 1024 x 18), the template (4, one
per 16 template rows), the running and finished offset lines (4 each, 512 x
36) and the previous line of scores (2). The multipliers are the 64 taps,
d², t² and the score multiplier. Yosys does not pack fabric registers into
the ECP5 multiplier, so `product_multiplier` instantiates it. The fan-out
copies of the sample and d² (2 + 8 + 64 of each), of the swap and shift
signals (1 + 8), of the strip addresses and write data (5) and of the reset
(9) are kept, because synthesis merges registers with equal inputs.

Worst paths of run 19, from `pnr.log`:

```
seed 1
clk-to-q  0.40  0.40 Source fetch.row_limit_TRELLIS_FF_Q.Q
setup     0.00  6.05 Source fetch.next_row_TRELLIS_FF_Q.CE
Info: 1.97 ns logic, 4.08 ns routing
seed 2
clk-to-q  4.26  4.26 Source strip.bank[14].memory.0.0.DOB10
setup     0.00  6.15 Source strip.bank_held_TRELLIS_FF_Q_214.M
Info: 4.26 ns logic, 1.88 ns routing
```

The first is the strip fetch's request issue, from the registered row limit
through the row and credit tests to the enables of the request counters. The
second is a strip bank's block RAM output into its register, which has no
logic between them.

## Local resets

The core reset used to reach every register of the unit straight from the
domain's reset synchronizer. In the routed design of run 7 of
`runs/pnr/README.md` (seed 2) that net was the worst core path, 2.03 ns over
the period into the pass sequencer and the product array controls. The unit
now makes nine registered copies of `core_reset` (`reset_copy`), one for its
own queue and commands and one for each of the template capture, strip
fetch, pass sequencer, tag delays, offset lines, score unit, minimum search
and peak fit. Each copy asserts with `core_reset` and is released a clock
after it, all in the same clock, so the parts of the unit leave reset
together. Registers whose contents are qualified by a reset valid or state
bit no longer take a reset: the strip addresses and sample tags of the
sequencer, the fetch addresses and positions, the template cell index and
sums, the score operands and tags, the minimum and its neighbours, the queue
entry fields and the data of the tag and sample delays.

The unit's ports therefore leave reset a clock later than before. The start
strobe, the cell strobe and the stream abort are taken through registers that
are held by the unit's own copy, so a strobe in the clock after `core_reset`
ends is ignored whole. In the design the junction that drives them is held by
its own copy for the same clock. The unit testbench started a frame in the
first clock after `core_reset` ends and lost that frame's record (28 records
of 29) against the new unit. It now starts the frame a clock later, in the
first clock in which the unit can take it, and passes.

The hazard unit, the result writer, the junction in front of them and both
SRAM controllers take copies in the same way. In the synthesized whole
design (`flow/synth.sh`, source of run 19) the FF reset pins driven straight
from the domain resets fall from 2,632 to 15 on `core_reset` (the copies in
the correlator, hazard unit, result writer and junction), from 167 to 4 on
`sram_a_reset` and from 135 to 3 on `sram_b_reset`. Behind the copies sit
427, 100 and 69 FF. Every copy is a separate flop in the netlist.

## Runs 18 and 19

Run 17 missed the target with its worst path in the peak fit: the captured
line register through the border test (four 8-bit compares) into the state
register, 7.56 ns of which 5.91 ns routing. The border test now takes a
clock of its own (state `Check`), whose registered result decides the next
state in `Decide`, so the compares end in a register beside them. The flat
flag is gone with its zero test, because the denominator is always positive
away from the border under the first-smallest rule. Fix flag bits 1 and 2
read zero. The peak fit testbench now draws only requests that such a
minimum can produce (the score before the minimum strictly larger, the one
after it not smaller) and asserts that the model reports no flat case.

Two routes that the whole design missed in runs 6 and 7 were also cut. The
strip buffer's read address, write address and write data are registered
again for each group of four banks, with the bank write enables registered
per bank, so no single register drives all 17 block RAMs. The strip read
latency grows from four to five clocks, and the tag, shift and template word
delays in front of the product array grow by one clock with it. A write
lands a clock later and so does every read, so a pass still reads a newly
completed row no sooner than three clocks after its last word is written. The finished-line word is
registered once more after the register beside the RAM (run 19), so that
neither route to the score unit shares a cycle with the RAM's 4.26 ns clock
to output, and the score unit's fetch takes one more clock, which stays
hidden behind the seven multiplier steps of each score.

The before column is the source at 9d9b46f, synthesized and placed the same
way (heap placer, seeds 1 and 2). With the heap placer it already met the
target, with the worst paths at a block RAM output (the previous-line RAM of
the minimum search with seed 1, a strip bank with seed 2). The peak fit path
of run 17 does not limit that source with this placer either, and the change
takes it out of the candidates.

| Figure | Before (9d9b46f) | Run 19 |
|---|---|---|
| Fmax, core_clk, `--seed 1` | 157.68 MHz | 165.34 MHz |
| Fmax, core_clk, `--seed 2` | 162.07 MHz | 162.68 MHz |
| TRELLIS_FF | 21,671 | 22,041 |
| FF reset pins on `core_reset` | 1,605 | 9, the copies, with 191 behind them |

The FF count rises by the strip address copies, the extra tag and line
stages and the reset copies, less the registers whose reset was removed.
All correlator testbench runs pass on run 19's source: lint, the peak fit
cases (317 checks), the short, full and sequence sets (8,521, 74,500 and
19,123 checks) and the four corrupted expectations, each caught.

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
| 18 | local reset copies and data registers without reset; peak fit border test in a clock of its own, flat flag removed; strip addresses, write data and bank write enables registered per group of four banks | 164.53 MHz (seed 2: 166.61 MHz), heap placer | seed 1: frame start register into a template write enable, 6.08 ns of which 4.78 ns routing; seed 2: finished-line RAM output into its register, 6.00 ns |
| 19 | finished-line word registered once more after the RAM, one more fetch stage in the score unit | 165.34 MHz (seed 2: 162.68 MHz), heap placer | see the figures above |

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

## flow/ooc.sh

Placed by `flow/ooc.sh` on the source of commit 3ac4394 with the peak fit
change of `peak_fit.md` (heap placer, router2, speed grade 8, method in
`README.md`). Earlier figures in this file came from other placers, routers
or speed grades and are not comparable.

| Clock | Target | Seed 1 | Seed 2 | Result |
|---|---|---|---|---|
| core_clk | 150 MHz | 130.28 MHz | 130.62 MHz | missed |

The unit misses on both seeds. With the restoring peak fit divider of commit
3ac4394 it reached 136.48 and 143.51 MHz, and both seeds ended in that
divider. With the nonrestoring divider (`peak_fit.md`) the worst paths move
to the record queue and run decision: `tail` into a queue entry on seed 1
(7.68 ns, 6.38 ns routing) and `start_in` into the emit state on seed 2
(7.66 ns, 6.54 ns routing). Both paths pass four or five LUTs spread over
the unit.

## Record queue, operand select, search

The source of commit c86686e was placed again first, since the strip fetch
has changed since 3ac4394. It gives 130.51 and 141.70 MHz, both ending in a
record queue entry behind `start_in`:

```
ssd_correlator  seed 1  core_clk  130.51 MHz  target 150 MHz  MISSED
    worst path start_in_TRELLIS_FF_Q.Q -> entry_TRELLIS_FF_Q_122.CE 7.66 ns, 0.94 logic, 6.73 routing, 4 nets
ssd_correlator  seed 2  core_clk  141.70 MHz  target 150 MHz  MISSED
    worst path start_in_TRELLIS_FF_Q.Q -> entry_TRELLIS_FF_Q_14.DI 7.06 ns, 1.12 logic, 5.94 routing, 5 nets
```

Each change below removed the worst path of the run before it. None of
them moves a record or a score by a clock.

- `queue_full` is a register of its own, kept from a count of used entries,
  in place of the select `entry_used[tail]`. Entries are taken at the tail
  and freed at the head in order, so the two are equal in every clock, which
  an assertion in the unit checks. The table and window checks of a start
  are folded into one flag (`allowed_in`) as the start is registered.
- The tail entry is written in every clock in which the queue is not full,
  since it is free then. The last write before it is taken is the one in the
  clock of the start, with the same fields as before, and its enable is now
  `!queue_full` and the tail alone.
- The score unit's operand select is an AND-OR of one-hot step flops, one
  set for the template steps and one for the offset steps, which follow
  `step` and `issue_template`. An assertion checks them against `step`. The
  decode of `step` had fanned out to every operand bit.
- The minimum search takes copies of `go` and `flush` of its own. `keep` is
  on both processes, because in run 3 synthesis merged the kept copies with
  the unkept originals, so that change had no effect there.
- The search compares an arriving score with the best one in two 28-bit
  halves as the score is held, and `better` is formed from the two results a
  clock later. The best score is settled by then, as scores come at least
  seven clocks apart. An assertion checks that they come at least three
  clocks apart, which is what the split needs, and it was seen to fail when
  raised to eight.

| Run | Changes | Seed 1 | Seed 2 | Worst path, seed 1 and seed 2 |
|---|---|---|---|---|
| before (c86686e) | | 130.51 MHz | 141.70 MHz | `start_in` into a queue entry, both seeds |
| 1 | queue flag, tail write | 143.18 MHz | 134.44 MHz | step flop into `scorer.b_held`, both seeds |
| 2 | and one-hot operand select | 145.01 MHz | 142.76 MHz | `go` into the enable of `search.below`; `stream_abort_in` through the engine decision (7 nets) |
| 3 | and search copies (merged) | 146.86 MHz | 137.89 MHz | strip fetch `word_write` into the fetch state; `search.held_score` into `search.better` (56-bit compare, 46 nets) |
| 4 | and kept copies, split compare | 145.82 MHz | 133.65 MHz | `stream_abort_in` through the engine decision (7 nets); `close_engine` into the enable of `sequencer.template_address` |

The unit still misses 150 MHz on both seeds. The worst paths of runs 2 to 4
no longer repeat. They end in the frame control (`engine`, the capture
flags and the enables behind them), in the strip fetch and in the pass
sequencer, each a route of 5.4 to 6.6 ns between flops four to seven LUTs
apart. The spread between seeds (up to 12 MHz) and between runs whose
logic hardly differs (runs 2 and 3 have the same netlist logic) is as large
as any one change, so two seeds cannot rank the later changes. Run 3
differs from run 2 only by the merged copies. The best figure on both seeds
is that of run 2 (142.76 MHz). Run 4, the source as it stands, reaches
133.65 MHz on seed 2.

```
ssd_correlator  seed 1  core_clk  145.82 MHz  target 150 MHz  MISSED
    worst path stream_abort_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.Q -> search.final_score_LUT4_C_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q.DI 6.86 ns, 1.48 logic, 5.38 routing, 7 nets
ssd_correlator  seed 2  core_clk  133.65 MHz  target 150 MHz  MISSED
    worst path close_engine_LUT4_Z_D_TRELLIS_FF_DI_1.Q -> sequencer.template_address_TRELLIS_FF_Q_9.CE 7.48 ns, 0.94 logic, 6.55 routing, 4 nets
```

Synthesis of run 4 gives 2,392 LUT4, 3,682 CCU2C and 22,217 TRELLIS_FF
(2,360, 3,682 and 22,191 before). The unit testbench passes every case
(`make -C tb/unit/correlator test`, with `--assert` added to its Verilator
command so that the three assertions are checked). The queue assertion was seen to fail on the
short cases with a copy in which `queue_full` never clears. Hold timing was
not checked.

## Strip buffer hold buffers

With one kept LUT between each near copy and its block RAM (commit 53a033e),
`flow/ooc.sh ssd_correlator` on router1 gives 161.37 MHz on seed 1 and
154.32 MHz on seed 2 against 150 MHz, where the source of commit 17ff0da
gave 164.10 and 166.50 MHz.
