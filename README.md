# paita-trn

Terrain-relative navigation and hazard engine of a lander guidance processor,
as one FPGA image for the LFE5U-85F-8BG381. Six LVDS lidar lanes fill a 128 by
128 elevation grid at 10 Hz. Every finished grid yields a hazard map and a
position fix, which the guidance processor reads over a quad-SPI target port.

## Layout

| Path | Contents |
|---|---|
| doc/ | specification, host and board interface, pins, clocks, design review, protocol models, hazard unit, verification |
| rtl/ | SystemVerilog of the image, one folder per unit group |
| constraints/ | LPF with pins, I/O standards and clocks |
| flow/ | lint, synthesis, packing, place and route, report and planted-bug scripts |
| model/ | bit-exact Python model of the chain and the scene generator |
| protocol/ | Murphi models of the SRAM ports, bank hand-off and grid read-modify-write |
| tb/ | top-level testbench (tb/top) and unit testbenches (tb/unit) |
| tests/ | pytest suites and scene descriptions (tests/cases) |
| runs/ | run records with the tools' figures |

## Test command

```
flow/ci.sh
```

It runs lint (Verilator and read_slang), the model, pin-plan and flow-script
tests, the six unit testbenches, the top-level testbench on short frames, the
planted-bug check, and synthesis of the whole design with packing for the
device, the last beside the others.
`.ci/run` installs pytest and calls it. It ends with a line of passed and
failed stages.

Outside CI:

| Target | What it does |
|---|---|
| `make model` | Murphi protocol models and their seeded faults (needs the rumur package, about 17 minutes) |
| `make pnr` | place and route on the committed seed (flow/seed), with the timing summary, every failing setup endpoint, the hold, pin budget and crossing checks and a placement picture; `FLOORPLAN=1` adds the region constraints of `doc/floorplan.rst`, `ROUTER=router2` routes with router2 and `HEATMAP=1` adds its congestion maps |
| `make seeds` | place and route on the committed seed and three others, side by side; passes when the committed seed and at least one other pass every check |
| `make bitstream` | bitstream of the committed seed's routed design in `build/bitstream`, never committed; it calls `flow/pnr.sh` first and fails unless every check of that call passes |
| `make ooc` | every unit placed alone on two seeds with its clocks a third above the device clocks |
| `make accuracy` | 200-scene accuracy run of the model (about 40 minutes on three cores) |
| `make test-units` | every unit testbench |
| `make release` | all of the above and the testbench's release runs (coverage, full length, netlist smoke, four-state), stage by stage, from a clean checkout |

`build/` holds every output. It may be a link to a cache folder. A yosys or
nextpnr run is kept until the content of its own inputs changes, and the
checks that read its results run again on every call, so a changed rule or
budget is applied to a kept routed design. Python packages: NumPy
and pytest. Tools: yosys with read_slang, nextpnr-ecp5 0.11, ecppack,
Verilator 5.046, Icarus Verilog 13 and, for `make model`, rumur.

## Status

Figures below name the commit or run that made them, and each names the
record in `runs/` that holds it. Place-and-route figures are those of run 13
(commit a961902) unless a row names another run.

