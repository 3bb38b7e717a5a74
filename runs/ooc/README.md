# Out-of-context timing

Every unit is synthesized alone and placed and routed with each of its clocks
a third above its device frequency, so that the whole device can take back
the margin. `flow/ooc.sh` (`make ooc`) does this for every unit on seeds 1
and 2, and the files beside this one keep the history of each unit, most of
it made with router2.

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
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --placer heap --router router1 --seed N \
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

`make ooc` on the source of commit 17ff0da with `flow/ooc.sh` routing by
router1, nextpnr's default router, which the whole-design flow uses from
commit ff5b91a on. The register file and the correlator rows are those of
`flow/ooc.sh register_file ssd_correlator` on commit 53a033e, the pose
commit queue and the strip buffer's hold buffers. Yosys 0.69,
nextpnr-0.11.1. Figures are Fmax in MHz.

| Unit | Clock | Target MHz | Seed 1 | Seed 2 | Result |
|---|---|---|---|---|---|
| clock_monitor | lane_clk | 213 | 728.86 | 597.37 | met |
| clock_monitor | acc_clk | 100 | 279.96 | 244.80 | met |
| frame_gate | clk | 100 | 133.23 | 147.23 | met |
| grid_accumulator | clk | 100 | 112.96 | 110.14 | met |
| grid_accumulator | core_clk | 150 | 275.56 | 294.72 | met |
| hazard_unit | core_clk | 150 | 190.33 | 180.54 | met |
| lane_merge | lane_clk | 213 | 302.11 | 281.61 | met |
| lane_merge | acc_clk | 100 | 335.91 | 306.56 | met |
| lane_receiver | lane_clk | 213 | 295.25 | 305.44 | met |
| peak_fit | clk | 150 | 187.41 | 173.52 | met |
| qspi_target | qspi_sck | 67 | 204.46 | 210.66 | met |
| qspi_target | qspi_cs_n | 67 | 741.84 | 740.74 | met |
| qspi_target | sram_clk | 167 | 268.38 | 268.96 | met |
| register_file | core_clk | 150 | 188.18 | 161.60 | met |
| register_file | acc_clk | 100 | 337.04 | 326.69 | met |
| register_file | lane_clk | 213 | 311.04 | 312.99 | met |
| result_writer | core_clk | 150 | 217.44 | 223.31 | met |
| return_geometry | clk | 100 | 129.38 | 126.15 | met |
| sram_controller_a | sram_clk | 167 | 192.34 | 196.85 | met |
| sram_controller_a | core_clk | 150 | 299.94 | 260.15 | met |
| sram_controller_b | sram_clk | 167 | 226.96 | 219.83 | met |
| sram_controller_b | core_clk | 150 | 324.99 | 303.31 | met |
| ssd_correlator | core_clk | 150 | 161.37 | 154.32 | met |

Every unit meets its target on both seeds. The narrowest rows are the grid
accumulator's acc clock (110.14 MHz against 100 MHz) and the return
geometry (126.15 MHz against 100 MHz).

## Router2

The runs before commit ff5b91a routed with router2, as the whole-design
flow then did. On the same source of commit 17ff0da, router2 gave these rows
below their targets, and 21 of the 23 rows met:

| Unit | Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|---|
| sram_controller_a | sram_clk | 167 | 159.41 | 160.64 |
| ssd_correlator | core_clk | 150 | 151.79 | 147.15 |

Their worst paths were routes of 5 to 6.6 ns between flops a few LUTs
apart:

| Unit | Seed | Worst path | Delay |
|---|---|---|---|
| sram_controller_a | 1 | an arbiter flop through the strip grant into the enable of `strip_requests.head.out_data` | 6.27 ns, 4.98 ns routing |
| sram_controller_a | 2 | the same start into the enable of `burst_address` | 6.23 ns, 4.93 ns routing |
| ssd_correlator | 1 | `stream_abort_in` through the engine decision into `search.final_score` | 6.86 ns, 5.38 ns routing |
| ssd_correlator | 2 | `close_engine` into the enable of `sequencer.template_address` | 7.48 ns, 6.55 ns routing |

The figures of the earlier router2 runs, before the changes recorded in
the unit files, were:

| Unit | Clock | Seed 1 | Seed 2 | Source |
|---|---|---|---|---|
| frame_gate | clk | 84.96 | 110.55 | 3ac4394 |
| hazard_unit | core_clk | 128.93 | 142.25 | 3ac4394, the same hazard source as c86686e |
| result_writer | core_clk | 138.52 | 139.84 | 3ac4394, the same source as c86686e |
| sram_controller_a | sram_clk | 145.20 | 163.61 | c86686e, rerun |
| sram_controller_b | sram_clk | 162.05 | 177.15 | c86686e, rerun |
| ssd_correlator | core_clk | 130.51 | 141.70 | c86686e, rerun |

For the peak fit alone the router accounted for the whole difference: its
netlist of commit 3ac4394 on seed 1 reached 188.79 MHz with router1 and
135.91 MHz with router2. None of the changes adds a clock to a record, a fix
or a map word, so the fix latency budget of the specification is unchanged.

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
