# Out-of-context timing

Every unit is synthesized alone and placed and routed with each of its clocks
a third above its device frequency, so that the whole device can take back
the margin. `flow/ooc.sh` (`make ooc`) does this for every unit on seeds 1
and 2, and the files beside this one keep the history of each unit.

| Clock | Device | Out-of-context target |
|---|---|---|
| lane_clk | 160 MHz | 213 MHz |
| sram_clk | 125 MHz | 167 MHz |
| core_clk | 112.5 MHz | 150 MHz |
| acc_clk | 75 MHz | 100 MHz |
| qspi_sck | 50 MHz | 67 MHz |
| ref_clk | 25 MHz | 33 MHz |

The targets are rounded to whole megahertz, so 213 and 33 MHz lie 0.16% and
1% below four thirds of their clocks. No unit placed here runs on ref_clk.

## Flow

Each unit is read with `read_slang -DSYNTHESIS`, as in the full synthesis,
and mapped with `synth_ecp5 -nowidelut`. The file list of each unit is held
in the script, and every file must also be in `flow/rtl_files.txt`. The SRAM
controller is run once per client set (`sram_controller_a` with
`CLIENT_SET=0`, `sram_controller_b` with `CLIENT_SET=1`). Placement and
routing use

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer heap --router router2 --seed N \
    --json netlist.json --pre-pack clocks.py --report report.json --detailed-timing-report