| Item | Target | Result | Record |
|---|---|---|---|
| Specification, interface, pins, clocks, review table | written | doc/ | |
| Every unit of the requirements' table at full size | built | all built, the step height is a later change (see known issues) | |
| Pins and banks | every port on its pin and I/O standard | 119 port bits on 119 balls, checked by flow/pins_check.py | doc/pins.rst |
| Murphi models | pass, under five minutes each | memory_order 6,255,144 states in 138 s, accumulator_pipeline 2,276,896 states in 168 s (commit 589e848, protocol/ unchanged since) | doc/protocol_models.rst |
| Model accuracy | at least 190 of 200 fixes within 0.25 cell | 200 of 200, median 0.041, worst 0.150 cell, mean error +0.020 in x and +0.002 in y (commit c82a400, model/ unchanged since) | runs/accuracy |
| Model, pin and flow tests | pass | 383 passed (tests/model, tests/pins, tests/flow, CI of commit 8be8bf4) | tests/ |
| Unit testbenches | pass | all six pass (CI of commit 8be8bf4) | tb/unit |
| Top-level testbench, CI set | every scenario bit-exact with the model | 30 of 30 tests pass, 16 scenes (hover and 5 m/s among them) and 14 directed tests, no listed misses (CI of commit 8be8bf4) | tb/known_misses.txt, doc/verification.rst |
| Line coverage of the RTL by the testbench | 90% | 99.2% (3,591 of 3,621 lines), met, release run on commit a961902 | runs/tb |
| Full-length scene | stated rates | 23.94 M returns/s into the gate (2,394,019 in the 100 ms frame), fix bit-exact, 28.50 ms from close to interrupt, release run on commit a961902 | runs/tb |
| Netlist smoke scene, four-state run | pass | both pass, release run on commit a961902 | runs/tb |
| Planted bugs | each caught | rows 1, 2, 4, 6 and 7 caught, row 5 equivalent (CI of commit 8be8bf4) | tests/mutants.csv |
| Utilization | fits | 40,809 TRELLIS_COMB of 83,640, 54,795 FF, 117 of 208 DP16KD, 107 of 156 MULT18X18D | runs/pnr |
| Clocks on the committed seed and one other | every clock met | the committed seed 3 meets every clock (core 131.53, acc 92.98, sram 130.34, lane 196.73, qspi_sck 115.61, ref 251.89 MHz); seeds 1, 2 and 4 meet every clock but sram_clk (112.76, 111.26 and 123.95 MHz), missed on one path of the SRAM B controller; not met on a second seed. Run 12, without the hold buffers, met every clock on seeds 2, 3 and 4 | runs/pnr |
| Hold and pin budgets | met on the same seeds | hold met on every register input of all four seeds with the assumed 0.35 ns skew allowance (worst 0.009 ns), and every pin budget met on all four, met | runs/pnr, doc/clocks.rst |
| Clock crossings | listed, synchronized, bounded, qualified captures enabled by their synchronizers | 2,253 crossing endpoints on every routed seed, all recognised, enabled by their synchronizers where qualified, and within their bounds, met | doc/clocks.rst, runs/pnr |
| Out-of-context margin | every unit a third above its clocks | all 23 clock rows of the 14 units met on seeds 1 and 2, with router1 (source of commit 17ff0da, and of a961902 for the grid accumulator and the register file); with router2 the SRAM A controller and the correlator missed | runs/ooc |
| Bitstream | packs from the routed committed seed | packed from seed 3 of run 13, 1,399,285 bytes, not committed, met | runs/pnr |
| Fix latency | within 40 ms of the frame close | 28.43 ms by derivation (specification), 28.50 ms in the full-length scene (commit a961902) | doc/specification.rst |

`.ci/run` in a fresh clone of commit 8be8bf4, with an empty HOME, passed
every stage in 620 s. The later commits change only the documents.

## Release 1.0

Release 1.0 is commit 8be8bf4, the RTL of commit a961902 with the unit
testbench file lists and out-of-context sources that take its hold buffer.
Its release runs were made as follows, and each is recorded where the table
above points.

| Run | Where | Result |
|---|---|---|
| CI (`.ci/run`) | fresh clone of 8be8bf4, empty HOME | every stage passed in 620 s |
| testbench release runs (`make -C tb release netlist icarus`) | clean worktree of a961902, empty `build/` | all passed |
| place and route on four seeds (run 13) | the netlist of a961902, equal in hash to that of the clean worktree, router1 | every check passed on the committed seed 3; seeds 1, 2 and 4 miss sram_clk by 0.868, 0.988 and 0.068 ns on one path |
| bitstream | seed 3, the committed seed | packed |
| out of context (`make ooc`) | source of 17ff0da, and of a961902 for the two units it changes, router1 | every unit met |

One release target is not met: every clock on a seed besides the committed
one (known issue 1). `make model` and `make accuracy` were not run again for
the release, because `protocol/` and `model/` are unchanged since their runs on
commits 589e848 and c82a400. `make release` was not run as one command.

## Known issues

Each entry gives its reason. None of them eases a target.

1. **The SRAM clock misses on three of four seeds.** In run 13 the
   committed seed 3 meets every clock, hold and every pin budget, and seeds
   1, 2 and 4 meet all of them but the SRAM clock, at 112.76, 111.26 and
   123.95 MHz against 125 MHz. The path is the same on the three: the host's
   pop of SRAM B's request head, formed from a carry chain, enables the 28
   to 39 flops of the head register, some of them up to 5 ns away. Run 12,
   on the RTL before the hold buffers and other placements, met every clock
   on seeds 2, 3 and 4 but hold on seed 3 only. A registered pop, so that
   the enables come from a flop, is the next fix and has not been made.
