Verification
============

The bit-exact model in ``model/`` computes, from a scene's lane symbols and
host actions, everything that the RTL reports: the accepted returns of every
frame, the archived grid, the hazard map, the fix record, the frame flags and
the counters. The top-level testbench drives the same symbols into the lane
pins and compares what it reads back over quad-SPI with the model, bit for
bit.

Case files
----------

A scene is described by a small JSON file in ``tests/cases/``. The generator
(``model/paita_model/scene.py``) turns it into the files below, in
``build/cases/<name>/``. They are not committed, because they are regenerated
exactly from the description and its seed.

==================  ============================================================
File                Contents
==================  ============================================================
case.json           the description with every derived value filled in: frame
                    period and origin, lane enables, registers, host actions,
                    fault events, true DEM offset
lane<n>.sym         lane n symbols, one little-endian uint16 per symbol, bits 9:0
                    the 10-bit code with bit 9 (code bit a) sent first, starting
                    at lane time 0 (symbol i occupies ticks 5i to 5i + 4)
tile<q>.u16         DEM tile slot q, 1024 x 1024 little-endian uint16, row-major
beams.json          the beam table
expected.json       per frame: flags, counters, fix record, and the names of the
                    grid and map files
grid<k>.u32         frame k archived grid, 16,384 little-endian uint32 words
map<k>.u32          frame k hazard map, 2 x 14,400 little-endian uint32 words,
                    word 0 and word 1 of each footprint in turn, raster order
lane<n>.evt         lane n events as the receiver emits them, pairs of
                    little-endian uint64 (lane clock, 64-bit event word), for
                    the lane unit test
==================  ============================================================

Host actions and fault events carry the symbol index at which they happen,
and a host action may add ``delay_ns`` after that symbol, which places it
inside a lost-clock gap.
The testbench starts a host transaction when the lane clock reaches that
symbol, and scenes keep every action at least one epoch away from the decision
or close that it must precede, so the outcome does not depend on the host's
clock phase. A lost lane clock is an event with a start symbol and a duration
in nanoseconds; no symbols are sent during it, and the symbol stream resumes
at the next index after it.

Lane clock convention
---------------------

Symbol ``i`` occupies lane clocks ``5i`` to ``5i + 4``, counted only while the
clock runs, and is complete at clock ``5i + 4``. A slot and its event are dated
at the completion clock of the slot's eighth symbol. A synthetic marker is due
24,576 clocks after the last marker slot and every 16,384 clocks after that. If
it falls due on the clock of a record event it is emitted one clock later, and
a marker slot completing on the due clock takes its place.
