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
