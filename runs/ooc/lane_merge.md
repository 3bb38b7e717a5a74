# lane_merge, out of context

The merge was synthesized and placed alone with its lane side at 213 MHz and
its acc side at 100 MHz, a third above the 160 MHz and 75 MHz clocks.

```
yosys -p "read_slang rtl/common/sync_bits.sv rtl/common/reset_sync.sv rtl/common/pulse_sync.sv rtl/common/async_fifo.sv rtl/lane/lane_merge.sv --top lane_merge; synth_ecp5 -nowidelut -top lane_merge -json build/lane/ooc/lane_merge/lane_merge.json"
nextpnr-ecp5 --85k --package CABGA381 --json build/lane/ooc/lane_merge/lane_merge.json --out-of-context --placer static --pre-pack build/lane/ooc/lane_merge/clocks.py --report build/lane/ooc/lane_merge/report.json --timing-allow-fail
```

`clocks.py` holds `ctx.addClock("lane_clk", 213)` and
`ctx.addClock("acc_clk", 100)`. No `--speed` was given, so nextpnr timed its
default speed grade 6.

| Figure | Value |
|---|---|
| Fmax, lane_clk | 159.08 MHz (target 213 MHz, missed) |
| Fmax, acc_clk | 197.20 MHz (target 100 MHz) |
| Fmax at `--speed 8` | 175.75 MHz lane, 268.17 MHz acc |
| LUT4 (synthesis) | 497 |
| CCU2C (synthesis) | 34 |
| TRELLIS_DPR16X4 | 126 |
| TRELLIS_COMB (placed) | 1,355 |
| TRELLIS_FF | 635 |
| DP16KD | 0 |
| MULT18X18D | 0 |

The distributed RAM holds the six lane queues (90 cells, four entries of 59
bits each), the arrival-order queue (4) and the 32 by 64 bit record FIFO
(32).

The lane side misses because of the shared `async_fifo`. Its write enable is
the full compare of the Gray pointers, taken in the same clock and fanned out
to the write enable of all 32 RAM cells:

```
clk-to-q   0.52   0.52  record_fifo.write_gray
routing    0.88   1.41
logic      0.24 ... 0.24  three LUTs, write_ready
routing    1.33   4.49
logic      0.24   4.73  write_valid and write_ready
routing    1.16   5.89
setup      0.39   6.29  record_fifo.storage WRE
```

The merge cannot cut this path from outside. A trial with a local copy of
the FIFO whose full flag is registered from the next write pointer reached
176.80 MHz, and its worst path then was that pointer's increment and Gray
conversion, also inside the FIFO. The unit needs a FIFO with a registered
full flag and a precomputed next Gray pointer to reach 213 MHz. The lane
clock itself is 160 MHz, which the speed 8 run clears.

## Fixes

| Run | Worst path | Change | Fmax, lane |
|---|---|---|---|
| 1 | lowest-lane grant by carry, lane queue read, into the FIFO write | server in two phases, one event every second clock | 117.98 MHz |
| 2 | order queue level and lane grant, into the server | grant and remainder by LUT, queue levels as thermometer codes, drops counted in stages | 166.92 MHz |
| 3 | FIFO write enable, above | drop check of the FIFO write registered | 155.45 MHz |
| 4 | FIFO write enable | lane queue heads copied to registers every clock | 159.08 MHz |

Runs 3 and 4 differ only in placement on the FIFO path. With the trial FIFO,
run 3 showed the lane queue read as the worst path (185 MHz), which run 4
removed.

Hold timing was not checked in these runs.

## Rerun with the registered FIFO flags

The shared `async_fifo` now registers its full flag and keeps the write
pointer one ahead in a register, as the trial above proposed. The merge was synthesized again from the working tree
with the command above and placed with `--speed 8`, `lane_clk` at 213 MHz and
`acc_clk` at 100 MHz.

| Figure | Before the FIFO change | After |
|---|---|---|
| Fmax, lane_clk | 175.75 MHz | 269.47 MHz (target 213 MHz) |
| Fmax, acc_clk | 268.17 MHz | 305.06 MHz (target 100 MHz) |
| LUT4 (synthesis) | 497 | 504 |
| TRELLIS_DPR16X4 | 126 | 126 |
| TRELLIS_COMB (placed) | 1,355 | 1,362 |
| TRELLIS_FF | 635 | 659 |

The lane side still ends at the record FIFO's write enable, now one LUT level
shorter:

