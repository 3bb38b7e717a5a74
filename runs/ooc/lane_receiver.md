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

## Local reset copies

Place and route of the whole design (`runs/pnr`, run 4) missed the lane clock
on the receiver's reset: 7.99 ns from the reset register to the line bits,
7.31 ns of it routing. nextpnr times the LSR input of every flip-flop against
the clock, and in the receiver alone one reset net reached the LSR of 606 of
its 713 flip-flops. In a synthesis of the whole design from the working tree
before this change it was worse. Yosys had merged the six per-receiver
`reset_sync` copies of the top level into one register, whose net drove 3,612
LSR inputs, because a `keep` on the chain wire does not stop `opt_merge`. A
`keep` on the process does.

The line bits still take `lane_reset`. Every later stage takes a registered
copy of its own, marked `keep` on its process, so the copies survive synthesis
and each net stays inside one stage. The copies leave reset a clock after the
line bits. In that clock every later stage only reloads its reset values or
data that no valid bit marks, and the silence counter's reset value is one
lower to make up for its missing count.

| Reset net | LSR loads, before | LSR loads, after |
|---|---|---|
| lane_reset | 606 | 29, with the six copies |
| align_reset | | 34 |
| decode_reset | | 35 |
| frame_reset | | 111 |
| resolve_reset | | 240 |
| decide_reset | | 36 |
| event_reset | | 138 |

Both netlists were placed at speed grade 8 with the commands above, `--speed 8`
added and `lane_clk` at 213 MHz.

| Figure | Before | After |
|---|---|---|
| Fmax, lane_clk | 300.12 MHz | 266.03 MHz (target 213 MHz) |
| LUT4 (synthesis) | 550 | 553 |
| TRELLIS_FF | 713 | 730 |
| TRELLIS_COMB (placed) | 652 | 655 |

The eleven flip-flops beyond the six copies are registers that yosys no
longer merges across stages with different resets. The worst path after the
change is logic, from a register of the synthetic marker decision through
`use_candidate` into `out_predicted`:

```
clk-to-q   0.40   0.40  synthetic decision register
logic      0.18   1.18  LUT
logic      0.18   2.21  LUT
logic      0.18   2.86  use_candidate
logic      0.18   3.64  out_predicted input
setup      0.00   3.76  out_predicted
1.12 ns logic, 2.64 ns routing
```

Alone, the receiver never showed the reset path, so the drop from 300.12 to
266.03 MHz is placement of that logic path, not the reset.

A synthesis of the whole design from the working tree with the change keeps
all 36 copies, six in each receiver. The merged top-level reset register
still exists, but its net now drives 174 LSR inputs (29 in each receiver)
instead of 3,612. The top level's `reset_sync` copies need a `keep` on their
process too, if each receiver is to have its own.

A place and route of that whole netlist with the flow's settings (seed 1,
router2, speed grade 8) reached 133.51 MHz on `lane_clk` against 125.09 MHz in
run 4, so the lane clock still misses 160 MHz. Its worst path is now the
merged top-level register to the line bits of another lane:

```
clk-to-q   0.40   0.40  lanes[0].receiver_reset register
routing    6.81   7.20  (66,31) -> (6,79)
setup      0.29   7.49  lanes[2].receiver.comma_early_code LSR
0.68 ns logic, 6.81 ns routing
```

One register drives the line bits of all six receivers, and the receivers lie
far apart, so the net crosses the die whatever its fan-out. In a trial
netlist with a `keep` on the process of `reset_sync`, which this change does
not include, each receiver had its own top-level reset net of 29 LSR loads.
Its place and route on seed 1 was stopped after 42 minutes, with router2's
overuse rising again from 18 to 1,319 wires, so the trial has no timing
figure.

Behaviour was checked three ways. The unit testbenches (`tb/unit/lane`,
`make test` and `make model`) pass before and after with the same event
counts, every event dated to the clock. A bounded model check (SymbiYosys,
smtbmc with yices) compared the old and the new receiver in one miter, with
any line bits and any reset pulses after a six-clock reset that flushes the
decoders, and found no output difference in 48 clocks. The same miter with
the line bits also moved to a copy failed at step 13, as it should. The
miter needs the old receiver, so it is not kept in the repository. With the
new receiver the top-level scenes `clock_loss`, `head_restart` and
`reset_lane` pass in the testbench.

The BMC depth does not reach a synthetic marker. The silence counter's value
before the first marker is never read, because a synthetic marker needs a
lock and the lock comes with a reload, and a copy of the receiver with the old
reset value also passed every unit case. The one-lower value keeps the
counter equal to the old design's from the release on. Hold timing was not
checked.

## flow/ooc.sh

Placed by `flow/ooc.sh` on the source of commit 3ac4394 (heap placer,
router2, speed grade 8, method in `README.md`). Earlier figures in this file
came from other placers, routers or speed grades and are not comparable.

| Clock | Target | Seed 1 | Seed 2 | Result |
|---|---|---|---|---|
| lane_clk | 213 MHz | 260.69 MHz | 267.45 MHz | met |
