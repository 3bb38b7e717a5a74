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
record in `runs/` that holds it. Place-and-route figures are those of run 15
(the netlist of commits 53a033e and 6db0b9c, which are byte-identical) unless
a row names another run. The RTL of commit 6db0b9c is the one that the
release runs below describe.

| Item | Target | Result | Record |
|---|---|---|---|
| Specification, interface, pins, clocks, review table | written | doc/ | |
| Every unit of the requirements' table at full size | built | all built, the step height is a later change (see known issues) | |
| Pins and banks | every port on its pin and I/O standard | 119 port bits on 119 balls, checked by flow/pins_check.py | doc/pins.rst |
| Murphi models | pass, under five minutes each | memory_order 6,255,144 states in 138 s, accumulator_pipeline 2,276,896 states in 168 s (commit 589e848, protocol/ unchanged since) | doc/protocol_models.rst |
| Model accuracy | at least 190 of 200 fixes within 0.25 cell | 200 of 200, median 0.041, worst 0.150 cell, mean error +0.020 in x and +0.002 in y (commit c82a400; the later model change touches counter 31 alone, known issue 18) | runs/accuracy |
| Model, pin and flow tests | pass | 387 passed (tests/model, tests/pins, tests/flow, CI of commit 6db0b9c) | tests/ |
| Unit testbenches | pass | all six pass (CI of commit 6db0b9c) | tb/unit |
| Top-level testbench, CI set | every scenario bit-exact with the model | 33 of 33 tests pass, 17 scenes (hover and 5 m/s among them) and 16 directed tests, no listed misses (CI of commit 6db0b9c) | tb/known_misses.txt, doc/verification.rst |
| Line coverage of the RTL by the testbench | 90% | 99.1% (3,637 of 3,670 lines), met, release run on commit 53a033e | runs/tb |
| Full-length scene | stated rates | 23.94 M returns/s into the gate (2,394,019 in the 100 ms frame), fix bit-exact, 28.50 ms from close to interrupt, release run on commit 53a033e | runs/tb |
| Netlist smoke scene, four-state run | pass | both pass, release runs on commits 53a033e and 6db0b9c | runs/tb |
| Planted bugs | each caught | rows 1, 2, 4, 6 and 7 caught, row 5 equivalent (CI of commit 6db0b9c) | tests/mutants.csv |
| Utilization | fits | 42,197 TRELLIS_COMB of 83,640, 55,630 FF, 117 of 208 DP16KD, 107 of 156 MULT18X18D | runs/pnr |
| Clocks on the committed seed and one other | every clock met | the committed seed 3 meets every clock (core 128.02, acc 98.68, sram 158.58, lane 211.60, qspi_sck 127.26, ref 335.23 MHz), and so do seed 1 and the extra seed 5, met. Seeds 2 and 4 miss the core clock by 0.131 and 0.138 ns on one path of the counter scan (known issue 1) | runs/pnr |
| Hold and pin budgets | met on the same seeds | hold met on every register input of all five seeds with the assumed 0.35 ns skew allowance (worst 0.009 ns), and every pin budget met on all five, met | runs/pnr, doc/clocks.rst |
| Clock crossings | listed, synchronized, bounded, qualified captures enabled by their synchronizers | 2,252 crossing endpoints on every seed, all recognised, enabled by their synchronizers where qualified, and within their bounds, met | doc/clocks.rst, runs/pnr |
| Out-of-context margin | every unit a third above its clocks | all 23 clock rows of the 14 units met on seeds 1 and 2, with router1 (source of commit 17ff0da, of a961902 for the grid accumulator, and of 53a033e for the register file and the correlator); with router2 the SRAM A controller and the correlator missed | runs/ooc |
| Bitstream | packs from the routed committed seed | packed from seed 3 of run 15, 1,403,398 bytes, not committed, met | runs/pnr |
| Fix latency | within 40 ms of the frame close | 28.43 ms by derivation (specification), 28.50 ms in the full-length scene (commit 53a033e) | doc/specification.rst |

`.ci/run` in a fresh clone of commit 6db0b9c, with an empty HOME, passed
every stage in 1,213 s (20 min 15 s), on a machine shared with place and
route; on commit 53a033e it took 1,084 s. The later commits change only the
documents.

## Release

Release 1.0 was commit 8be8bf4. The RTL since then queues pose commits as
snapshots, counts the records that a lane drops before its first marker,
and adds hold buffers to the correlator's strip buffer. Its release runs
were made as follows, and each is recorded where the table above points.

| Run | Where | Result |
|---|---|---|
| CI (`.ci/run`) | fresh clones of 53a033e and 6db0b9c, empty HOME | every stage passed, in 1,084 and 1,213 s |
| testbench release runs (`make -C tb release netlist`) | clean worktree of 53a033e, empty `build/` | all passed |
| four-state run (`make -C tb icarus`) | the same worktree at 6db0b9c | passed |
| place and route on four seeds and an extra one (run 15) | the netlist of 53a033e, byte-identical to those of 6db0b9c and the clean worktree, router1 | every check passed on the committed seed 3 and on seeds 1 and 5; seeds 2 and 4 miss the core clock by 0.131 and 0.138 ns |
| bitstream | seed 3, the committed seed, its checks rerun on the kept result | packed |
| out of context (`flow/ooc.sh`) | source of 53a033e for the register file and the correlator, of 17ff0da and a961902 for the units unchanged since, router1 | every unit met |

