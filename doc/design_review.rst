Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. A second
round of cases followed. Each row gives the failing case, its severity, the
fix now in the specification, and the test or run that covers it. Test names
are scene descriptions in ``tests/cases/`` run by the top-level testbench,
unit testbenches in ``tb/unit/``, and run records in ``runs/``. A row whose
test is not yet in place says so, and the known-issues list in the README
carries it, together with the scenes that still fail.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Empty template cells (rock shadows, saturated cells) took part in the
       SSD at a fixed elevation. Near 20,000 units of terrain one empty cell
       shifted the fix by about 2 cells, four by about 5, and a template with
       no valid cell still produced a confident fix.
     - critical
     - The score is masked by the valid bit, with ``Smd`` and ``Smd2`` from
       gated adder arrays. No fix is made below ``FIX_MIN_VALID`` or without
       a pose table, and the record gives the reason.
     - scene ``shadows`` (shadowed template cells, an all-empty frame), the
       correlator unit test, and the shadowed subset of the accuracy run
   * - R2
     - A 10-bit count saturated at 1023. A full-rate frame lit over a
       48 by 48 cell area puts about 1,040 returns in a cell, so the whole
       grid read as empty.
     - major
     - Cells of 40 bits (12-bit count, 28-bit sum) in 80 block RAMs. A count
       that would pass 4095 marks the cell saturated, which reads as empty
       and is flagged.
     - scene ``saturation`` and the full-rate scene ``clean``
   * - R3
     - The read-modify-write used both ports of every grid block RAM on the
       acc clock, which left the finisher no port on the core clock.
     - major
     - The finisher reads and clears a closed bank through the same ports on
       the acc clock and crosses to the core clock through a FIFO.
     - Murphi bank hand-off model, scene ``overlap``
   * - R4
     - With two pose slots a commit for frame k+2 made just after frame k
       ended overwrote the table that late returns of frame k still used, and
       a late commit cut a frame at a point that the model could not place.
     - major
     - Three slots (frame modulo 3). Table presence is taken once per frame
       at its decision, a frame without a table drops every return and is
       flagged, and a commit for a decided frame is refused.
     - scene ``pose_commits`` (early, late and missing commits)
   * - R5
     - After a 10 s loss of the lane clock with 100 ppm between oscillators
       the reference timebase was 1 ms ahead. The relock frame closed early
       and about 12,000 of its late returns landed in the bank already
       cleared for frame m+2, which then closed without a flag.
     - critical
     - Returns of a frame older than the oldest open frame are dropped. After
       a relock every lane is barred until its first real marker and the next
       frame decided, and the timebase is re-anchored to the markers.
     - scene ``clock_loss`` with drift
   * - R6
     - One bit error turned a data symbol into a valid K28.5 inside a record.
       Framing restarted there and about 408 spliced records passed as
       returns.
     - major
     - Fixed 8-symbol slots framed on a marker. A K symbol or code violation
       in a record slot drops that slot alone, and the framing moves only
       when two misplaced markers agree.
     - scene ``kflip`` (data-to-K28.5 and data-to-K28.1), lane unit test
   * - R7
     - The quad-SPI reset was released by SCK edges, which only arrive inside
       a transaction, so the first two edges of the next command were lost and
       it was decoded a byte late.
     - major
     - The protocol logic is cleared asynchronously while CS# is high, and the
       domain reset is released through a ref-clock synchronizer that
       deasserts only while CS# is high.
     - testbench access in the first transaction after each reset, quad-SPI
       unit test
   * - R8
     - The finisher and hazard unit made three SRAM B words per cell at
       112.5 M cells/s, 337.5 M words/s against 125 M words/s, and about
       30,900 words had nowhere to go.
     - major
     - SRAM B's backpressure paces the cell stream. The pass takes about
       0.4 ms and the fix latency is 28.43 ms.
     - full-length run with host reads (not yet run)
   * - R9
     - The multiplier budget could not give one item per clock: geometry
       needs about 24 products a return, the plane fit about 27 a footprint,
       and the correlator 64 taps and d squared.
     - major
     - Geometry takes one return per two acc clocks on about 14 multipliers,
       the hazard unit one footprint per two core clocks on about 24, and the
       correlator uses about 68. The total is about 110 of 156.
     - out-of-context runs in ``runs/ooc/`` and the full-length run (not yet
       run)
   * - R10
     - Every checked frame costs a full correlation of 3.16 M core clocks, so
       the CI testbench alone would take 9 to 31 minutes.
     - major
     - The host sets the vertical search extent on the full-size datapath.
       Most CI frames use a short extent and one uses all 193 offsets.
     - scene ``full_extent``, CI time in the README
   * - R11
     - With the step height added the map needs three words per footprint and
       32 result slots no longer fit in 2M words.
     - minor
     - 16 result slots of 2^17 words, with the third map word reserved.
     - SRAM B memory map in ``interface.rst``; the step-height release run is
       not built yet
   * - R12
     - A domain reset in mid-burst refused the rest of the burst silently and
       the next status byte read clean.
     - minor
     - A sticky refused bit in the status byte, cleared when read.
     - testbench SRAM domain reset during a tile load
   * - R13
     - Marker recovery took any copy that passed the CRC. With one copy and
       the CRC corrupted together, 1 case in 256 moved the lane's epoch by a
       multiple of 256.
     - minor
     - An epoch that differs from the prediction is taken only when the next
       marker confirms it.
     - scene ``marker_faults``, lane unit test
   * - R14
     - One slot per epoch is a marker, so six lanes carry at most 23.94 M
       returns/s, not 24 M.
     - minor
     - None needed. The requirements' 24 M/s counts markers among records,
       and the full-rate scenes fill every slot.
     - full-length run reports slots and returns per second (not yet run)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - After a head restart, return times no longer matched the pose tags and
       every return was dropped.
     - major
     - The engine-time offset is changed at the first real marker after a
       relock when the head's epoch is more than 64 epochs from the timebase.
     - scene ``head_restart``
   * - S2
     - A silent lane's synthetic markers came every 1.5 epochs, so its epoch
       time ran at two thirds of real time and held frame closing back until
       all lanes lost returns as out of range.
     - major
     - The first synthetic marker comes after 1.5 epochs and the next ones
       every epoch, each dated one epoch after the last.
     - scene ``silent_lane`` over several frames
   * - S3
     - A frame decided during a clock loss but closed after it, and a frame in
       which one lane was still barred, were reported complete.
     - major
     - A frame is incomplete if the clock was absent, the lane domain was in
       reset, or an enabled lane was barred at any time between its decision
       and its close.
     - scene ``clock_loss``
   * - S4
     - A reset in mid-frame left returns in the open bank, which were added
       to the next frame of the same parity.
     - major
     - Both banks are cleared after every acc-domain reset before a frame is
       decided.
     - acc unit test (reset in mid-frame, then two frames); testbench reset
       case
   * - S5
     - A corrupted timestamp could open the next frame early, so a pose
       commit made in time was refused and the whole frame was lost.
     - major
     - Returns never open a frame. A frame is decided at a fixed lane time,
       4 epochs before it starts, which is the host's commit deadline.
     - gate unit test (commit and decision cases) and scene
       ``pose_commits``; a scene with a timestamp corrupted across a frame
       boundary is not in the set yet
   * - S6
     - A CS# falling edge just after the reset release was sampled let a
       transaction start with its first SCK edges lost, so a read could decode
       as a write.
     - major
     - A flop on the falling edge of CS# samples the released state. A
       transaction that began before the release is ignored whole and
       reported refused.
     - quad-SPI unit test sweeping CS# against the release

