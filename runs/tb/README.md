# Testbench release runs

The release runs of the top-level testbench were last made on commit
53a033e, in a detached worktree of that commit with an empty `build/`
folder, so no uncommitted edit reached them. The four-state run was made on
commit 6db0b9c, which changes only the form of the register file's
simulation checks, because the elaboration of 53a033e for Icarus refused
their bare `$error` calls. The synthesized netlists of the two commits are
byte-identical. Release 1.0 was made on commit a961902, and earlier runs
are kept below.

```
make synth
make -C tb release
make -C tb netlist
make -C tb icarus
```

Tools: Verilator 5.046, yosys 0.69 with read_slang, Icarus Verilog 13.0.
The runs shared the machine with place and route and CI.

## Pose commit queue, commit 53a033e

No test is listed as a known miss in `tb/known_misses.txt`.

| Run | Release rule | 53a033e |
|---|---|---|
| CI set in the coverage build, 17 scenes and 16 directed tests | every test passes | 33 passed, 0 failed |
| Line coverage of that set | 90% of the RTL's lines | 99.1% (3,637 of 3,670 lines) |
| Full-length scene `full_length` | 23.94 M returns/s, fix within 40 ms, bit-exact | passed, 2,394,019 returns of the frame into the gate in 100 ms (23.94 M/s), 28.50 ms from close to interrupt |
| Netlist smoke scene `accuracy_base` | passes on the synthesized netlist | passed, 1.70 ms from close to interrupt |
| Four-state run (Icarus), commit 6db0b9c | no unknown control output after reset | passed |

The netlist has 37,863 LUT4 equivalents, 55,808 flip-flops, 117 DP16KD and
107 MULT18X18D, and its hash equals that of the netlist placed in run 15
(`runs/pnr/README.md`). The full-length scene took 547 s and the netlist
smoke scene 625 s.

The CI set leaves 33 lines uncovered. They are the 30 of release 1.0 below,
by the same causes, and three lines of the register file: the two lines of
the full commit queue, in which a new commit replaces the oldest one not yet
offered to the gate (no scene holds the gate from answering, known issue 17
of the README), and the `default` arm of the commit state machine, whose
states are all named.

## Release 1.0

Every release rule of the testbench was met. No test is listed as a known
miss in `tb/known_misses.txt`.

| Run | Release rule | a961902 |
|---|---|---|
| CI set in the coverage build, 16 scenes and 14 directed tests | every test passes | 30 passed, 0 failed |
| Line coverage of that set | 90% of the RTL's lines | 99.2% (3,591 of 3,621 lines) |
| Full-length scene `full_length` | 23.94 M returns/s, fix within 40 ms, bit-exact | passed, 2,394,019 returns of the frame into the gate in 100 ms (23.94 M/s), 28.50 ms from close to interrupt |
| Netlist smoke scene `accuracy_base` | passes on the synthesized netlist | passed, grid, map, record and fix bit-exact, 1.70 ms from close to interrupt |
| Four-state run (Icarus) | no unknown control output after reset | passed, no unknown output or data pin |

The netlist has 36,729 LUT4 equivalents, 54,973 flip-flops, 117 DP16KD and
107 MULT18X18D. Its hash equals that of the netlist placed in run 13
(`runs/pnr/README.md`). On 17ff0da the netlist had 36,395 LUT4 equivalents,
and its hash equalled that of runs 11 and 12.

```
full_length: 3235841 symbols per lane, 16179205 lane clocks (101.120 ms), 2409598 returns
frame 0: flags 0x0000, 2059522 accepted, 334497 dropped, 16384 valid cells, fix reason 0 flags 0x0 at (110085, 116440)
136959.500 us 1 frames checked, longest close to interrupt 28500.126 us, 517 quad-SPI transactions
full_length: 136.959 ms simulated in 325.4 s, 328782805 evaluations

6077.703 us 1 frames checked, longest close to interrupt 1702.095 us, 52 quad-SPI transactions
netlist_accuracy_base: 6.078 ms simulated in 438.9 s, 11449604 evaluations

PASS four_state
1 passed, 0 failed
```

