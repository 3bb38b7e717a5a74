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

## Local reset and free slot

Run 7 of the whole design (`runs/pnr/README.md`, seed 2) missed the core
clock on five paths into the free-slot register, by up to 0.701 ns:

```
-0.701 ns  5  writer.oldest_flags_LUT4_Z_B_TRELLIS_FF_Q -> writer.free_slot_LUT4_C_Z_TRELLIS_FF_Q/DI
```

The source is the `oldest` register, which selects every field of the oldest
frame's record, so its net spans the unit, and the free-slot choice is one
LUT behind it. The choice is now formed two clocks ahead from registered
copies of `oldest` and `slot_busy` that serve it alone (`oldest_seen` and
`busy_seen`, kept). A slot only becomes busy when a frame is taken, and that
frame's archive leaves the choice unused for 16,384 cells. A slot is freed
only as `oldest` turns to the other slot, which leaves the choice unchanged
when one slot was busy and delays it by a clock when both were. The
registered choice is therefore never stale when a frame is taken, which the
testbench's free-slot check confirms on every frame.

The writer also takes its own registered copy of `core_reset`
(`writer_reset`, kept), released a clock after it, and its slot fields,
counts, record words and frame result words no longer take a reset.
`free_slot_found` now resets low, so no ready output is high while the copy
is asserted. The testbench offers the first frame and its cells a clock
before `core_reset` ends and checks that nothing is taken while
`writer_reset` is asserted. With `free_slot_found` resetting high, as
before, the check fails at the first clock after `core_reset`
(`57772 ERROR a transfer accepted in reset`).

Runs with `--placer heap` and two seeds side by side:

```
yosys -p "read_slang rtl/host/result_writer.sv --top result_writer; synth_ecp5 -nowidelut \
    -top result_writer -json build/host/result_writer/result_writer.json; \
    tee -o build/host/result_writer/stat.txt stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/host/result_writer/result_writer.json \
    --out-of-context --placer heap --seed 1 --pre-pack build/host/result_writer/seed1/clocks.py \
    --report build/host/result_writer/seed1/report.json --timing-allow-fail --detailed-timing-report
```

The before column is the source at 9d9b46f placed the same way.

| Figure | Before (9d9b46f) | After |
|---|---|---|
| core_clk, `--seed 1` | 192.90 MHz | 201.05 MHz |
| core_clk, `--seed 2` | 202.06 MHz | 179.86 MHz |
| LUT4 | 734 | 705 |
| CCU2C | 43 | 43 |
| TRELLIS_FF | 1,230 | 1,234 |
| FF reset pins on `core_reset` | 1,038 | 1, the copy, with 76 behind it |

Out of context the writer met its target before the change as well, because
the failing route of the whole design ran between parts that the placer
spread over the die. The figures move by placement alone. The worst paths after the change run from the free-slot choice into the
slot state of a frame being taken (seed 1: into `slot_accepted`, 1.12 ns
logic and 3.86 ns routing; seed 2: into `slot_busy`, 1.29 ns logic and 4.26
ns routing). The unit testbench, the four-state run and the register
testbench pass. Hold was not checked.


## flow/ooc.sh

Placed by `flow/ooc.sh` on the source of commit 3ac4394 (heap placer,
router2, speed grade 8, method in `README.md`). Earlier figures in this file
came from other placers, routers or speed grades and are not comparable.

| Clock | Target | Seed 1 | Seed 2 | Result |
|---|---|---|---|---|
| core_clk | 150 MHz | 138.52 MHz | 139.84 MHz | missed |

The unit misses on both seeds. Both worst paths start at the free-slot
choice and pass `push` and `take_cell`, into the enable of `slot_dropped`
(seed 1, 7.22 ns, 6.10 ns routing) or into `free_slot` itself (seed 2,
7.15 ns, 5.86 ns routing). The unit was not changed here.

## Enables from flops alone

Both misses above end in a clock enable behind the choice of the next word:
the frame fields of the free slot were loaded with the first cell of a
frame, and the two queue entries with `push`. Each enable therefore waited
for `take_map`, `take_cell` and `push`, and then fanned out to about a
hundred flops. Two changes take those terms out of the enables.

- The frame fields are written into `slot[free_slot]` in every clock
  between archives (`!archive_active && free_slot_found`). The free slot is
  never busy while it is offered, its fields are read only once it is busy,
  and the frame data are held until `frame_taken`, so the write in the clock
  of the first cell is the last one and carries the same values as before.
- The queue entry at `queue_write` is written in every clock in which the
  queue is not full, since that entry is then free. An entry is read only
  after its push, which is the last write to it. The address and data
  outputs change while `client_request_valid` is low, and the fence output
  is still gated by it.

Run 1 has the first change alone. Its seed 1 path then ran into the queue
enable:

```
clk-to-q   0.40  0.40 fix_ready_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_D_LUT4_Z_C_TRELLIS_FF_Q.Q
...
routing    0.88  3.57 map_ready
logic      0.18  3.75 push_LUT4_Z.F
routing    1.35  5.10 push
logic      0.18  5.28 push_LUT4_D_C_LUT4_C.F
routing    1.49  6.77 push_LUT4_D_C_LUT4_C_Z
setup      0.00  6.77 queue_data_TRELLIS_FF_Q_33.CE
```

| Run | Seed 1 | Seed 2 | Worst path |
|---|---|---|---|
| before (3ac4394) | 138.52 MHz | 139.84 MHz | `free_slot` through `take_cell` into the enable of `slot_dropped` |
| 1, slot fields | 147.67 MHz | 188.04 MHz | seed 1 above, 6.77 ns, 5.48 ns routing |
| 2, slot fields and queue | 181.75 MHz | 182.15 MHz | `slot_busy` into itself (5.50 ns), `oldest` into `queue_address` (5.49 ns) |

Run 2 meets 150 MHz on both seeds. Synthesis gives 705 LUT4, 43 CCU2C and
1,234 TRELLIS_FF. `result_writer_tb` and the four-state run pass, and
`result_writer_tb` was seen to fail on a copy that loaded `slot_dropped`
into the other slot. Hold timing was not checked.