Record direction
----------------

The record was changed from a beam-table index to depth and two scan
tangents, because 1024 fixed directions fill at most 1024 cells from a
hovering head. The change was worked through in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The lane event needs 2 + 3 + 30 + 17 + 14 + 14 = 80 bits against its
       64, and moving the timestamp extension into the gate would still need
       66.
     - major
     - The lane event, the per-lane queues and the merge FIFO are 80 bits
       wide, in LUT RAM, with no block RAM added.
     - event word fields in ``tests/model/test_records.py``; the lane and
       merge unit testbenches and the top-level scenes are not yet run on
       the 80-bit RTL
   * - D2
     - Rounding the position before the cell floor puts a point at 31.72
       units into cell 1, so cell c holds [32c - 0.5, 32c + 31.5) and the
       grid keeps a bias of about 0.016 cell.
     - minor
     - The cell is the floor of the unshortened 49-bit sum, and only the
       elevation is rounded after it (see V1 and V2 for the final form).
     - cell edges and ties in ``tests/model/test_geometry.py``; the accuracy
       run reports the mean error in each axis (checked on three scenes, the
       200-scene run not yet made)
   * - D3
     - A rosette scan from a hovering head puts about 4,722 returns in each
       cell under its centre (radius 45.25 m), over the 4095 limit, so every
       hover frame is flagged saturated.
     - minor
     - The scene generator drives a raster, and refuses any scene whose
       expected returns exceed 2,047 in a cell of a frame.
     - scene ``hover``; the generator's own rosette refused at hover in
       ``tests/model/test_scene.py``
   * - D4
     - The saturation scene reached 4,095 and 4,096 returns in a cell by
       relabelling records as hot beams. Without a beam field it cannot be
       written, and R2 loses its test.
     - minor
     - Extra records are placed by cell, with one tangent pair from the
       hovering head. The beam table and its refusal rule are removed from
       the specification, the interface and the model.
     - scene ``saturation``, checked in the model by
       ``tests/model/test_scene.py``, and the top-level testbench

Detailed design
~~~~~~~~~~~~~~~