2. **Place and route has not converged on every seed of every run.**
   Router2, which the flow used up to run 11, diverged on seven of sixteen
   seeds in runs 8 to 11: the overuse fell to a minimum near iteration 15
   to 32 and then grew. Router1 routed every seed of run 13 and three of
   four in run 12, where seed 1 left 156 nets unrouted after 297,000
   iterations and was stopped. Router2's heat maps
   (`ROUTER=router2 HEATMAP=1 make pnr`) put the stalled overuse in tile
   columns 34 to 81 and rows 23 to 53, 58% of it on the correlator's product
   array and 24% on the hazard fit, whose multipliers alternate with the
   array's along multiplier row 34 on the seeds that stall
   (`runs/pnr/floorplan.md`). A floorplan that keeps them apart made all
   four seeds route with router2 but cost the core clock 13 to 39 MHz, so
   it stays off. It has not been tried with router1.
3. **The clock skew allowance of the hold check is assumed.** The SDF gives
   every primary clock net zero delay, so `flow/hold_check.py` requires
   0.35 ns more hold margin than the routed figures show, the spread of the
   assumed primary network insertion of the pin budgets. No source on this
   machine gives the skew of the ECP5 primary network, and the figure must
   be replaced from the device data sheet. Against it, flops placed beside
   a RAM missed hold by up to 0.087 ns in runs 10 to 12, and those RAM
   inputs now pass one kept LUT each (236 LUTs, `doc/clocks.rst`). The
   shortest flop to flop paths pass by 0.009 ns. The lane, SRAM and quad-SPI
   budgets rest on assumed head, board and host figures too, marked in
   `doc/clocks.rst`.
4. **The crossing check proves a connection, not a selection.**
   `flow/cdc_check.py` finds synchronizers by their `cdc_synchronizer`
   attribute and requires the clock enable or data input of every
   qualified capture to be reached from the synchronizer's last stage. A
   qualifier that reaches only the data logic of a capture passes without
   selecting it. Qualifiers on the launch clock (the CS# rules) are only
   confirmed to exist, the pose tables rest on the rule that a table is
   written four epochs before use, and crossings into block RAM have no
   routed path in the SDF.
5. **The step height is not built.** It is a later change of the
   requirements. The hazard map keeps word 2 of each footprint free for it,
   and the map entry's step flag reads zero.
6. **Resources against the requirements' estimates.** The hazard unit uses 29
   multipliers against about 24, because its residual products reach 41 by 26
   bits. The frame gate is about 3,400 LUT4 equivalents against 1,500 for the
   concentrator and gate together. The lane receivers use no block RAM
   against 6 planned. The design is neither padded nor cut to match.
7. **Planted fault 5 is equivalent**, by the reason in `tests/mutants.csv`.
   Row 3 left the table with the beam table, whose logic was deleted, and
   row 7 was drawn in its place.
8. **The PLL phase formula is an assumption.** It is the convention of the
   Trellis calculator `ecppll`, and no source on this machine states what
   the device does with CPHASE and FPHASE. It gives acc_clk a lag of two
   VCO periods behind core_clk, or none if the phase counted from each
   output's own divider. Nothing that is timed depends on it, because the
   two clocks meet only through crossings. The grid pipeline also assumes
   the worst case for a block RAM read in the clock of a write to the same
   word.
9. **A corrupted timestamp can move a return by at most two epochs**, so no
   scene can put a return in a frame two ahead or in one already closed;
   `corrupt_timestamp` covers the reachable cases, and the arithmetic is in
   `doc/verification.rst`.
10. **The lane receiver's silence counter starts one count lower** after a
    reset, to make up for the clock by which its stage leaves reset later.
    No test can see the difference, because the counter is not read before
    the first marker.
11. **make model takes about 17 minutes**, most of it the seeded protocol
    copies, so it stays outside CI. The accumulator model takes 168 to 180 s,
    more than half of its five-minute limit.
12. **Some lines have no top-level test.** Of the 30 lines that the CI set leaves
    uncovered (release run on commit a961902), 23 are branches inside
    functions, constant functions, an unused operand form and the default
    arms of fully named state machines. Five more are argued unreachable in
    `runs/tb/README.md` (two refills of the frame gate's event buffer, two
    late classifications for a lane that has closed an open frame, and a
    search extent of 0, which the register stores as 1). The last two are
    the armed branches of the simulation-only assertions in the score unit
    and the correlator, which the top-level testbench never reaches, and the
    correlator unit testbench is built without `--assert`.
13. **Every quad-SPI write needs two trailing clocks.** The data lines are
    registered in their I/O cells, so the last nibble of a write is decoded
    on one more SCK edge. A host that raises CS# right after the data loses
    the last word, which is counted as refused (`doc/interface.rst`). This
    is a departure from a plain quad-SPI write, reviewed as P1 of
    `doc/design_review.rst`.