```

with one `ctx.addClock` line per clock port in `clocks.py`. Units with a
port named `clk` get the target of the clock that drives it in the top level
(acc_clk for the frame gate, grid accumulator and return geometry, core_clk
for the peak fit). `qspi_cs_n` clocks the count of refused transactions, and
it is given the quad-SPI target because nextpnr would otherwise time it at a
derived 12 MHz.

`--timing-allow-fail` is not given. nextpnr then exits 1 on a missed clock
and still writes its report. `flow/ooc_check.py` reads `report.json` of each
run and fails the run, with no figures, when the report is missing or does
not parse, when a listed clock has no figure, when nextpnr timed a clock that
the unit's list does not name, when a constraint differs from its target, or
when the exit status of nextpnr disagrees with the figures. The script exits
non-zero if any clock misses or any run gives no figures, and it ends with
the table below (`build/ooc/summary.md`). At most two nextpnr or yosys
processes run at a time (`OOC_JOBS`). Synthesis and each placement are
skipped when the content of their inputs and their command are unchanged.

## Results

Source of commit 3ac4394 with the changes to `async_fifo`, `lane_merge` and
`peak_fit` recorded in `lane_merge.md` and `peak_fit.md`. Yosys 0.69,
nextpnr-0.11.1. Figures are Fmax in MHz.

| Unit | Clock | Target | Seed 1 | Seed 2 | Result |
|---|---|---|---|---|---|
| clock_monitor | lane_clk | 213 | 699.30 | 570.78 | met |
| clock_monitor | acc_clk | 100 | 236.52 | 228.41 | met |
| frame_gate | clk | 100 | 84.96 | 110.55 | missed |
| grid_accumulator | clk | 100 | 109.12 | 110.01 | met |
| grid_accumulator | core_clk | 150 | 287.77 | 264.76 | met |
| hazard_unit | core_clk | 150 | 128.93 | 142.25 | missed |
| lane_merge | lane_clk | 213 | 238.61 | 236.07 | met |
| lane_merge | acc_clk | 100 | 285.55 | 320.31 | met |
| lane_receiver | lane_clk | 213 | 260.69 | 267.45 | met |
| peak_fit | clk | 150 | 154.18 | 150.33 | met |
| qspi_target | qspi_sck | 67 | 158.96 | 164.45 | met |
| qspi_target | qspi_cs_n | 67 | 801.28 | 702.74 | met |
| qspi_target | sram_clk | 167 | 288.10 | 283.93 | met |
| register_file | core_clk | 150 | 164.37 | 151.70 | met |
| register_file | acc_clk | 100 | 299.13 | 304.41 | met |
| register_file | lane_clk | 213 | 325.31 | 312.99 | met |
| result_writer | core_clk | 150 | 138.52 | 139.84 | missed |
| return_geometry | clk | 100 | 118.74 | 123.59 | met |
| sram_controller_a | sram_clk | 167 | 145.20 | 163.61 | missed |
| sram_controller_a | core_clk | 150 | 250.13 | 282.41 | met |
| sram_controller_b | sram_clk | 167 | 162.05 | 177.15 | missed |
| sram_controller_b | core_clk | 150 | 327.33 | 240.73 | met |
| ssd_correlator | core_clk | 150 | 130.28 | 130.62 | missed |

Six of the fourteen units miss. Each still runs above its device clock on
both seeds, the frame gate with the least margin (84.96 MHz against 75 MHz).
Every miss is a route of 4 to 10 ns between registers a few LUTs apart.

| Unit | Seed | Worst path | Delay |
|---|---|---|---|
| frame_gate | 1 | `apply_phase` into the enable of `return_time` | 11.77 ns, 10.30 ns routing |
| frame_gate | 2 | `apply_phase` through a carry chain into the run state | 9.05 ns, 7.75 ns routing |
| hazard_unit | 1 | `fit.x1.first`, the operand select shared by the three cofactor multipliers, into `fit.x3` | 7.76 ns, a 5.15 ns route across the die |
| hazard_unit | 2 | `fit.rough_divide` divider step, divisor through the trial subtract and its select into the remainder | 7.03 ns, 5.47 ns routing |
| result_writer | 1 | `free_slot` through `push` and `take_cell` into the enable of `slot_dropped` | 7.22 ns, 6.10 ns routing |
| result_writer | 2 | the same start into `free_slot` | 7.15 ns, 5.86 ns routing |
| sram_controller_a | 1 | the arbiter's reset copy into the enable of `strip_requests.head.out_data` | 6.89 ns, 5.59 ns routing |
| sram_controller_a | 2 | `issue_host` into `burst_remaining` | 6.11 ns, 4.29 ns routing |
| sram_controller_b | 1 | `host_after_pop` into the enable of `result_requests.head.out_data` | 6.17 ns, 5.24 ns routing |
| ssd_correlator | 1 | record queue `tail` through the run decision into a queue entry | 7.68 ns, 6.38 ns routing |
| ssd_correlator | 2 | `start_in` through the run decision into the emit state | 7.66 ns, 6.54 ns routing |

Before the peak fit change both correlator seeds ended in the peak fit
divider (136.48 and 143.51 MHz). With the divider step shortened, the record
queue paths above, which the change does not touch, placed worse on both
seeds. The frame gate, result writer and SRAM controllers were not changed.

## Router

Most earlier records used nextpnr's default router, and several of them show
higher figures for the same source. For the peak fit the router accounts for
the whole difference: its netlist of commit 3ac4394 on seed 1 reaches 188.79
MHz with the default router, the figure of run e in `peak_fit.md`, and
135.91 MHz with router2, which the whole-design flow uses. The other units
were not rerun with the default router. The
figures in this table are therefore not comparable with those of runs that
name another router, placer or speed grade.

## Checks of the script

Each of these bad inputs was run once and failed as it must:

| Input | Outcome |
|---|---|
| `OOC_TARGETS="acc=1000" flow/ooc.sh clock_monitor` | acc_clk 236.52 and 228.41 MHz missed, exit 1 |
| `OOC_TARGETS="acc=90"`, a lowered target | refused, exit 2 |
| an unknown unit name | refused, exit 2 |
| `OOC_TIMEOUT=1`, nextpnr stopped before its report | "no figures", table row failed, exit 1 |
| report with a listed clock left out of the unit's list | "clocks without a target", exit 2 |
| exit status 1 with every clock met | refused, exit 2 |
| truncated report | "does not parse", exit 2 |
| report missing | refused, exit 2 |
| target that differs from the constraint in the report | refused, exit 2 |

The last five were run on copies of a lane_merge report with
`flow/ooc_check.py run`.

## Not checked

Hold timing, the paths into and out of each unit's ports, which an
out-of-context run leaves unconstrained, and the paths between two clocks,
which nextpnr reports against nothing. Only seeds 1 and 2 were run.
