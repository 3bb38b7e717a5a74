# Clock crossing check of runs 4 and 5

`flow/cdc_check.py` was run on the routed files of run 4, seeds 1 and 2
(netlist of commit 37b22e7), and of run 5, seed 3 (netlist of commit
589e848), with the crossing endpoint table of `doc/clocks.rst` as it stands
in the working tree that adds the script. Seeds 3 and 4 of run 4 did not
finish routing. Seeds 1, 2 and 4 of run 5 were still routing when this
record was written, so they were not checked.

```
python3 flow/cdc_check.py build/pnr/seed1
python3 flow/cdc_check.py build/pnr/seed2
python3 flow/cdc_check.py <run 5>/seed3 --lpf <run 5>/constraints/paita.lpf
```

Each run took about 50 s and 1 GB. The `flow/pnr.sh` hook was not run
through `flow/pnr.sh`, because that would rerun nextpnr. Its two lines were
run by hand on a folder that links the SDF and `routed.json` of run 4 seed 1,
and they set the run's status to 1 and added the last line of `cdc.txt` to
`summary.txt`. On an empty folder the check exits 2 and the hook sets the
status to 1 as well. The runs end in

```
run 4 seed 1  cdc: MISSED, 11 unrecognised and 0 over their bound, of 2341 endpoints
run 4 seed 2  cdc: MISSED, 11 unrecognised and 0 over their bound, of 2341 endpoints
run 5 seed 3  cdc: MISSED, 11 unrecognised and 0 over their bound, of 2242 endpoints
```

Each endpoint is a register input whose fan-in holds a register or LUT RAM
of another clock, or a block RAM written on one clock and read on another.
Every routed delay and every bus skew is within its bound. The check fails
because eleven endpoints have no rule that holds. All of them are crossings
of the RTL that the clock plan does not cover, and they are the same in both
netlists. The RTL was not changed.

## Unrecognised crossings

Lane bar levels into the core. `rtl/acc/frame_gate.sv` decodes
`lane_barred[l] = (bar_state[l] != BAR_CLEAR)` and
`lanes_relocking = relock_pending || (lane_barred != 6'd0)` in logic, and
`rtl/host/register_file.sv` puts both straight into `status_sync` on
`core_clk`. Seven first stages are affected (six lane bits and the relocking
bit), for example in run 4 seed 1

```
UNRECOGNISED acc_clk -> core_clk: registers.status_sync.stage_TRELLIS_FF_Q_12/DI from gate.barred_next_LUT4_Z_D_CCU2C_S1_B1_CCU2C_B1_S1_TRELLIS_FF_Q/Q, 1.364 ns under the sync rule in row 25: logic between the source register and the synchronizer
```

with the path from the two `bar_state` flops
(`gate.barred_next_LUT4_Z_D_CCU2C_S1_B1_CCU2C_B1_S1_TRELLIS_FF_Q` and
`_Q_1`) through the LUT `gate.lane_barred_LUT4_Z_1` (inputs C and D) to
`registers.status_sync.stage_TRELLIS_FF_Q_12/DI`. The relocking bit
(`registers.status_sync.stage_TRELLIS_FF_Q_8/DI`) passes two more LUT levels
(`gate.lanes_relocking_LUT4_Z` and `gate.lanes_relocking_LUT4_Z_D_LUT4_Z`),
4.028 ns in all. When a bar state changes two bits at once the decode can
pass through `BAR_CLEAR` for a moment, and the synchronizer can take that
glitch, so the status register can show a lane unbarred for one read. The
fix is to register both levels on `acc_clk` before they leave the gate.

Lane down into the quad-SPI domain. `rtl/top/paita_top.sv` drives the
`lane_down` input of the quad-SPI target with
`lane_reset || !lane_clock_present`, and `rtl/host/qspi_target.sv` puts it
straight into `status_sync` on SCK.

```
UNRECOGNISED lane_clk_p -> qspi_sck: host.status_sync.stage_TRELLIS_FF_Q_4/DI from clocks.lane_reset_TRELLIS_FF_Q/Q, 1.446 ns under the sync rule in row 26: logic between the source register and the synchronizer
UNRECOGNISED acc_clk -> qspi_sck: host.status_sync.stage_TRELLIS_FF_Q_4/DI from monitor.lane_clock_present_TRELLIS_FF_Q/Q, 3.188 ns under the sync rule in row 26: logic between the source register and the synchronizer
```

The path is `clocks.lane_reset_TRELLIS_FF_Q/Q` (lane clock) and
`monitor.lane_clock_present_TRELLIS_FF_Q/Q` (acc clock) into the LUT
`host.lane_down_LUT4_Z` (inputs D and C), whose output drives the first
stage `host.status_sync.stage_TRELLIS_FF_Q_4/DI` (`_Q_8` in run 5). The OR
of two unrelated levels can glitch when both change. The fix is a
synchronizer per level with the OR behind them.