The return transform, the rounding rule and the event layout of the
specification were then worked through with numbers before any RTL was
written: every intermediate against its width and the 18 by 18 multipliers,
ties at negative values, the peak fit's denominator, and the 32 m coverage.
The widths, the multiplier operands, ``den > 0`` away from the border and the
coverage figure held. Five faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - With the head point rounded before the rotation, an axis-aligned
       rotation (a level hover with the grid along the head axes) floors a
       rounded position. Depth 2048 and tangent 127 put the exact point at
       31.75 units, in cell 0, but ``rnd_13(2048 * 127) = 32`` lands it in
       cell 1. In a sweep 1.56% of points changed cell and the bias of D2
       came back (-0.50 units in each axis).
     - minor
     - The direction is turned into the grid frame and rounded once,
       ``u = sat_18(rnd_13(R (a, b, 2^13)))``, and then scaled by the
       depth, so the depth product is exact and the floor acts on it. An
       axis-aligned row gives an exact ``u``. It takes nine products
       instead of eleven.
     - ``test_cell_edges``, ``test_direction_ties`` and
       ``test_return_by_hand`` in ``tests/model/test_geometry.py``; the
       geometry unit testbench; the accuracy run's mean error per axis
   * - V2
     - Ties toward plus infinity bias ``rnd_13(D a)`` by a quarter unit in
       each axis at every depth that is an odd multiple of 4096 (64 m), where
       every odd tangent ties.
     - minor
     - One rounding rule for the whole transform, to nearest with ties to
       even.
     - tie cases at plus and minus 0.5, 1.5 and 2.5 in
       ``tests/model/test_geometry.py`` and the geometry unit testbench
   * - V3
     - A tangent described as a turn about a head axis has the opposite
       sign for y (a right-handed turn about x sends the boresight to
       negative y), so a head built to that text mirrors the grid in y.
     - minor
     - The fields are the direction ratios x / z and y / z of the head
       frame.
     - record fields in ``tests/model/test_records.py``; every scene
   * - V4
     - The accepted return carried no lane, but the per-lane counters count
       returns written to the grid, which is known only after the
       geometry's drops.
     - minor
     - The accepted return carries its lane (3 bits).
     - per-lane counters compared with the model in every top-level scene
   * - V5
     - The beam table's crossing row, its paragraph in the clock plan, the
       beam file of the case directory and two known issues still named the
       beam table or the flat flag after the change.
     - minor
     - Removed with the change.
     - ``git grep -i beam`` on the landing

Quad-SPI pin registers
----------------------

The quad-SPI data lines were moved into registers of their I/O cells, so
the target decodes every nibble one SCK edge after the pad register took it.
The change was worked through for each command before it was kept.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The last nibble of a write reaches the decode only at the next rising
       edge of SCK, which a host that raises CS# after its last data nibble
       never gives, so the last word of every write would be lost.
     - major
     - A write ends with two trailing clocks (one byte) in which the host
       may drive anything. A write cut before them leaves its last word
       unwritten and counts as refused.
     - every register and memory write of the top-level scenes and of the
       host and SRAM unit testbenches; ``write_without_trail`` in the
       register testbench of ``tb/unit/host``
   * - P2
     - The register request leaves one SCK edge later, and the register
       file registers its access, so the answer needs more of the eight
       dummy clocks.
     - minor
     - Seven dummy clocks (140 ns) remain for a worst case of 76 ns. The
       count stays at eight.
     - register reads of every top-level scene with drifting clocks; the
       register testbench of ``tb/unit/host``
   * - P3
     - A memory read's request enters the FIFO one SCK edge later, against
       a worst-case arbiter wait of 224 ns.
     - minor
     - Fifteen of the sixteen dummy clocks (300 ns) remain, 76 ns of margin.
       The count stays at sixteen.
     - host reads against continuous strip bursts in the SRAM unit
       testbench


Pose commit queue
-----------------

The register file takes a snapshot of the staging at every POSE_COMMIT write
and queues up to four commits for the gate, and the records that a lane
drops before its first marker are counted into COUNTERS offset 31. The
change was worked through by a review that had only the requirements, the
plan, the change and its RTL. Its cases were run in simulation against a
stand-in gate, the gate alone and the register file alone.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The host unit testbench still expected a second commit, a staging
       write and a staging read during a commit to be refused, and failed
       with seven errors.
     - moderate
     - The pose commit checks were rewritten to the new rule: both commits
       answered in order, staging writes and reads taken, and each slot
       holding the table as it stood at its commit.
     - pose staging and commit test of ``tb/unit/host``
   * - Q2
     - The model counted only the gate's barred drops in counter 31, so a
       scene whose first marker fails would differ from the RTL by the
       lanes' unlocked drops, and no scene had such a marker.
     - moderate
     - The model adds every lane's unlocked drops to counter 31.
     - ``first_marker_fails`` scene; model test of the counter
   * - Q3
     - A core reset held across five frame closes leaves the accumulator
       unable to take a close, and the gate then evaluates that close ahead
       of every commit, so commits go unanswered and the queue fills, not
       only during an acc reset as the change stated.
     - minor
     - The specification and the interface name both resets. The gate's
       priority is kept, and the case is a known issue.
     - none, known issue of the README
