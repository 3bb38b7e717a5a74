# lane_receiver, out of context

The receiver and its decoder were synthesized and placed alone at 213 MHz, a
third above the 160 MHz lane clock.

```
yosys -p "read_slang rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/pulse_sync.sv rtl/common/async_fifo.sv rtl/lane/decoder_8b10b.sv rtl/lane/lane_receiver.sv --top lane_receiver; synth_ecp5 -nowidelut -top lane_receiver -json build/lane/ooc/lane_receiver/lane_receiver.json"
nextpnr-ecp5 --85k --package CABGA381 --json build/lane/ooc/lane_receiver/lane_receiver.json --out-of-context --placer static --pre-pack build/lane/ooc/lane_receiver/clocks.py --report build/lane/ooc/lane_receiver/report.json --timing-allow-fail
```

`clocks.py` holds `ctx.addClock("lane_clk", 213)`. No `--speed` was given,
so nextpnr timed its default speed grade 6. The same netlist placed with
`--speed 8` reached 300.12 MHz.

| Figure | Value |
|---|---|
| Fmax, lane_clk | 228.89 MHz (target 213 MHz) |
| LUT4 (synthesis) | 550 |
| CCU2C (synthesis) | 40 |
| TRELLIS_COMB (placed) | 652 |
| TRELLIS_FF | 713 |
| DP16KD | 0 |
| MULT18X18D | 0 |

Six receivers take about 3,900 LUT4 and 4,300 flip-flops. The decoder is
logic, because a DP16KD read without its output register showed 5.61 ns
clock to output in a trial and would not meet the target.

The worst path is the record's epoch extension, a carry chain into the event
register:

```
clk-to-q   0.52   0.52  event_overlap
routing    1.40   1.92
logic      0.45 ... 0.40  CCU2C chain, epoch + overlap
routing    0.88   4.00
logic      0.24   4.24  event_data mux
setup      0.00   4.37  event_data
```

## Fixes

The first version took a symbol every fifth clock at one of ten offsets,
decoded it in one clock and decided a marker in two. Each later run cut
paths that were too deep for 4.69 ns. Yosys maps with ABC9, which knows
no clock and spends every path up to the depth of the deepest one, so a
single four-level path anywhere made most paths four levels deep. Removing
the last of them gave the largest step.

| Run | Worst path | Change | Fmax |
|---|---|---|---|
| 1 | marker CRC check into the epoch decision, 7 LUTs | comma search on the two codes that end in each clock, decoder in three stages, marker resolution over six clocks | 115.59 MHz |
| 2 | 6b decode, 5 LUTs | 6b table split four ways on bits a and b and registered, compare flags split | 172.62 MHz |
| 3 | slot kind through the decision into the epoch mux | decision flags registered a clock earlier | 195.50 MHz |
| 4 | candidate update of the alignment | empty candidate mask for no candidate, one-hot framing actions decided a clock ahead | 211.55 MHz |
| 5 | the same four-level paths, moved by placement | misplaced phase kept as a ring | 202.31 MHz |
| 6 | the same four-level paths | explicit enables in the decision | 192.31 MHz |
| 7 | synthetic decision into the prediction mux, 4 LUTs | comma test in two stages, decoder in four, decision and epoch update in separate clocks | 188.04 MHz |
| 8 | CRC syndromes and decoder column terms, 4 LUTs | CRC taken per byte and compared a clock later, column terms registered, overlap registered ahead of the extension adder | 198.77 MHz |
| 9 | extension adder, above | silence counter restarted at the marker decision, with a compare against the next prediction for a synthetic marker inside a marker's resolution | 237.59 MHz |
| 10 | extension adder | none needed | 228.89 MHz |

The Fmax in each row is that of the run that showed the path in the row, so
the change in a row produced the figure of the next row. Run 9 changed
behaviour, not timing, to match the model's synthetic marker rule.

Hold timing was not checked in these runs.