Beam table. `rtl/host/beam_table_ram.sv` writes each of its three DP16KD on
`core_clk`, and the geometry reads them on `acc_clk` with no handshake.

```
UNRECOGNISED core_clk -> acc_clk: registers.beam_table.components[0].storage.0.0/array from registers.beam_table.components[0].storage.0.0 contents: no crossing rule names this endpoint and source
```

Components 1 and 2 are reported the same way. Neither the specification nor
the interface document restricts a BEAM_TABLE write to times when the
geometry does not read, so a write during a frame can give one return a beam
vector with old and new components. A block RAM has no write-to-read arc in
the SDF, so there is no routed delay to bound. Either the interface document
states that the table is written only while the engine is stopped, with a
row in the clock plan that names it, or the table gets a commit handshake
like the pose tables.

## Endpoints and worst delays, run 4

Class as in the crossing endpoint table of `doc/clocks.rst`. The endpoint
count is the same on both seeds. Bound is that of the rule that names the
worst endpoint, and a dash means that the rule has no bound (reset
synchronizers) or that the crossing is a block RAM. For an unrecognised
endpoint the bound shown is that of the rule that named it and failed.
Failing counts endpoints on seed 1 and seed 2.

| Launch → capture | Class | Endpoints | Bound ns | Seed 1 worst ns | Seed 2 worst ns | Failing |
|---|---|---|---|---|---|---|
| acc_clk → core_clk | sync | 3 | 8.889 | 2.263 | 1.830 | 0/0 |
| acc_clk → core_clk | bus | 156 | 8.889 | 4.693 | 2.758 | 0/0 |
| acc_clk → core_clk | reset | 3 | - | 5.414 | 5.194 | 0/0 |
| acc_clk → core_clk | qualified | 312 | 13.333 | 5.243 | 3.565 | 0/0 |
| acc_clk → core_clk | unrecognised | 7 | 8.889 | 4.028 | 3.271 | 7/7 |
| acc_clk → lane_clk_p | bus | 6 | 6.250 | 1.173 | 1.587 | 0/0 |
| acc_clk → lane_clk_p | reset | 9 | - | 2.801 | 3.442 | 0/0 |
| acc_clk → qspi_sck | sync | 1 | 20.000 | 3.917 | 1.989 | 0/0 |
| acc_clk → qspi_sck | unrecognised | 1 | 20.000 | 3.188 | 2.318 | 1/1 |
| core_clk → acc_clk | sync | 3 | 13.333 | 2.127 | 2.114 | 0/0 |
| core_clk → acc_clk | bus | 6 | 8.889 | 1.801 | 1.190 | 0/0 |
| core_clk → acc_clk | reset | 6 | - | 5.245 | 4.871 | 0/0 |
| core_clk → acc_clk | qualified | 556 | 8.889 | 6.409 | 6.397 | 0/0 |
| core_clk → acc_clk | unrecognised | 3 | - | - | - | 3/3 |
| core_clk → lane_clk_p | reset | 3 | - | 2.451 | 1.794 | 0/0 |
| core_clk → qspi_sck | sync | 4 | 20.000 | 3.496 | 2.361 | 0/0 |
| core_clk → qspi_sck | qualified | 33 | 8.889 | 3.938 | 2.638 | 0/0 |
| core_clk → ref_clk | reset | 3 | - | 2.298 | 1.494 | 0/0 |
| core_clk → sram_clk | bus | 15 | 8.000 | 1.597 | 1.171 | 0/0 |
| core_clk → sram_clk | reset | 12 | - | 5.801 | 6.493 | 0/0 |
| core_clk → sram_clk | qualified | 126 | 16.000 | 1.376 | 1.396 | 0/0 |
| lane_clk_p → acc_clk | sync | 2 | 13.333 | 1.160 | 1.399 | 0/0 |
| lane_clk_p → acc_clk | bus | 12 | 6.250 | 1.385 | 1.722 | 0/0 |
| lane_clk_p → acc_clk | reset | 3 | - | 1.410 | 2.073 | 0/0 |
| lane_clk_p → acc_clk | qualified | 124 | 26.667 | 3.192 | 2.638 | 0/0 |
| lane_clk_p → core_clk | sync | 6 | 8.889 | 1.160 | 1.354 | 0/0 |
| lane_clk_p → core_clk | bus | 108 | 6.250 | 1.378 | 1.424 | 0/0 |
| lane_clk_p → qspi_sck | unrecognised | 1 | 20.000 | 1.446 | 1.862 | 1/1 |
| qspi_cs_n → qspi_sck | qualified | 81 | 10.000 | 4.416 | 4.085 | 0/0 |
| qspi_sck → core_clk | sync | 2 | 8.889 | 1.193 | 1.579 | 0/0 |
| qspi_sck → core_clk | qualified | 88 | 20.000 | 6.861 | 4.986 | 0/0 |
| qspi_sck → sram_clk | bus | 20 | 8.000 | 1.328 | 1.380 | 0/0 |
| qspi_sck → sram_clk | qualified | 160 | 16.000 | 1.807 | 1.574 | 0/0 |
| ref_clk → acc_clk | reset | 6 | - | 2.623 | 2.894 | 0/0 |
| ref_clk → core_clk | reset | 6 | - | 2.441 | 2.279 | 0/0 |
| ref_clk → lane_clk_p | reset | 3 | - | 4.046 | 3.605 | 0/0 |
| ref_clk → qspi_cs_n | qualified | 2 | 10.000 | 2.213 | 3.075 | 0/0 |
| ref_clk → qspi_sck | reset | 12 | - | 4.596 | 4.928 | 0/0 |
| ref_clk → qspi_sck | qualified | 247 | 10.000 | 6.274 | 5.636 | 0/0 |
| ref_clk → sram_clk | reset | 15 | - | 4.270 | 5.154 | 0/0 |
| sram_a_capture_clk → sram_clk | phase | 18 | 5.250 | 1.284 | 1.457 | 0/0 |
| sram_b_capture_clk → sram_clk | phase | 18 | 5.250 | 1.693 | 1.511 | 0/0 |
| sram_clk → core_clk | sync | 1 | 8.889 | 0.785 | 1.359 | 0/0 |
| sram_clk → core_clk | bus | 15 | 8.000 | 1.332 | 1.496 | 0/0 |
| sram_clk → core_clk | reset | 6 | - | 5.955 | 5.575 | 0/0 |
| sram_clk → core_clk | qualified | 16 | 17.778 | 0.118 | 0.118 | 0/0 |
| sram_clk → qspi_sck | sync | 2 | 20.000 | 2.879 | 2.360 | 0/0 |
| sram_clk → qspi_sck | bus | 26 | 8.000 | 1.524 | 1.631 | 0/0 |
| sram_clk → qspi_sck | reset | 12 | - | 4.800 | 3.945 | 0/0 |
| sram_clk → qspi_sck | qualified | 18 | 40.000 | 4.708 | 4.364 | 0/0 |
| sram_clk → sram_a_capture_clk | phase | 36 | 6.250 | 4.746 | 4.362 | 0/0 |
| sram_clk → sram_b_capture_clk | phase | 36 | 6.250 | 2.565 | 3.293 | 0/0 |

