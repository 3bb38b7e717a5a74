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
| `make pnr` | place and route on the committed seed (flow/seed), with the timing summary, every failing setup endpoint, the hold, pin budget and crossing checks and a placement picture; `FLOORPLAN=1` adds the region constraints of `doc/floorplan.rst` |
| `make seeds` | place and route on the committed seed and three others, side by side; passes when the committed seed and at least one other pass every check |
| `make bitstream` | bitstream of the committed seed's routed design in `build/bitstream`, never committed |
| `make ooc` | every unit placed alone on two seeds with its clocks a third above the device clocks |
| `make accuracy` | 200-scene accuracy run of the model (about 40 minutes on three cores) |
| `make test-units` | every unit testbench |
| `make release` | all of the above and the testbench's release runs (coverage, full length, netlist smoke, four-state), stage by stage, from a clean checkout |

`build/` holds every output. It may be a link to a cache folder, and every
stage reruns when the content of its inputs changes. Python packages: NumPy
and pytest. Tools: yosys with read_slang, nextpnr-ecp5 0.11, ecppack,
Verilator 5.046, Icarus Verilog 13 and, for `make model`, rumur.

## Status

Figures below come from commit 2a1a367 (run 6) unless a row names another
commit or run. Each names the record in `runs/` that holds it.

| Item | Target | Result | Record |
|---|---|---|---|
| Specification, interface, pins, clocks, review table | written | doc/ | |
| Every unit of the requirements' table at full size | built | all built, the step height is a later change (see known issues) | |
| Pins and banks | every port on its pin and I/O standard | 119 port bits on 119 balls, checked by flow/pins_check.py | doc/pins.rst |
| Murphi models | pass, under five minutes each | memory_order 6,255,144 states in 138 s, accumulator_pipeline 2,276,896 states in 168 s (commit 589e848) | doc/protocol_models.rst |
| Model accuracy | at least 190 of 200 fixes within 0.25 cell | 190 of 200, met with no margin (commit 7300c60) | runs/accuracy |
| Model, pin and flow tests | pass | 249 passed | tests/model, tests/pins, tests/flow |
| Unit testbenches | pass | all six pass, in CI | tb/unit |
| Top-level testbench, CI set | every scenario bit-exact with the model | 20 of 20 scenes pass, no listed misses (commit 8b9d2c2) | tb/known_misses.txt, doc/verification.rst |
| Line coverage of the RTL by the testbench | 90% | 99.0% (3,563 of 3,600 lines) on commit e587f86, met | runs/tb |
| Full-length scene | stated rates | 23.94 M returns/s into the gate, fix bit-exact, 28.50 ms from close to interrupt, on commit e587f86 | runs/tb |
| Netlist smoke scene, four-state run | pass | both pass on commit e587f86 | runs/tb |
| Planted bugs | each caught | rows 1, 2, 4 and 6 caught; rows 3 and 5 equivalent | tests/mutants.csv |
| Utilization | fits | 40,445 TRELLIS_COMB of 83,640, 54,800 FF, 120 of 208 DP16KD, 109 of 156 MULT18X18D (run 6, heap seed 1) | runs/pnr |
| lane_clk 160 MHz | met | 187.34, 178.13 and 196.77 MHz on run 6 heap seeds 1 to 3, 186.92 MHz on run 7 seed 2 (commit 10a31fe), met | runs/pnr |
| core_clk 112.5 MHz | met | 109.46, 99.06 and 101.13 MHz; 91.56 MHz on run 7 seed 2; missed | runs/pnr |
| acc_clk 75 MHz | met | 78.39, 82.63 and 78.96 MHz; 80.13 MHz on run 7 seed 2; met | runs/pnr |
| sram_clk 125 MHz | met | 133.32, 116.88 and 141.24 MHz; 117.23 MHz on run 7 seed 2; missed on two of four | runs/pnr |
| qspi_sck 50 MHz, ref_clk 25 MHz | met | met on every seed | runs/pnr |
| Hold on every clock | met | every register path met on heap seeds 1 to 3 (worst 0.317 ns) and the lane capture met (0.566 ns setup, 0.673 ns hold); the quad-SPI pins meet hold and miss the setup side of their budget by 4.0 to 5.4 ns | runs/pnr/hold-run5.md, runs/pnr |
| Clock crossings | listed, synchronized, bounded | run 7 seed 2: all 2,242 crossing endpoints recognised and within their bounds; run 6 heap seed 3 had one crossing over its bound | runs/pnr/cdc.md, runs/pnr |
| Fix latency | within 40 ms of the frame close | 28.43 ms by derivation (specification), 28.50 ms in the full-length scene (commit e587f86) | doc/specification.rst |