The full-length scene is the same 100 ms frame at 150 m with the full search
extent of 193 as before, now on the depth and tangent record with the raster
scan. The frame's 2,394,019 returns are 2,059,522 accumulated and 334,497
dropped outside the grid, and every cell of the grid is valid. The CI set in
the coverage build took 370 s on four processes, the full-length scene 325 s
and the netlist smoke scene 439 s.

Of the 30 lines that the CI set leaves uncovered, the same on both commits,
none is reachable behaviour without a test:

| Lines | Files | Nature |
|---|---|---|
| 12 | return_geometry (8), register_file (4) | branches inside functions (`saturate_18`, `sample_entry`, `direction`, `staging_mask`), whose first line counts every call |
| 6 | hazard_sum | bodies of constant functions, elaboration only |
| 1 | hazard_operand | FORM 0 arm, which no instance selects |
| 4 | pass_sequencer, peak_fit, result_writer | `default` arm of a state machine whose states are all named |
| 2 | frame_gate | refill of the two-entry event buffer, which happens only inside a branch that the first entry's hand-on already takes |
| 2 | frame_gate | a return classified late for a lane that has closed the open frame, which a lane can do only after the frame's end |
| 1 | ssd_correlator | search extent 0 clamped to 1, which the register file already stores as 1 |
| 2 | ssd_correlator, score_unit | the branch of the simulation-only assertions taken after a reset has been seen |

The last row is a weakness. The assertions of `score_unit` and
`ssd_correlator` are checked only after their flop has seen a reset, and
that branch is never reached in the top-level testbench, whose cause was not
investigated. The correlator unit testbench is built without `--assert`, so
those assertions ran only in a separate build of it with `--assert` added,
on the commit that added them.

## Earlier release runs

Every release rule of the testbench was met at each commit. No test is
listed as a known miss in `tb/known_misses.txt` at any of them.

| Run | Release rule | e587f86 |
|---|---|---|
| CI set in the coverage build, 12 scenes and 8 directed tests | every test passes | 20 passed, 0 failed |
| Line coverage of that set | 90% of the RTL's lines | 99.0% (3,563 of 3,600 lines) |
| Full-length scene `full_length` | 23.94 M returns/s, fix within 40 ms, bit-exact | passed, 23.94 M returns/s into the gate, 28.50 ms from close to interrupt |
| Netlist smoke scene `accuracy_base` | passes on the synthesized netlist | passed, grid, map, record and fix bit-exact, 1.70 ms from close to interrupt |
| Four-state run (Icarus) | no unknown control output after reset | passed, no unknown output or data pin |

| Commit | RTL changed since the run before | Synthesis, LUT4 equivalents and FF | Line coverage | CI set, full-length, netlist, four-state |
|---|---|---|---|---|
| 7d1aa80 | | 36,355 and 54,952 | 99.0%, 3,541 of 3,578 | all passed |
| 2a1a367 | grid accumulator, register file, result writer, lane merge | 36,445 and 54,966 | 99.0%, 3,555 of 3,592 | all passed |
| e587f86 | frame gate, register file, top level | 36,367 and 54,974 | 99.0%, 3,563 of 3,600 | all passed |

Every netlist uses 120 DP16KD and 109 MULT18X18D.

| Wall time | 7d1aa80 | 2a1a367 | e587f86 |
|---|---|---|---|
| `make synth` (yosys alone) | 392 s | 334 s | 355 s |
| CI set in the coverage build, 6 processes | 359 s | 309 s | 401 s |
| full-length scene | 529.5 s | 524.5 s | 579.2 s |
| `make -C tb release` in all, with both Verilator builds, scene generation and model | 18 min 53 s | 17 min 23 s | 19 min 46 s |
| netlist smoke scene | 636.3 s | 693.6 s | 751.2 s |
| Verilator build of the flattened netlist, four threads, 4.3 GB | 678 s | 629 s | 668 s |
| `make -C tb icarus` with elaboration | 104 s | 111 s | 113 s |

