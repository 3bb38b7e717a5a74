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
