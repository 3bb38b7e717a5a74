# sram_controller out of context

The controller was run in both client sets, each with its return and head
buffers, the SRAM clock at 167 MHz and the core clock at 150 MHz, a third above
125 and 112.5 MHz. The core clock meets its target in both. The SRAM clock
misses it in both after ten rounds: SRAM A by 1.73 ns and SRAM B by 0.22 ns.
SRAM A meets the real 125 MHz by 0.28 ns and SRAM B by 1.79 ns.

```
yosys -p "read_slang -DSYNTHESIS -G CLIENT_SET=0 rtl/common/sync_bits.sv rtl/common/reset_sync.sv \
    rtl/common/pulse_sync.sv rtl/common/async_fifo.sv rtl/sram/return_buffer.sv rtl/sram/head_buffer.sv \
    rtl/sram/sram_controller.sv --top sram_controller; synth_ecp5 -nowidelut -top sram_controller \
    -json build/host/sram_controller_a/sram_controller.json; tee -o build/host/sram_controller_a/stat.txt stat"
nextpnr-ecp5 --85k --package CABGA381 --json build/host/sram_controller_a/sram_controller.json \
    --out-of-context --placer static --pre-pack build/host/sram_controller_a/clocks.py \
    --report build/host/sram_controller_a/report.json --timing-allow-fail
```

SRAM B is run the same way with `-G CLIENT_SET=1` into `build/host/sram_controller_b`.
`clocks.py` holds `ctx.addClock("sram_clk", 167)` and `ctx.addClock("core_clk", 150)`.

| Figure | SRAM A | SRAM B |
|---|---|---|
| LUT4 | 406 | 324 |
| CCU2C | 83 | 63 |
| TRELLIS_DPR16X4 | 32 | 20 |
| TRELLIS_FF | 542 | 498 |
| DP16KD | 0 | 0 |
| MULT18X18D | 0 | 0 |
| sram_clk, routed | 129.60 MHz, missed | 160.95 MHz, missed |
| core_clk, routed | 153.92 MHz | 164.15 MHz |

SRAM A's path is the grant: from the host room count through the strip grant
and the issue into the staged read flag, seven LUTs with 5.54 ns of routing.

```
Info:   clk-to-q  0.52  0.52 Source host_after_pop_CCU2C_S1_A1_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_DI.Q
Info:      logic  0.24  1.66 Source issue_host_LUT4_Z_D_LUT4_Z.F
Info:      logic  0.24  5.55 Source issue_LUT4_Z.F
Info:      logic  0.24  6.57 Source issue_LUT4_D.F
Info: 2.18 ns logic, 5.54 ns routing
```

SRAM B's path lies wholly inside the shared `async_fifo`, from its registered
empty flag through the pop, the pointer increment and the Gray compare back
into the flag (2.36 ns logic, 3.85 ns routing). The same loop limits the SRAM
side of `qspi_target`.

## Closure of the SRAM clock

| Round | Change | A | B | Worst path after the change |
|---|---|---|---|---|
| 1 | first version | 104.04 | 110.10 | FIFO head through the grant into the FIFO's empty flag |
| 2 | two-entry head buffer behind each request FIFO | 100.80 | 110.62 | grant, address select and the burst address adder |
| 3 | adders ahead of the select, room flags registered, a strip grant blocks the next clock | 121.74 | 144.55 | A: return buffer into the FIFO's full flag. B: head count, grant, pop |
| 4 | head buffer with registered outputs, return buffer valid registered | 137.46 | 128.12 | A: grant into the strip room adder. B: grant into the result pop |
| 5 | both counter outcomes formed ahead of the grant, grant as flat terms | 152.95 | 169.15 | A: grant, address select, output flops |
| 6 | address, data and write selects taken from flops | 135.04 | 153.40 | A: synthesis merged the two counter adders back behind the grant. B: tag test into the return buffer |
| 7 | candidate adders kept apart, arriving words registered | 133.60 | 143.31 | A: grant into the tags. B: read start into the buffer clear |
| 8 | host buffer cleared a clock after the read start | 134.83 | 153.47 | A: grant into the tags. B: FIFO empty flag alone |
| 9 | issue registered once before the pins and tags | 124.50 | 148.43 | A: grant into the staged flags |
| 10 | one ready flag per client, read bit made on the core side | 129.60 | 160.95 | A and B as above |

Placement moves these figures by up to 15% from run to run, so single rounds
are not strictly better or worse (rounds 5 and 6). The grant of SRAM A has
about fifteen flop inputs and needs at least three LUT levels, and in every
placement of rounds 7 to 10 the routing was more than twice the logic. A
further step would be to decide each grant a clock ahead on predicted state,
which was not tried. The shared FIFO would need a next-flag compare that does
not wait for its own increment.

Round 7 also fixed a fault found in review and not by the testbench: the
strip epoch turned on every clock of a client reset instead of once, so after
a reset of even length a late word of the old client could have passed.

