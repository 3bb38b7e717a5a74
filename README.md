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

It runs lint (Verilator and read_slang), the model and pin-plan tests, the
top-level testbench on short frames, the planted-bug check, and synthesis of
the whole design with packing for the device, the last two beside the others.
`.ci/run` installs pytest and calls it. It ends with a line of passed and
failed stages.

Outside CI:

| Target | What it does |
|---|---|
| `make model` | Murphi protocol models and their seeded faults (needs the rumur package, about 11 minutes) |
| `make pnr` | place and route on the committed seed (flow/seed), with reports and a placement picture |
| `make seeds` | place and route on the committed seed and three others, side by side |
| `make accuracy` | 200-scene accuracy run of the model (about 40 minutes on three cores) |
| `make test-units` | every unit testbench |
| `make release` | all of the above from a clean checkout |

`build/` holds every output. It may be a link to a cache folder, and every
stage reruns when the content of its inputs changes. Python packages: NumPy
and pytest. Tools: yosys with read_slang, nextpnr-ecp5 0.11, ecppack,
Verilator 5.046, Icarus Verilog 13 and, for `make model`, rumur.

## Status

Figures below come from commit 37b22e7 unless a row names another run. Each
names the record in `runs/` that holds it.

| Item | Target | Result | Record |
|---|---|---|---|
| Specification, interface, pins, clocks, review table | written | doc/ | |
| Every unit of the requirements' table at full size | built | all built except the step height (see known issues) | |
| Pins and banks | every port on its pin and I/O standard | 119 port bits on 119 balls, checked by flow/pins_check.py | doc/pins.rst |
| Murphi models | pass, under five minutes each | memory_order 6,255,144 states in 141 s, accumulator_pipeline 1,418,288 states in 98 s | doc/protocol_models.rst |
| Model accuracy | at least 190 of 200 fixes within 0.25 cell | 190 of 200, met with no margin | runs/accuracy (commit 7300c60) |
| Model unit tests | pass | 174 passed | tests/model |
| Top-level testbench, CI set | every scenario bit-exact with the model | 2 of 19 pass (full_extent, burst_cut), and reset_core in some runs; in most failing scenes only the fix's vertical subpixel delta differs, and every grid, map, flag and counter read back matches | tb/known_misses.txt, doc/verification.rst |
| Line coverage of the RTL by the testbench | 90% | 98.7% (3,465 of 3,509 lines), an earlier testbench run on commit 0871782's RTL | build/tb coverage report, doc/verification.rst |
| Planted bugs | each caught | rows 1, 2, 4 and 6 caught; rows 3 and 5 equivalent | tests/mutants.csv |
| Utilization | fits | 39,959 TRELLIS_COMB of 83,640, 48,478 FF, 120 of 208 DP16KD, 109 of 156 MULT18X18D (run 3) | runs/pnr |
| lane_clk 160 MHz | met | 125.09 MHz, missed (run 4, seed 1) | runs/pnr |
| core_clk 112.5 MHz | met | 77.29 MHz seed 1, 91.00 MHz seed 2, missed | runs/pnr |
| acc_clk 75 MHz | met | 65.23 MHz seed 1, 73.51 MHz seed 2, missed | runs/pnr |
| sram_clk 125 MHz | met | 146.22 MHz, met | runs/pnr |
| qspi_sck 50 MHz, ref_clk 25 MHz | met | 126.94 and 344.71 MHz, met | runs/pnr |
| Hold on every clock | met | unchecked, nextpnr-ecp5 0.11 prints no hold analysis | runs/pnr |
| Fix latency | within 40 ms of the frame close | 28.43 ms by derivation (specification), not measured | doc/specification.rst |

Out-of-context figures of every unit are in `runs/ooc/`. `.ci/run` in a fresh
clone of commit 42f9ca2 took 623 s and passed every stage, with the
testbench's listed misses.

## Known issues

Each entry gives its reason. None of them eases a target.

1. **Timing is not closed on three clocks** (run 4). The core clock is held by
   the product array's sample fan-out, whose group registers sit far from some
   of their taps on a die that the static placer fills evenly. The acc clock
   is held by the finisher's port B address, which fans out to the 40 block
   RAMs of a bank. The lane clock is held by each receiver's reset, which its
   framing logic reads synchronously. The fixes are named in
   `runs/pnr/README.md`; the grid change needs the pipeline model rerun first.
