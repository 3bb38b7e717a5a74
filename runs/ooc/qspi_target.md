# qspi_target out of context

The unit was synthesized and placed alone with SCK at 67 MHz and the SRAM
clock at 167 MHz, a third above their 50 and 125 MHz. SCK meets its target
with a wide margin. The SRAM clock met it until the shared asynchronous FIFO
was changed to registered full and empty flags, and now misses it by 1.62 ns
while meeting the real 125 MHz by 0.39 ns.
CS# clocks one flop (the count of transactions that were not admitted), and
nextpnr derived 12 MHz for it.

```
yosys -p "read_slang rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/async_fifo.sv \
    rtl/host/qspi_target.sv --top qspi_target; synth_ecp5 -nowidelut -top qspi_target \
    -json build/host/qspi_target/qspi_target.json; tee -o build/host/qspi_target/stat.txt stat"
nextpnr-ecp5 --85k --package CABGA381 --json build/host/qspi_target/qspi_target.json \
    --out-of-context --placer static --pre-pack build/host/qspi_target/clocks.py \
    --report build/host/qspi_target/report.json --timing-allow-fail
```

`clocks.py` holds `ctx.addClock("qspi_sck", 67)` and `ctx.addClock("sram_clk", 167)`.

| Figure | Value |
|---|---|
| LUT4 | 450 |
| CCU2C | 68 |
| TRELLIS_DPR16X4 | 30 |
| TRELLIS_FF | 469 |
| DP16KD | 0 |
| MULT18X18D | 0 |
| qspi_sck, routed | 121.17 MHz, target 67 |
| sram_clk, routed | 131.46 MHz, target 167, missed |

| Run | Design | qspi_sck | sram_clk |
|---|---|---|---|
| first | combinational FIFO flags | 157.93 | 181.09 |
| second, seed 1 | registered FIFO flags | 127.47 | 163.11 |
| second, seed 2 | registered FIFO flags | 128.52 | 143.35 |
| current | one request FIFO per SRAM, flush from the controller | 121.17 | 131.46 |

The SRAM clock path lies wholly inside `async_fifo`, from the registered empty
flag of the request FIFO through the pop, the pointer increment and the Gray
compare back into the flag:

```
Info:   clk-to-q  0.52  0.52 Source sram_side[0].request_fifo.read_empty_next_TRELLIS_FF_DI.Q
Info:      logic  0.24  ...  Source host_request_ready_LUT4_C.F
Info:      logic  0.45  ...  Source sram_side[0].request_fifo.read_binary_next_CCU2C_S1_1$CCU2_C...
Info: 2.83 ns logic, 4.78 ns routing
```

The cell is shared and is not changed here. Its next-flag compare could be
made for both the held and the incremented pointer in parallel and chosen by
the strobe, which takes the carry chain out of the loop. The second seed
showed that placement alone moves this path by 20 MHz. The SCK path (8.25 ns,
5.35 ns of it routing) is well inside the 20 ns period.

The crossings reported without a constraint are Gray pointers, synchronizer inputs and the
quasi-static request bus, and are held against the bounds of the clock plan
at the top level, not here.

## Refusal record across a quad-SPI reset

A transaction cut by a quad-SPI soft reset, or started while the domain was
in reset, was not shown by the refused bit of any later status byte, because
the reset cleared the sticky bit and the count of ignored transactions with
everything else. The refusal record (the sticky bit, the CS# toggle of
ignored transactions and its SCK-side copy, and the SRAM-side refusal count)
now takes `qspi_board_reset`, which the top level raises only with the board
reset and releases with `qspi_reset` while CS# is high. The toggle turns only
while no earlier turn is waiting, so two ignored transactions in a row no
longer cancel.

The CS# flop now reads `ignored_seen` from the SCK domain. That flop changes
only on SCK edges of an admitted transaction, and CS# rises at least half an
SCK period after the last falling edge (20 ns after the last rising edge at
50 MHz). The routed path is 1.65 ns:

```
Info: Critical path report for cross-domain path 'posedge qspi_sck' -> 'posedge qspi_cs_n':
Info:      setup  0.00  1.65 Source ignored_toggle_TRELLIS_FF_Q.CE
Info: 0.57 ns logic, 1.08 ns routing
```

Both runs below use the commands above with `--speed 8` added, on the same
files apart from `qspi_target.sv`. The earlier figures in this record were
taken at nextpnr's default grade and are not comparable with these.

| Figure | Before (commit 651815d) | After |
|---|---|---|
| LUT4 | 487 | 494 |
| CCU2C | 68 | 68 |
| TRELLIS_DPR16X4 | 30 | 30 |
| TRELLIS_FF | 541 | 541 |
| qspi_sck, routed | 191.64 MHz | 194.67 MHz |
| sram_clk, routed | 294.03 MHz | 296.82 MHz |
| qspi_cs_n, routed | 1154.73 MHz | 789.89 MHz |

Both runs meet every target. Hold was not checked out of context.

## flow/ooc.sh

Placed by `flow/ooc.sh` on the source of commit 3ac4394 with the
`async_fifo` change of `lane_merge.md` (heap placer, router2, speed grade 8,
method in `README.md`). Earlier figures in this file came from other
placers, routers or speed grades and are not comparable.

| Clock | Target | Seed 1 | Seed 2 | Result |
|---|---|---|---|---|
| qspi_sck | 67 MHz | 158.96 MHz | 164.45 MHz | met |
| qspi_cs_n | 67 MHz | 801.28 MHz | 702.74 MHz | met |
| sram_clk | 167 MHz | 288.10 MHz | 283.93 MHz | met |

`qspi_cs_n` is constrained at the quad-SPI target. With the FIFO source of
commit 3ac4394 the same seeds gave 145.75 and 173.94 MHz on qspi_sck and
279.88 and 280.27 MHz on sram_clk.