## Reset of the pin pipeline

A reset of one SRAM domain cleared the write-data pipeline and the drive
enable asynchronously, while up to two writes were already in the pio
registers or on the pins. Those writes reached the SRAM with no data driven,
which the top-level testbench reported after every SRAM B reset:

```
error: 5161.832 us SRAM B: write data to 0259de not driven (enables 00000)
error: 5161.840 us SRAM B: write data to 0259e0 not driven (enables 00000)
```

The data flops and the drive enable now take no reset, and the drive follows
`out_we_n` as the pio takes it. A write on the pins keeps its data, a write
still in `out_we_n` is cancelled by the reset with its data, and the drive is
low at most two clocks into the reset. The address register loads only with
an access. Its input has no reset, so after a reset the address pins were
unknown in the four-state run until the first access.

Both runs use the commands above with `--speed 8` added, on the same files
apart from `sram_controller.sv`. The earlier figures in this record were taken
at nextpnr's default grade and are not comparable with these.

| Figure | A before (commit 651815d) | A after | B before | B after |
|---|---|---|---|---|
| LUT4 | 431 | 438 | 336 | 336 |
| CCU2C | 83 | 83 | 63 | 63 |
| TRELLIS_DPR16X4 | 32 | 32 | 20 | 20 |
| TRELLIS_FF | 578 | 577 | 516 | 515 |
| sram_clk, routed | 200.64 MHz | 215.38 MHz | 211.37 MHz | 231.59 MHz |
| core_clk, routed | 296.38 MHz | 328.08 MHz | 251.07 MHz | 339.90 MHz |

Every run meets its target. After the change the worst SRAM clock path of A
runs from the full flag of the strip return FIFO through the pop into the
strip room count (1.67 ns logic, 2.97 ns routing), and that of B from the
host request head into the staged issue (1.29 ns logic, 3.02 ns routing).
Neither passes through the flops changed here. Hold was not checked out of
context.

## Local resets

Run 7 of the whole design (`runs/pnr/README.md`, seed 2) missed the SRAM
clock on four paths, all of them the SRAM A reset into the strip return
buffer:

```
-0.416 ns  4  clocks -> sram_a.strip_return
              (clocks.sram_a_reset_TRELLIS_FF_Q -> sram_a.strip_return.core_buffer.write_pointer_TRELLIS_FF_Q_1/LSR)
```

The domain reset went from its synchronizer in the clock block to every
register of the controller. Each controller now makes registered copies of
`sram_reset` (`reset_copy`): one for the arbiter, the burst and session state
and the host head buffer, one for the staged issue, the pin registers and the
read tags, one for the host read buffer and, in SRAM A, one for the strip
return path with its buffer. The copies assert with `sram_reset`, so a write
already on the pins still keeps its data, and they are released together a
clock after it. The burst and session addresses, the lock slot, the staged
host and session bits and the host and session fields of the read tags no
longer take a reset, because a reset valid or state bit qualifies each. The
head buffers raise their ready a clock after their own reset ends, so no
request is taken while the logic behind them is in reset. The client crossing
resets were already local synchronizers and are unchanged.

Runs from `tb/unit/sram` (`make ooc OOC_SEED=1`, and `OOC_SEED=2` beside it)
with `--placer heap` and the clocks as above. The before column is the
source at 9d9b46f placed the same way.

| Figure | A before (9d9b46f) | A after | B before | B after |
|---|---|---|---|---|
| sram_clk, `--seed 1` | 184.74 MHz | 178.06 MHz | 223.06 MHz | 235.85 MHz |
| sram_clk, `--seed 2` | 183.42 MHz | 174.19 MHz | 236.57 MHz | 211.82 MHz |
| core_clk, `--seed 1` | 198.77 MHz | 285.88 MHz | 335.35 MHz | 297.35 MHz |
| core_clk, `--seed 2` | 261.51 MHz | 279.17 MHz | 312.50 MHz | 293.60 MHz |
| TRELLIS_FF | 577 | 584 | 515 | 521 |
| FF reset pins on `sram_reset` | 167 | 4, the copies, with 100 behind them | 135 | 3, with 69 behind them |

Every run meets its target, before the change as well, because the reset
comes from a port here and the route from the clock block that failed in the
whole design cannot show. SRAM A is 6.7 and 9.2 MHz slower after the change
on a path that the change does not touch, which lies within the spread of
placement noted above. The worst SRAM clock path of A runs from the
strip request head into the staged read flag (1.48 ns logic, 4.14 and 4.27
ns routing). That of B runs from the host request flags into the issue with
seed 1 (1.29 ns logic, 2.94 ns routing) and into the enable of the result
request head with seed 2 (1.12 ns logic, 3.61 ns routing). Both unit testbenches pass
(`sram_controller_tb` and the four-state run). Hold was not checked out of
context.