```
clk-to-q   0.40   0.40  granted_valid
routing    0.50   0.89
logic      0.18   1.07  record_fifo.write_fire
routing    1.06   2.13
logic      0.18   2.31  write enable of the storage
routing    1.13   3.44
setup      0.27   3.71  record_fifo.storage WRE
1.02 ns logic, 2.69 ns routing
```

The merge needed no change of its own. Hold timing was not checked.

## Registered side resets

Commit 2a1a367 passes each side's combined reset through one flop that sets
at once and clears a clock later, because the combined write reset drove flop
LSR pins across the die in run 5 seed 3. Rerun at `--speed 8`: lane_clk
248.57 MHz against 213 MHz, acc_clk 291.29 MHz against 100 MHz, with 1,364
TRELLIS_COMB and 661 FF placed.

## flow/ooc.sh on the 80-bit event

The lane event grew to 80 bits after the last run above, and `flow/ooc.sh`
(heap placer, router2, speed grade 8, seeds 1 and 2) found the lane side
short of 213 MHz again on the source of commit 3ac4394:

| Seed | lane_clk | acc_clk | Worst lane path |
|---|---|---|---|
| 1 | 187.62 MHz | 274.73 MHz | `accept` into `arrived_any`, 5.33 ns, 0.76 ns logic |
| 2 | 190.01 MHz | 285.06 MHz | `record_fifo.write_full` into the storage WRE, 5.26 ns, 1.02 ns logic |

Both are fan-out routes. The record FIFO storage is 40 TRELLIS_DPR16X4, and
each lane queue 20, so a write enable that passes a LUT after its flop
reaches its RAM cells late:

```
clk-to-q 0.395 record_fifo.write_full_next_TRELLIS_FF_DI.Q
routing  0.867 -> record_fifo.write_fire_LUT4_Z.D
logic    0.180
routing  1.186 -> record_fifo.write_binary_ahead_TRELLIS_FF_DI_Q_LUT4_C.D
logic    0.180
routing  2.189 -> record_fifo.storage.0.5$DPRAM_COMB3.WRE
setup    0.266
```

The changes, each placed on both seeds:

| Step | Change | lane_clk, seed 1 | lane_clk, seed 2 | Worst lane path after it |
|---|---|---|---|---|
| 0 | none (3ac4394) | 187.62 MHz | 190.01 MHz | above |
| 1 | record FIFO written from a register one clock after it accepts an entry; lane queue RAM written whenever the queue is short of full | 199.12 MHz | 217.44 MHz | seed 1: a grant flop into the 77-bit event mux, 5.02 ns with a 3.38 ns route |
| 2 | grant kept in four copies for the event mux; a `lane_open` flop drives the queue RAM write enable | 253.29 MHz | 208.12 MHz | seed 2: grant through `pop` and the level logic into `lane_open`, 4.80 ns over four LUTs |
| 3 | `pop` is the grant itself, which is zero on every second phase | 256.21 MHz | 216.59 MHz | seed 2: lane queue write pointer into the RAM WAD, 4.15 ns of routing |
| 4 | registered write made a FIFO parameter, set by the merge alone; event mux written per bit | 238.61 MHz | 236.07 MHz | |

acc_clk stays between 241 and 320 MHz on every step. After step 4 the unit has
the same ports and the same drop accounting, with one lane clock more from a
grant to the acc side.

The registered write is a parameter (`REGISTERED_WRITE`) because it needs one
write clock edge after the last accepted entry to publish it. With the write
registered in every FIFO the host and SRAM unit testbenches failed (`ERROR
sram 0 word 000013`, three words refused by the SRAM side, and
the refused bit still set in the status byte after the one that should have
cleared it). The request FIFOs of the quad-SPI target are written on SCK,
which stops when CS# rises, and that is the likely cause. It was not traced
further. On the lane side an entry accepted on the last edge before
the lane clock stops stays in the register, as entries still in the lane
queues do, and the monitor's reset then empties the FIFO. The clock_loss
scene passes with this.

The full flag stays safe with the registered write. It counts accepted
entries, including the one held in the register, and compares the pointer
after this clock's write with a read pointer two clocks old, so it can only
be asserted early. An entry is written into a place that the read side left
at least three write clocks before, and the read side sees the new write
pointer only from the edge that writes the entry.

The lane, acc, host and SRAM unit testbenches (every user of the FIFO) and
the top-level CI set pass on step 4 (29 passed, `qspi_reset_handshake` the
listed miss). Hold timing was not checked.