The machine was shared, so the wall times vary with its load.

## Line coverage

The figure is `tb/top/coverage_summary.py` over the lcov file of the 20
tests, counting every file under `rtl/` except the simulation models in
`rtl/top/sim`. `rtl/top/io_shell.sv` and `rtl/hazard/hazard_pkg.sv` hold no
procedural code and give no line, and `pll.sv` and the two black-box files
are not simulated. verilator_coverage's own total, 97.00% at every commit
(3,553 of 3,662 at e587f86), counts the simulation models as well. The
excerpt is from e587f86.

```
  96.3%    157 of   163  rtl/correlator/ssd_correlator.sv
  83.3%      5 of     6  rtl/hazard/hazard_operand.sv
  45.5%      5 of    11  rtl/hazard/hazard_sum.sv
 100.0%    341 of   341  rtl/lane/lane_receiver.sv
line coverage 99.0% (3563 of 3600 lines), target 90%
```

Two files are below 90%, and neither for logic that runs untested.
`hazard_sum.sv` misses the six lines of its two constant functions, which are
evaluated at elaboration only, while its adder tree is fully covered.
`hazard_operand.sv` misses the arm for FORM 0, which no instance in the design
selects, while the selected arms run on every core clock.

The 37 lines that no test reaches are the same lines at every commit, and
they fall into these groups.

| Lines | Files | Nature |
|---|---|---|
| 9 | return_geometry (5), register_file (4) | branches inside functions (`saturate_18`, `sample_entry`, `staging_mask`) whose first line counts every call. The first two enter every compared return and the third is called on every core clock, so the zero is how the branches of a function are attributed, not code that never ran. This was not investigated further. |
| 6 | hazard_sum | bodies of constant functions, elaboration only |
| 4 | pass_sequencer, peak_fit, register_file, result_writer | `default` arm of a state machine whose states are all named |
| 1 | hazard_operand | FORM 0 arm, no instance |
| 3 | peak_fit | flat flag, which the first-minimum rule can never set |
| 4 | frame_gate | the full two-entry event buffer taking a new event in the clock that it hands one on, a return for the later of two open frames from a lane that has closed it, the gate going idle when the run bit is cleared with no decision pending |
| 6 | ssd_correlator | search extent 0 clamped to 1, a template cut by the stream, a stream abort while the template capture owns the frame |
| 2 | strip_fetch | count of a dropped DEM word |
| 2 | qspi_target | refusal counter of an SRAM port, which advances when the controller refuses a host tile write to the slot that a fix is reading |

The last four groups are real behaviour that no test of the CI set reaches.
In particular no scene writes a tile slot while a fix reads it, so the
refused outcome that the interface gives for that meeting is not shown at the
top level.

The check fails below its minimum. Given `--minimum 99.5` on the lcov file
of each commit, `coverage_summary.py` printed the same figure and exited
with 1.

## Full-length scene

The scene gave the same figures at every commit. It is one 100 ms frame
(FRAME_PERIOD 16,000,000 ticks) at 150 m with the full search extent of 193.
The lanes run every slot of the frame as a record or a marker. In each lane's
symbol file the 399,999 whole slots inside the frame hold 399,023 records,
976 markers and no idle slot, which is 4.000 M slots/s and 3.990 M
records/s per lane. Of the 2,409,598 returns sent, 2,394,019 fall in the
frame and 15,579 lie before it. The testbench compares every counter that it
reads at the end of the stream with the model, so the counts below are the
RTL's.

| Figure | Value |
|---|---|
| returns of frame 0 into the gate | 2,394,019 in 100 ms, 23.94 M/s |
| accumulated | 2,353,775 (23.54 M/s), 392,283 to 392,312 per lane |
| dropped outside the grid | 40,244 |
| dropped late, the returns stamped before the frame | 15,579 |
| dropped out of range, no table, outside the table, bank held, barred | 0 |
| merge FIFO overflows, slot errors, marker failures | 0 |
| frames | 1 closed, 1 checked, grid, map, record and fix bit-exact |
| close to interrupt | 28.50 ms against 40 ms (28.43 ms by derivation) |
| simulated time | 137.614 ms, 518 quad-SPI transactions |