## flow/ooc.sh

Placed by `flow/ooc.sh` on the source of commit 3ac4394 with the
`async_fifo` change of `lane_merge.md` (heap placer, router2, speed grade 8,
method in `README.md`). Earlier figures in this file came from other
placers, routers or speed grades and are not comparable.

| Clock | Target | Seed 1 | Seed 2 | Result |
|---|---|---|---|---|
| SRAM A, sram_clk | 167 MHz | 145.20 MHz | 163.61 MHz | missed |
| SRAM A, core_clk | 150 MHz | 250.13 MHz | 282.41 MHz | met |
| SRAM B, sram_clk | 167 MHz | 162.05 MHz | 177.15 MHz | missed |
| SRAM B, core_clk | 150 MHz | 327.33 MHz | 240.73 MHz | met |

SRAM A misses on both seeds and SRAM B on seed 1. SRAM A ends in the
enable of `strip_requests.head.out_data` behind the arbiter's reset copy
(seed 1, 6.89 ns, 5.59 ns routing) and in `burst_remaining` behind
`issue_host` (seed 2, 6.11 ns). SRAM B ends in the enable of
`result_requests.head.out_data` behind `host_after_pop` (seed 1, 6.17 ns,
5.24 ns routing). Both meet the 125 MHz SRAM clock. The unit was not
changed here.

## Grant out of the head enables

The source of commit c86686e gives the figures above again (seeds 1 and 2,
both client sets). Every miss is the arbiter's grant, a flat term of flops
that still takes three to five LUTs once placed, and then a clock enable or
a carry chain behind it: the head buffer's output register loads on its pop,
and the burst count was formed by a subtract after the choice between a host
and a client burst.

- `head_buffer` has an `ALTERNATE` form, which SRAM B's result requests use.
  Its two entries are used in turn, and the entry at the write pointer is
  written in every clock in which the spare is free, so no data enable waits
  for `out_ready`. The output passes a 2:1 select driven by the read pointer.
  The valid, ready and data of the ports are the same in every clock in
  which `out_valid` is set.
- The count of a client burst (`core_remaining`) is formed from its head
  entry alone, so the grant only selects between it and 15.

Run 2 also gave SRAM A's strip requests the alternate head and loaded the
burst address and count in every clock between bursts. SRAM A then got
slower on both seeds, with the grant, now one select longer, ending in the
enable of the host head (`host_read_entry`, 6.40 ns) and in `stage_read`
(6.71 ns). Both parts were taken out again, and run 3 is the source as it
stands, which gives the run 1 figures exactly.

| Run | A, seed 1 | A, seed 2 | B, seed 1 | B, seed 2 |
|---|---|---|---|---|
| before (c86686e) | 145.20 MHz | 163.61 MHz | 162.05 MHz | 177.15 MHz |
| 1, result head alternate, client count ahead | 159.41 MHz | 160.64 MHz | 212.00 MHz | 190.66 MHz |
| 2, as 1 and strip head alternate, burst registers loaded between bursts | 149.05 MHz | 156.23 MHz | 201.09 MHz | 171.47 MHz |
| 3, source of run 1 | 159.41 MHz | 160.64 MHz | 212.00 MHz | 190.66 MHz |

The figures are the SRAM clock against 167 MHz. The core clock meets 150 MHz
in every run (214.27 MHz or more). SRAM B now meets its target on both
seeds. SRAM A still misses on both, by 4.5% and 3.8%:

```
sram_controller_a  seed 1  sram_clk  159.41 MHz  target 167 MHz  MISSED
    worst path issue_host_LUT4_Z_B_LUT4_B_Z_LUT4_D_Z_LUT4_C_Z_TRELLIS_FF_DI.Q -> strip_requests.head.out_data_TRELLIS_FF_Q_18.CE 6.27 ns, 1.30 logic, 4.98 routing, 6 nets
sram_controller_a  seed 2  sram_clk  160.64 MHz  target 167 MHz  MISSED
    worst path issue_host_LUT4_Z_B_LUT4_B_Z_LUT4_D_Z_LUT4_C_Z_TRELLIS_FF_DI.Q -> burst_address_TRELLIS_FF_Q_3.CE 6.23 ns, 1.30 logic, 4.93 routing, 6 nets
```

Both start at an arbiter state flop and pass the strip grant (`core_pop`)
into a 21- or 28-bit enable. The strip entry's read flag is itself an input
of that grant, so the alternate head lengthens the grant as much as it
shortens the enable. A further fix would form the strip grant a clock
ahead, which changes the clock in which the arbiter turns between bursts. It
was not tried. Synthesis gives A 435 LUT4 and 584 TRELLIS_FF (436 and
584 before) and B 336 LUT4 and 523 TRELLIS_FF (340 and 521). The unit
testbench and the four-state run pass on the final source. Hold timing was
not checked.
