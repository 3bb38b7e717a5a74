# clock_monitor, out of context

The monitor was synthesized and placed alone with its acc side at 100 MHz,
a third above the 75 MHz acc clock. The divider runs on the lane clock and
was timed at 213 MHz.

```
yosys -p "read_slang rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/pulse_sync.sv rtl/common/async_fifo.sv rtl/lane/clock_monitor.sv --top clock_monitor; synth_ecp5 -nowidelut -top clock_monitor -json build/lane/ooc/clock_monitor/clock_monitor.json"
nextpnr-ecp5 --85k --package CABGA381 --json build/lane/ooc/clock_monitor/clock_monitor.json --out-of-context --placer static --pre-pack build/lane/ooc/clock_monitor/clocks.py --report build/lane/ooc/clock_monitor/report.json --timing-allow-fail
```

`clocks.py` holds `ctx.addClock("lane_clk", 213)` and
`ctx.addClock("acc_clk", 100)`. No `--speed` was given, so nextpnr timed its
default speed grade 6.

| Figure | Value |
|---|---|
| Fmax, acc_clk | 189.90 MHz (target 100 MHz) |
| Fmax, lane_clk | 442.09 MHz (target 213 MHz) |
| LUT4 (synthesis) | 54 |
| CCU2C (synthesis) | 30 |
| TRELLIS_COMB (placed) | 144 |
| TRELLIS_FF | 63 |
| DP16KD | 0 |
| MULT18X18D | 0 |

The worst path is the window counter's carry chain into the window
judgement.

## Fixes

| Run | Worst path | Change | Fmax, acc |
|---|---|---|---|
| 1 | quiet counter add, timeout compare and window range compares in one clock | timeout registered, window count taken at its end and judged a clock later | 117.72 MHz |
| 2 | window counter carry chain | none needed | 189.90 MHz |

The registered timeout moves the loss pulse one clock later. The unit test
measures 69 acc clocks from the last toggle of the divider to the loss pulse,
64 of them without an edge and the rest in the synchronizer and registers.

Hold timing was not checked in these runs.

## flow/ooc.sh

Placed by `flow/ooc.sh` on the source of commit 3ac4394 (heap placer,
router2, speed grade 8, method in `README.md`). Earlier figures in this file
came from other placers, routers or speed grades and are not comparable.

| Clock | Target | Seed 1 | Seed 2 | Result |
|---|---|---|---|---|
| lane_clk | 213 MHz | 699.30 MHz | 570.78 MHz | met |
| acc_clk | 100 MHz | 236.52 MHz | 228.41 MHz | met |