The closest figure to its bound is the pose commit header into the gate
(`registers.commit_frame` to `gate.eval_commit_allowed`), 6.409 ns against
8.889 ns on seed 1, followed by the `sram_clk` to capture clock drive
enables, 4.746 ns against 6.250 ns. The largest skew of a synchronized bus is
that of the engine time record (`registers.time_sync`, 48 bits), 3.925 ns on
seed 1 and 1.989 ns on seed 2 against one core period, and the largest of a
Gray count is 2.685 ns (`registers.counter_source[26].gray_sync`, seed 1).

## Endpoints and worst delays, run 5 seed 3

The netlist of commit 589e848 adds the `ref_clk` flop `qspi_board_hold` of
`rtl/top/paita_top.sv`, which clears quad-SPI state with `qspi_reset`, and a
path from the SCK flop that answers the toggle of ignored transactions into
that toggle on the rising edge of CS#. Both are named by rows of the clock
plan. The largest bus skew is 1.258 ns (`registers.time_sync`).

| Launch → capture | Class | Endpoints | Bound ns | Worst ns | Failing |
|---|---|---|---|---|---|
| acc_clk → core_clk | sync | 4 | 8.889 | 4.446 | 0 |
| acc_clk → core_clk | bus | 156 | 8.889 | 2.227 | 0 |
| acc_clk → core_clk | reset | 3 | - | 4.612 | 0 |
| acc_clk → core_clk | qualified | 211 | 13.333 | 3.596 | 0 |
| acc_clk → core_clk | unrecognised | 7 | 8.889 | 3.732 | 7 |
| acc_clk → lane_clk_p | bus | 6 | 6.250 | 1.321 | 0 |
| acc_clk → lane_clk_p | reset | 9 | - | 4.158 | 0 |
| acc_clk → qspi_sck | sync | 1 | 20.000 | 1.785 | 0 |
| acc_clk → qspi_sck | unrecognised | 1 | 20.000 | 2.768 | 1 |
| core_clk → acc_clk | sync | 3 | 13.333 | 2.047 | 0 |
| core_clk → acc_clk | bus | 6 | 8.889 | 2.016 | 0 |
| core_clk → acc_clk | reset | 6 | - | 5.682 | 0 |
| core_clk → acc_clk | qualified | 556 | 8.889 | 5.992 | 0 |
| core_clk → acc_clk | unrecognised | 3 | - | - | 3 |
| core_clk → lane_clk_p | reset | 3 | - | 1.617 | 0 |
| core_clk → qspi_sck | sync | 4 | 20.000 | 1.944 | 0 |
| core_clk → qspi_sck | qualified | 33 | 8.889 | 5.218 | 0 |
| core_clk → ref_clk | reset | 3 | - | 2.870 | 0 |
| core_clk → sram_clk | bus | 15 | 8.000 | 1.412 | 0 |
| core_clk → sram_clk | reset | 12 | - | 5.517 | 0 |
| core_clk → sram_clk | qualified | 126 | 16.000 | 1.774 | 0 |
| lane_clk_p → acc_clk | sync | 2 | 13.333 | 2.589 | 0 |
| lane_clk_p → acc_clk | bus | 12 | 6.250 | 1.456 | 0 |
| lane_clk_p → acc_clk | reset | 3 | - | 2.991 | 0 |
| lane_clk_p → acc_clk | qualified | 124 | 26.667 | 3.654 | 0 |
| lane_clk_p → core_clk | sync | 6 | 8.889 | 1.647 | 0 |
| lane_clk_p → core_clk | bus | 108 | 6.250 | 1.368 | 0 |
| lane_clk_p → qspi_sck | unrecognised | 1 | 20.000 | 1.612 | 1 |
| qspi_cs_n → qspi_sck | qualified | 81 | 10.000 | 3.907 | 0 |
| qspi_sck → core_clk | sync | 2 | 8.889 | 1.149 | 0 |
| qspi_sck → core_clk | qualified | 88 | 20.000 | 5.377 | 0 |
| qspi_sck → qspi_cs_n | qualified | 1 | 10.000 | 1.510 | 0 |
| qspi_sck → sram_clk | bus | 20 | 8.000 | 1.365 | 0 |
| qspi_sck → sram_clk | qualified | 160 | 16.000 | 2.038 | 0 |
| ref_clk → acc_clk | reset | 6 | - | 3.617 | 0 |
| ref_clk → core_clk | reset | 6 | - | 2.714 | 0 |
| ref_clk → lane_clk_p | reset | 3 | - | 3.673 | 0 |
| ref_clk → qspi_cs_n | qualified | 2 | 10.000 | 3.370 | 0 |
| ref_clk → qspi_sck | reset | 12 | - | 4.323 | 0 |
| ref_clk → qspi_sck | qualified | 247 | 10.000 | 5.295 | 0 |
| ref_clk → sram_clk | reset | 15 | - | 4.456 | 0 |
| sram_a_capture_clk → sram_clk | phase | 18 | 5.250 | 1.436 | 0 |
| sram_b_capture_clk → sram_clk | phase | 18 | 5.250 | 1.828 | 0 |
| sram_clk → core_clk | sync | 1 | 8.889 | 0.936 | 0 |
| sram_clk → core_clk | bus | 15 | 8.000 | 1.560 | 0 |
| sram_clk → core_clk | reset | 6 | - | 3.976 | 0 |
| sram_clk → core_clk | qualified | 16 | 17.778 | 0.118 | 0 |
| sram_clk → qspi_sck | sync | 2 | 20.000 | 2.186 | 0 |
| sram_clk → qspi_sck | bus | 26 | 8.000 | 1.543 | 0 |
| sram_clk → qspi_sck | reset | 12 | - | 3.439 | 0 |
| sram_clk → qspi_sck | qualified | 18 | 40.000 | 3.561 | 0 |
| sram_clk → sram_a_capture_clk | phase | 36 | 6.250 | 3.546 | 0 |
| sram_clk → sram_b_capture_clk | phase | 36 | 6.250 | 3.426 | 0 |

## What the check does not show

* A qualified bus is accepted when its named synchronizer exists on one of
  the two clocks. That the capture is in fact gated by it, and that the
  source holds the bus for the time the clock plan states, is taken from
  the RTL and the clock plan and is not proved from the netlist.
* Rows match cells by name or by the RTL file of their process. Cell names
  in `routed.json` come from whatever net yosys kept, and a wide row can
  hide a crossing. An earlier version of the table matched the frame gate
  into the register file by hierarchy name, which also took in the status
  levels above as qualified, and the seven lane bar endpoints only showed
  once the row named the RTL files.
* The write into LUT RAM has no arc in the SDF, so a FIFO's data figure
  starts at the RAM output and leaves out the write time of the RAM.
* Pins and PLL lock outputs are not registers and are not crossing
  endpoints here. CS# into `clocks.cs_sync` and the lock synchronizers are
  outside the figures above.
* Delays are the maxima of nextpnr's speed grade 8 figures, with no derate
  and no skew inside a primary clock, which the SDF gives as zero.
