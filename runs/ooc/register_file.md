# register_file out of context

The register file, with its pose and beam table RAMs, was run alone with the
core clock at 150 MHz, the acc clock at 100 MHz and the lane clock at 213 MHz,
a third above 112.5, 75 and 160 MHz. The acc and lane clocks met the target
from the start. The core clock needed fifteen rounds, listed below, and now
meets 150 MHz with 4.6 MHz to spare.

```
yosys -p "read_slang rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/async_fifo.sv \
    rtl/host/pose_table_ram.sv rtl/host/beam_table_ram.sv rtl/host/register_file.sv \
    --top register_file; synth_ecp5 -nowidelut -top register_file \
    -json build/host/register_file/register_file.json; tee -o build/host/register_file/stat.txt stat"
nextpnr-ecp5 --85k --package CABGA381 --json build/host/register_file/register_file.json \
    --out-of-context --placer static --pre-pack build/host/register_file/clocks.py \
    --report build/host/register_file/report.json --timing-allow-fail
```

`clocks.py` holds `ctx.addClock("core_clk", 150)`, `ctx.addClock("acc_clk", 100)` and
`ctx.addClock("lane_clk", 213)`.

| Figure | Value |
|---|---|
| LUT4 | 1867 |
| CCU2C | 161 |
| TRELLIS_DPR16X4 | 256 |
| TRELLIS_FF | 2464 |
| DP16KD | 3 (beam table) |
| MULT18X18D | 0 |
| core_clk, routed | 154.61 MHz, target 150 |
| acc_clk, routed | 244.08 MHz, target 100 |
| lane_clk, routed | 265.11 MHz, target 213 |

The pose table (24 samples of 258 bits), the packed pose staging (99 words in
128) and the counters sit in distributed RAM. The remaining core path is the
62-bit compare of two time samples, four LUTs of which more than three
quarters is routing:

```
Info:   clk-to-q  0.52  0.52 Source time_previous_TRELLIS_FF_Q_43.Q
Info:      logic  0.24  1.59 Source time_stable_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_D_LUT4_Z_3_D_LUT4_Z_2.F
Info:      logic  0.24  6.34 Source time_stable_TRELLIS_FF_Q_DI_LUT4_Z.F
Info:      setup  0.00  6.47 Source time_stable_TRELLIS_FF_Q.DI
Info: 1.47 ns logic, 5.00 ns routing
```

## Closure of the core clock

Each row is one run, with the routed figure and the path it showed.

| Round | Change | core_clk | Worst path after the change |
|---|---|---|---|
| 1 | first version | 70.61 | access, index mux, 35:1 Gray mux, Gray to binary and the 32-bit add in one clock |
| 2 | scan split into select, convert and add | 107.47 | the 35:1 Gray mux alone |
| 3 | Gray select in groups of four, host reads on a second RAM port | 110.01 | staging DP16KD (5.61 ns clock to output) through a LUT into the pose RAM |
| 4 | staging marked no_rw_check, a flop behind the RAM | 141.22 | DP16KD clock to output 5.83 ns plus one route |
| 5 | staging packed into distributed RAM | 76.48 | packing adders on the read address |
| 6 | packed read address registered | 141.70 | address decode of the writes, 7 LUTs |
| 7 | request bus and decode taken into flops | 114.04 | packing adders now timed on the write address |
| 8 | packed write index registered from the bus | 129.42 | write decode, 5 LUTs |
| 9 | one flop per writable register address | 132.70 | 40-way read mux of the low registers |
| 10 | read mux in two stages of eight | 146.03 | staging field mask on the RAM write data |
| 11 | field mask registered | 136.95 | 62-bit compare of the time samples into 62 enables |
| 12 | compare registered | 145.43 | pose word decode into the RAM write enables |
| 13 | one-hot pose word enables | 135.34 | access into the staging write enables of the distributed RAM |
| 14 | staging written a clock after the access | 150.26 | access into the hold of the pose copy |
| 15 | staging reads refused while a commit runs, so the copy never waits | 154.61 | time sample compare (above) |

Rounds 5 and 7 went backwards because they brought paths that started at
untimed ports onto flops. Round 6 removed the ports from the path and round 7
put them back on flops, which is where they are in the full design. The pose
commit copy, the staging write and the register answer each gained a clock,
none of which the host can see: the answer still comes in under the eight
dummy clocks of REG_READ. After round 14, edits that left the logic as it was
(an if in place of a conditional operator, for Icarus) moved the same path to
141.34 MHz, which shows how much of the margin is placement.

The acc path is the copy of the frame configuration (4.10 ns), and the lane
path the Gray counter increment (3.77 ns). The crossings (acc to core 1.75 ns,
core to acc 1.90 ns, lane to core 1.79 ns) are synchronizer inputs and the
quasi-static configuration copy.

## Gray conversion in the group stage

Commit 2a1a367 converts each counter's gray code in the group stage of the
counter scan, so that the subtract starts from registers. The full design's
run 5 seed 3 had its worst core path in the old ripple conversion. Rerun at
`--speed 8` with the same clocks:

| Clock | Fmax |
|---|---|
| core_clk | 199.48 MHz, target 150 |
| acc_clk | 314.96 MHz, target 100 |
| lane_clk | 335.91 MHz, target 213 |

4,038 TRELLIS_COMB, 2,464 FF and 3 DP16KD were placed. The figures in the
table above this section were taken at nextpnr's default speed grade, so they
are not comparable.

## flow/ooc.sh

Placed by `flow/ooc.sh` on the source of commit 3ac4394 (heap placer,
router2, speed grade 8, method in `README.md`). Earlier figures in this file
came from other placers, routers or speed grades and are not comparable.

| Clock | Target | Seed 1 | Seed 2 | Result |
|---|---|---|---|---|
| core_clk | 150 MHz | 164.37 MHz | 151.70 MHz | met |
| acc_clk | 100 MHz | 299.13 MHz | 304.41 MHz | met |
| lane_clk | 213 MHz | 325.31 MHz | 312.99 MHz | met |

## Pose commit queue

The staging became nine rows of twelve word memories read a whole row at a
time, with a queue of four snapshots (32 x 258 bits of LUT RAM), and a sixth
lane-domain counter source was added. `flow/ooc.sh register_file`, heap
placer and router1:

| Source | core_clk seed 1 | core_clk seed 2 | Worst core path |
|---|---|---|---|
| row read straight into the word select | 154.89 | 147.54, missed | `staging_read_row` through the LUT RAM and a twelve-way select into `staging_read`, 6.78 ns, 5.12 ns routing |
| row read into a flop first, address taken with the request | 156.47 | 164.31 | the word select, a chain of twelve priority compares |
| one-hot word select (commit 53a033e) | 188.18 | 161.60 | |

The acc and lane clocks met on every run (above 300 MHz). The row address
is now loaded a clock before the access from the request bus, and the word
is an and-or of a registered one-hot select, so a register read still
answers two clocks after its access.
