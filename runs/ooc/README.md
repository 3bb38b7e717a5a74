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

The rows of the frame gate, hazard unit, result writer, SRAM controllers and
correlator come from the source of commit c86686e with the changes recorded
in `hazard_unit.md`, `result_writer.md`, `sram_controller.md` and
`ssd_correlator.md` (the frame gate is unchanged, see `frame_gate.md`). The
other rows come from the source of commit 3ac4394 with the changes to
`async_fifo`, `lane_merge` and `peak_fit` recorded in `lane_merge.md` and
`peak_fit.md`. Yosys 0.69, nextpnr-0.11.1. Figures are Fmax in MHz.

| Unit | Clock | Target | Seed 1 | Seed 2 | Result |
|---|---|---|---|---|---|
| clock_monitor | lane_clk | 213 | 699.30 | 570.78 | met |
| clock_monitor | acc_clk | 100 | 236.52 | 228.41 | met |
| frame_gate | clk | 100 | 114.27 | 102.38 | met |
| grid_accumulator | clk | 100 | 109.12 | 110.01 | met |
| grid_accumulator | core_clk | 150 | 287.77 | 264.76 | met |
| hazard_unit | core_clk | 150 | 154.08 | 173.91 | met |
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
| result_writer | core_clk | 150 | 181.75 | 182.15 | met |
| return_geometry | clk | 100 | 118.74 | 123.59 | met |
| sram_controller_a | sram_clk | 167 | 159.41 | 160.64 | missed |
| sram_controller_a | core_clk | 150 | 274.05 | 214.27 | met |
| sram_controller_b | sram_clk | 167 | 212.00 | 190.66 | met |
| sram_controller_b | core_clk | 150 | 257.20 | 245.34 | met |
| ssd_correlator | core_clk | 150 | 145.82 | 133.65 | missed |

Two of the fourteen units miss, SRAM A's controller and the correlator.
Both still run above their device clocks on both seeds, by 27% (159.41 MHz
against 125 MHz) and 19% (133.65 MHz against 112.5 MHz). Both misses are
routes of 5 to 6.6 ns between flops a few LUTs apart.

| Unit | Seed | Worst path | Delay |
|---|---|---|---|
| sram_controller_a | 1 | an arbiter flop through the strip grant into the enable of `strip_requests.head.out_data` | 6.27 ns, 4.98 ns routing |
| sram_controller_a | 2 | the same start into the enable of `burst_address` | 6.23 ns, 4.93 ns routing |
| ssd_correlator | 1 | `stream_abort_in` through the engine decision into `search.final_score` | 6.86 ns, 5.38 ns routing |
| ssd_correlator | 2 | `close_engine` into the enable of `sequencer.template_address` | 7.48 ns, 6.55 ns routing |

The figures before the changes, on the same flow, were:

| Unit | Clock | Seed 1 | Seed 2 | Source |
|---|---|---|---|---|
| frame_gate | clk | 84.96 | 110.55 | 3ac4394 |
| hazard_unit | core_clk | 128.93 | 142.25 | 3ac4394, the same hazard source as c86686e |
| result_writer | core_clk | 138.52 | 139.84 | 3ac4394, the same source as c86686e |
| sram_controller_a | sram_clk | 145.20 | 163.61 | c86686e, rerun |
| sram_controller_b | sram_clk | 162.05 | 177.15 | c86686e, rerun |
| ssd_correlator | core_clk | 130.51 | 141.70 | c86686e, rerun |

The frame gate meets without a change of its own, through the phase flop of
commit 309ddf1. On seed 2 its margin is 2.3%. The correlator's worst paths
moved from run to run with a spread of up to 12 MHz between seeds, and its
record holds each run. None of the changes adds a clock to a record, a fix
or a map word, so the fix latency budget of the specification is unchanged.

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