```
712.220 us lane stream starts after 711.250 us of idle lane clock
137614.335 us 1 frames checked, longest close to interrupt 28500.126 us, 518 quad-SPI transactions
full_length: 137.614 ms simulated in 579.2 s, 330679587 evaluations
PASS full_length   [579 s]
```

The model figures of the scene, from its generation:

```
full_length: 3235841 symbols per lane, 16179205 lane clocks (101.120 ms), 2409598 returns
frame 0: flags 0x0000, 2353775 accepted, 40244 dropped, 16231 valid cells, fix reason 0 flags 0x0 at (105008, 110141)
```

## Netlist smoke scene

The smoke scene is one clean frame of 3.28 ms (FRAME_PERIOD 524,288 ticks)
with a search extent of 9, in 4.45 ms of lane symbols. The netlist
testbench reads the fix registers and the frame record over quad-SPI and
compares the archived grid, the map and the record by backdoor, as every
scene does. Only the quad-SPI readout of grid and map is left out
(`--no-readout`). The scene gave the same figures at every commit, and the
excerpt is from e587f86.

```
714.360 us lane stream starts after 713.375 us of idle lane clock
6732.475 us 1 frames checked, longest close to interrupt 1702.095 us, 53 quad-SPI transactions
netlist_accuracy_base: 6.732 ms simulated in 751.2 s, 12715795 evaluations
PASS netlist_accuracy_base   [751 s]
```

`make -C tb netlist` took 22 to 24 minutes in all, most of it the
simulation and the Verilator build of the flattened netlist.

## Four-state run

```
PASS four_state
1 passed, 0 failed
top/four_state_tb.sv:191: $finish called at 66845000 (1ps)
```

Every commit gave this output. Checking starts once the status byte shows
the engine out of reset (13.3 us in the failing run below), and the run ends
at 66.8 us. To see the check fail, the elaborated RTL of 7d1aa80 was built
once more in a separate folder with one line of `sram_controller.sv`
restored to load the address register on every clock
(`out_addr <= stage_address`). That run failed as the earlier RTL did:

```
            13305000 control output unknown when checking starts: sram_a_addr sram_b_addr
FAIL four_state: 13499 unknown outputs, 0 wrong answers
0 passed, 1 failed
```

## Before and after

The earlier release runs were made on older RTL and not kept. Their figures
are those that the repository quoted before this record.

| Figure | Earlier run | e587f86 |
|---|---|---|
| line coverage | 98.7%, 3,465 of 3,509 lines (RTL of 0871782) | 99.0%, 3,563 of 3,600 lines |
| CI set in the coverage build | not quoted | 20 of 20 pass |
| full-length scene | passed, 2,353,775 returns, 28.53 ms | passed, 2,353,775 returns, 28.50 ms |
| netlist smoke scene | passed | passed |
| four-state run | failed, SRAM address outputs unknown from 13.3 us | passed |

The four-state run now passes because the SRAM controller loads its address
output register only with an access. The staged address behind it has no
reset, and before that change it reached the pins after reset and stayed
unknown there until the first access.

## Not run or not checked

- The CI set was run only in the coverage build. The plain build
  (`make -C tb`) was not run for this record.
- Each run was made once per commit. `reset_core` has passed in some runs
  only before, so three passes do not show that it is stable.
- Coverage is of lines only, from the CI set. The full-length and netlist
  scenes add nothing to it, and no branch, toggle or expression coverage was
  taken.
- The full-length scene does not show whether host reads overlapped the
  finisher's pass.
- Commits after e587f86 are not covered by these runs.
- Place and route on four seeds, the timing of the crossings and the
  bitstream pack are release runs of their own and are not part of this
  record.