Out-of-context figures of every unit are in `runs/ooc/`. `.ci/run` in a fresh
clone of commit e587f86, with an empty HOME, passed every stage in 970 s on a
machine shared with five place-and-route runs.

## Known issues

Each entry gives its reason. None of them eases a target.

1. **Timing is not closed.** Every routed seed of run 6 misses the core clock
   (99.06 to 109.46 MHz against 112.5 MHz), and heap seed 2 misses the SRAM
   clock by 0.556 ns. The core misses move from seed to seed (the
   correlator's strip buffer, the result writer's free slot, a pose table
   write, the finished-line RAM output, the hazard fit's operands), each a
   route of 4 to 6 ns between parts that the placer spreads over the die.
   The lane and acc clocks, missed up to run 5, are met on every heap seed.
   In run 7 (commit 10a31fe, seed 2) most core misses, 2.0 ns at worst, and
   the SRAM misses are the domain resets themselves, each driven from one
   synchronizer flop to the LSR pins of a whole unit. The next steps are a
   registered reset copy per unit, as the lane receivers have, registers on
   the other routes that `runs/pnr/README.md`
   names and the floorplan of `doc/floorplan.rst` for the core units, which
   the static placer could not legalise and which has not been tried with
   the heap placer.
2. **Place and route does not converge on every seed.** In run 5 three of
   four seeds were stopped after 50 minutes of routing with 6,700 to 10,200
   overused wires and no downward trend; their placements had 20 to 28% more
   wire than the seed that routed. In run 6 it failed on all four seeds.
   The flow places with the heap placer since commit 10a31fe. With it, three
   seeds of run 6 routed in one pass and the fourth was stopped with its
   overuse rising, and in run 7 seed 2 routed and seed 1 stalled at about
   860 overused wires. No cause has been found yet,
   and the router's congestion heat maps (`--router2-heatmap`) have not been
   looked at.
3. **Hold is checked only in part.** `flow/hold_check.py` times every
   register path from the routed SDF, but the SDF gives every primary clock
   net zero delay, so the margin must cover clock skew, and the I/O registers
   have fixed figures in nextpnr. The quad-SPI pins miss the setup side of
   their budget by 4.0 to 5.4 ns, because data into the target passes up to
   11.8 ns of logic before its first register and the outputs leave from
   fabric registers 4 to 6 ns from the pads. Registers in the I/O cells are
   the fix. A version with all twelve data registers packed into the I/O
   cells and the target on the falling edge passed lint, the host unit
   testbenches and all 20 top-level scenes, but its place and route did not
   finish, its post-placement estimate for qspi_sck was 47.93 MHz on one
   seed (the new half-period path from the input registers into the
   decode), and `flow/hold_check.py` cannot yet time pins whose registers
   sit in the I/O cells. It is therefore not in the design.
4. **Crossings are not all bounded, and rest in part on the clock plan's
   word.** On heap seed 3 of run 6 the pose commit record crossing into the
   gate is routed at 9.725 ns against its bound of 8.889 ns, because nextpnr
   does not constrain paths between clocks. `flow/cdc_check.py`
   confirms that the synchronizer named for a qualified bus exists, not that
   the capture is gated by it, and it matches crossings by cell names, which
   synthesis can change. The beam table may still be read by a frame that is
   open when the run bit is cleared; this is a host rule that the hardware
   does not check.
5. **The step height is not built.** It is a later change of the
   requirements. The hazard map keeps word 2 of each footprint free for it,
   and the map entry's step flag reads zero.
6. **Beam coverage depends on lander motion.** With 1024 fixed beam directions,
   a frame fills at most 1024 cells without motion, so at a ground speed under
   about 80 m/s a 100 ms frame fills less than half of the grid, below the
   default HAZARD_MIN_VALID and FIX_MIN_VALID. The scenes sweep the ground by
   8 m per frame. A record that carries the scan position, with the
   extension of timestamps moved into the gate to free the bits, is the
   proposed change, and it needs a review of the line format first.
7. **The accuracy criterion is met with no margin** (190 of 200). The ten
   misses are along y and follow from the scene generator's scan rows, which
   place a cell's returns on a thin strip. The specification's floor shifts in
   the return transform also bias the fix by about +0.03 cell.
8. **Resources against the requirements' estimates.** The hazard unit uses 29
   multipliers against about 24, because its residual products reach 41 by 26
   bits. The frame gate is about 3,400 LUT4 equivalents against 1,500 for the
   concentrator and gate together. The lane receivers use no block RAM
   against 6 planned. The design is neither padded nor cut to match.
9. **Planted faults 3 and 5 are equivalent**, by the reasons in
   `tests/mutants.csv`, and the host unit testbench never offers a map word
   for a frame whose slot is free.
10. **No bitstream has been packed from a run that meets timing.** The release runs of the testbench
    (coverage, full length, netlist smoke, four-state) pass on commit
    e587f86 (`runs/tb`). The later RTL commits 0a827a7 and 8b9d2c2 have been
    through CI only.
11. **The flat flag of the peak fit can never be set**, because the first
    smallest score in raster order makes both neighbours strictly larger. It
    is kept for a future tie rule and is untested.
12. **Unconfirmed device behaviour.** The grid pipeline assumes the worst
    case for a block RAM read in the clock of a write to the same word, and
    the lane, SRAM and quad-SPI budgets of `doc/clocks.rst` rest on assumed
    board, head and host figures, marked there. The phase formula of the PLL
    table assumes that an output's phase counts from CLKOP's CPHASE, which
    gives acc_clk a lag of two VCO periods; if the phase counts from each
    output's own divider, the lag is zero. Nothing that is timed depends on
    it, because core_clk and acc_clk only meet through crossings.
13. **A corrupted timestamp can move a return by at most two epochs**, so no
    scene can put a return in a frame two ahead or in one already closed;
    `corrupt_timestamp` covers the reachable cases, and the arithmetic is in
    `doc/verification.rst`.
14. **No directed scene resets the acc domain in the middle of a finisher
    pass.** The junction then fills the missing cells with empty ones; this
    was seen only in probe runs outside the repository. reset_acc resets it
    while a frame is open.
15. **The lane receiver's silence counter starts one count lower** after a
    reset, to make up for the clock by which its stage leaves reset later.
    No test can see the difference, because the counter is not read before
    the first marker.
16. **make model takes about 17 minutes**, most of it the seeded protocol
    copies, so it stays outside CI. The accumulator model takes 168 to 180 s,
    more than half of its five-minute limit.
17. **Some behaviour that the interface defines has no top-level test.** Of
    the 37 lines that the CI set leaves uncovered, 14 are real behaviour: in
    the frame gate (4), the correlator (6), the strip fetch (2) and the
    quad-SPI refusal counter (2). The most notable is the refusal of a host
    tile write to the slot that a running fix reads (`runs/tb/README.md`).
18. **The correlator alone misses its out-of-context margin in its last run**
    (132.19 MHz against 150 MHz, run 17 of `runs/ooc/ssd_correlator.md`). The
    worst path is in the peak fit, which the change before that run did not
    touch, and runs of near-identical netlists have ranged from 127 to
    175 MHz with the static placer.
19. **A quad-SPI soft reset after an odd number of register requests** may
    cause one extra ID read, because the request handshake is reset by the
    quad-SPI reset while the register file keeps its side. The reset_qspi
    sweep showed no error from it.
