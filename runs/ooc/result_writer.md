# result_writer out of context

The result writer was run alone with the core clock at 150 MHz, a third above
112.5 MHz. It now meets it with 21 MHz to spare, after six rounds. The
figures below are from a rerun on the final source, after edits for Icarus and
the gating of the fence flag by the queue's valid.

```
yosys -p "read_slang rtl/host/result_writer.sv --top result_writer; synth_ecp5 -nowidelut \
    -top result_writer -json build/host/result_writer/result_writer.json; \
    tee -o build/host/result_writer/stat.txt stat"
nextpnr-ecp5 --85k --package CABGA381 --json build/host/result_writer/result_writer.json \
    --out-of-context --placer static --pre-pack build/host/result_writer/clocks.py \
    --report build/host/result_writer/report.json --timing-allow-fail
```

`clocks.py` holds `ctx.addClock("core_clk", 150)`.

| Figure | Value |
|---|---|
| LUT4 | 762 |
| CCU2C | 43 |
| TRELLIS_FF | 1228 |
| DP16KD | 0 |
| MULT18X18D | 0 |
| core_clk, routed | 171.56 MHz, target 150 |

The path runs from the slot state through the choice of the next word into
the output queue:

```
Info:   clk-to-q  0.52  0.52 Source fix_ready_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_1_D_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_Q.Q
Info:      logic  0.24  4.68 Source push_address_LUT4_Z_1_D_LUT4_Z_1.F
Info:      logic  0.24  5.33 Source push_address_LUT4_Z_1.F
Info:      setup  0.00  5.83 Source queue_address_TRELLIS_FF_Q_21.M
Info: 1.71 ns logic, 4.12 ns routing
```

## Closure

| Round | Change | core_clk | Worst path after the change |
|---|---|---|---|
| 1 | first version | 127.32 | 32-way mux of the frame record words, indexed by the oldest slot |
| 2 | record word looked up a clock ahead | 129.72 | the same mux, through the slot fields of the oldest frame |
| 3 | record header latched with the fix, record read in two registered stages, two-word output queue | 123.38 | word choice into the queue's shift mux |
| 4 | queue as a ring, word choice by valid terms only | 140.83 | fix_ready through the fix handshake into the record registers |
| 5 | fix_ready registered | 145.05 | choice of a cell into the slot cell counters |
| 6 | cell counts kept outside the slots, copied a clock after the last cell | 171.00 | choice of a cell into frame_taken (above) |

A record word now takes three clocks, 96 clocks per frame record, which is
immaterial beside the 45,184 archive and map words of a frame.

## Free slot registered

Commit 2a1a367 registers the free-slot choice a clock ahead. Rerun at
`--speed 8` with `core_clk` at 150 MHz: 190.91 MHz, with 846 TRELLIS_COMB and
1,230 FF placed. Earlier figures in this record were taken at the default
speed grade.