2. **Place and route on seeds 3 and 4 did not finish** in the session, so only
   two of the four seeds that a release needs have figures.
3. **Hold is unchecked.** nextpnr-ecp5 0.11 prints no hold analysis, and no
   other tool here reads the routed design's hold.
4. **Crossing paths are bounded only in part.** nextpnr lists the worst path
   of each clock pair, which `flow/cdc_report.py` holds in each run record. No
   script yet checks every crossing path of the SDF against the bounds of
   `doc/clocks.rst`.
5. **Sixteen or seventeen of nineteen top-level scenarios fail** against the model and
   are listed, each with its reason, in `tb/known_misses.txt`. They still run
   in CI and print their failure, and CI fails on any failure not listed
   there. In nine scenes the only difference is the vertical subpixel delta
   of the fix (FIX_DELTA_V and FIX_Y) at short search extents, while the
   full-extent scene matches. In five the correlator picks another minimum.
   The first fix after a core reset is exact in every scene and later fixes
   differ, so correlator state probably carries over between fixes, a case
   that the correlator's unit testbench does not cover. The lane clock
   monitor holds the lane domain 65,536 acc clocks (874 us) after the clock
   returns while the model assumes 20 us, so head_restart frame 4 and the
   accepted and barred counters of clock_loss also differ; the contract must
   fix one release time. The
   core-reset case sometimes stalls the cell stream because the top level
   does not discard the rest of an interrupted frame, the SRAM B reset case leaves
   write data undriven after the reset, and the quad-SPI reset sweep does not
   show a refused transaction in a later status byte.
6. **The step height is not built.** The hazard map keeps word 2 of each
   footprint free for it, and the map entry's step flag reads zero.
7. **Beam coverage depends on lander motion.** With 1024 fixed beam directions,
   a frame fills at most 1024 cells without motion, so at a ground speed under
   about 80 m/s a 100 ms frame fills less than half of the grid, below the
   default HAZARD_MIN_VALID and FIX_MIN_VALID. The scenes sweep the ground by
   8 m per frame. A record that carries the scan position, with the
   extension of timestamps moved into the gate to free the bits, is the
   proposed change, and it needs a review of the line format first.
8. **The accuracy criterion is met with no margin** (190 of 200). The ten
   misses are along y and follow from the scene generator's scan rows, which
   place a cell's returns on a thin strip. The specification's floor shifts in
   the return transform also bias the fix by about +0.03 cell.
9. **Out-of-context margins.** lane_merge reaches 175.75 MHz at speed grade 8
   against 213 MHz (before the FIFO flag change, not rerun since), the SRAM
   controllers 129.60 and 160.95 MHz against 167 MHz, and several units were
   timed at nextpnr's default grade 6 instead of 8, as their records say.
10. **Resources against the requirements' estimates.** The hazard unit uses 29
    multipliers against about 24, because its residual products reach 41 by 26
    bits. The frame gate is about 3,400 LUT4 equivalents against 1,500 for the
    concentrator and gate together. The lane receivers use no block RAM
    against 6 planned. The design is neither padded nor cut to match.
11. **Planted faults 3 and 5 are equivalent**, by the reasons in
    `tests/mutants.csv`, and the host unit testbench never offers a map word
    for a frame whose slot is free.
12. **Release runs in part.** The full-length scene passed in the testbench
    (2,353,775 returns accepted in 100 ms, fix bit-exact, 28.53 ms from close
    to interrupt) and the netlist smoke scene passed on the synthesized
    netlist, both run once in the working tree and not kept in a run record.
    The four-state Icarus run fails: the SRAM address outputs are X from
    13.3 us after reset until the first access, because their registers have
    no reset. No bitstream has been packed from a run that meets timing.
13. **The flat flag of the peak fit can never be set**, because the first
    smallest score in raster order makes both neighbours strictly larger. It
    is kept for a future tie rule and is untested.
14. **Unconfirmed device behaviour.** The grid pipeline assumes the worst
    case for a block RAM read in the clock of a write to the same word, the
    lane capture window is not checked against the device data sheet, and
    the SRAM and board figures of the interface budget are assumed.
15. **No scene corrupts a timestamp across a frame boundary.** The rule that
    a return never opens a frame is in the gate and its unit tests, but the
    directed scene of that case is not written yet.
16. **make model takes about 11 minutes**, most of it the seeded protocol
    copies, so it stays outside CI.