Every release target is met on the committed seed and one other. `make
model` and `make accuracy` were not run again, because `protocol/` is
unchanged since commit 589e848 and the model changed only in counter 31
(known issue 18). `make release` was not run as one command.

## Known issues

Each entry gives its reason. None of them eases a target.

1. **Two seeds of run 15 miss the core clock.** Seeds 2 and 4 miss it by
   0.131 and 0.138 ns on one path of the register file's counter scan,
   where the mapping of the lane-domain source 35 onto counter 31 sits
   before the read address of the counter LUT RAM. A trial that registers
   the mapping a stage earlier (run 16) met every check on one seed, but
   its committed seed did not route within the session, so it was not
   kept. The committed seed 3 and seeds 1 and 5 of run 15 meet every
   clock, and the SRAM clock, which run 13 missed on three seeds, is met
   on all five.
2. **Place and route has not converged on every seed of every run.**
   Router2, which the flow used up to run 11, diverged on seven of sixteen
   seeds in runs 8 to 11: the overuse fell to a minimum near iteration 15
   to 32 and then grew. Router1 routed every seed of runs 13 and 15, three
   of four in run 12, where seed 1 left 156 nets unrouted after 297,000
   iterations and was stopped, and two of four in run 14, where seeds 1 and
   3 still had 22,674 and 24,418 arcs to route after 5,879 s. In the run 16
   trial the committed seed 3 was stopped with 159,152 arcs left. Router2's heat maps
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
   a RAM missed hold by up to 0.087 ns in runs 10 to 14, and those RAM
   inputs now pass one kept LUT each (433 LUTs, `doc/clocks.rst`). The
   write address of the pose table's LUT RAMs has no buffer. It met hold on
   all five seeds of run 15, but missed by 0.087 ns on seed 1 of the run 16
   trial, from `copy_write_sample` in the next slice. The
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
12. **Some lines have no top-level test.** Of the 33 lines that the CI set
    leaves uncovered (release run on commit 53a033e), 24 are branches inside
    functions, constant functions, an unused operand form and the default
    arms of fully named state machines. Two are the full commit queue's
    replacement of a waiting commit (known issue 17). Five more are argued unreachable in
    `runs/tb/README.md` (two refills of the frame gate's event buffer, two
    late classifications for a lane that has closed an open frame, and a
    search extent of 0, which the register stores as 1). The last two are
    the armed branches of the simulation-only assertions in the score unit
    and the correlator, which the top-level testbench never reaches, and the
    correlator unit testbench is built without `--assert`. The top-level
    testbench is built without `--assert` too, so the register file's checks
    of the snapshot, the queue and the unlocked-drop counting run only in
    the host unit testbench.
13. **Every quad-SPI write needs two trailing clocks.** The data lines are
    registered in their I/O cells, so the last nibble of a write is decoded
    on one more SCK edge. A host that raises CS# right after the data loses
    the last word, which is counted as refused (`doc/interface.rst`). This
    is a departure from a plain quad-SPI write, reviewed as P1 of
    `doc/design_review.rst`.
14. **A gate that answers nothing lets the commit queue fill.** While the
    acc domain is held in reset, or the core domain across five frame
    closes, the gate answers no pose commit. In the second case it keeps
    evaluating a close that the accumulator cannot take ahead of every commit
    and every event, so returns also back up into the merge FIFO. A fifth
    waiting commit takes the place of the oldest one not yet offered, which
    is never answered (`doc/specification.rst`, Pose commit). The gate's
    priority was left as it is, because a change there would reach the
    model and every scene.
15. **Behaviour found in the documents' review and left as it is.** A frame
    decided late after the run bit is set again drops its earlier returns as
    out of range and is not flagged incomplete. With LANE_ENABLE at 0 after
    a reset nothing sets the timebase, so no frame is ever decided. A lane's
    bar clears only while the gate is active. POSE_STATUS bits 31:16 read
    zero for four core clocks after the board reset. The latency figures
    assume no host traffic on either SRAM. Each is stated in the
    specification or the interface.
16. **The hold check keeps its own figures.** The budget figures and the
    skew allowance are constants in `flow/hold_check.py`, apart from the
    clock plan in `doc/clocks.rst`, so the two can drift apart. A setup miss
    is taken from nextpnr's exit status, and the Trellis tile grid that the
    floorplan generator reads is not part of the stage hash.
17. **Some pose commit outcomes have no top-level test.** POSE_STATUS bits
    1:0 reading 0 while the newest commit waits, and the replacement of a
    waiting commit in a full queue, are not checked by any committed test.
    `staging_after_commit` catches a table that takes later staging writes
    only when the copy comes after them, which the snapshot of 12 clocks
    never allows, so it guards the rule rather than the snapshot's timing.
    `commit_pair` tells its two commits apart by frame 1's results, because
    both are accepted.
18. **The accuracy run predates the last model change.** The model now adds
    the lanes' unlocked drops to counter 31. Nothing on the path to a fix
    changed, so `make accuracy` was not run again.
