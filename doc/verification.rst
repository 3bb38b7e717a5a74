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
expected.json       per frame: flags, counters, fix record, and the names of the
                    grid and map files
grid<k>.u32         frame k archived grid, 16,384 little-endian uint32 words
map<k>.u32          frame k hazard map, 2 x 14,400 little-endian uint32 words,
                    word 0 and word 1 of each footprint in turn, raster order
lane<n>.evt         lane n events as the receiver emits them, triples of
                    little-endian uint64 (lane clock, event bits 63:0, event
                    bits 79:64), for the lane unit test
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

A timestamp fault (``timestamps`` in the description) changes the 16
timestamp bits of chosen records before they are coded, by an XOR mask or by
an added number of ticks. The slot stays a valid record, so the receiver
extends the wrong time and the model and the RTL both see it. ``case.json``
lists every changed record with its slot symbol, true timestamp and the value
sent. The two overlap bits place the extended time within two epochs of the
lane's epoch either way. A frame is decided four epochs before it starts, a
lane closes a frame two epochs after its end, and a frame lasts at least 16
epochs, so a corrupted return can only land in a decided frame that its lane
still has open, or before the first frame, where it is late. It can never
reach a frame two ahead or a closed one.

The scene ``corrupt_timestamp`` moves returns before frame 0, across a
boundary in both directions (once as far back as the guard allows), within a
frame, and past the last frame into a frame without a pose table, where they
are counted as dropped for no table. ``tests/model/test_timestamp_faults.py``
checks that the line carries exactly the changed bits, that each changed
return is moved or dropped and counted as the specification's frame rules
give, and that no other return changes its frame.

Lane clock convention
---------------------

Symbol ``i`` occupies lane clocks ``5i`` to ``5i + 4``, counted only while the
clock runs, and is complete at clock ``5i + 4``. A slot and its event are dated
at the completion clock of the slot's eighth symbol. A synthetic marker is due
24,576 clocks after the last marker slot and every 16,384 clocks after that. If
it falls due on the clock of a record event it is emitted one clock later, and
a marker slot completing on the due clock takes its place.


Scenes
------

Every scene flies the head at 300 m over its own terrain unless the table
says otherwise, at 30 m/s along x and -10 m/s along y with a descent of
2 m/s, and
every lane fills every slot that is not a marker.

==================  ======================================================================
Scene               Purpose
==================  ======================================================================
clean               three frames of 2^19 ticks with every table on time
hover               no ground speed, three frames of 2^18 ticks, each with a full map
                    and a fix
slow                5 m/s over the ground, three frames of 2^18 ticks, each with a full
                    map and a fix
overlap             latencies up to 1.5 epochs, so two banks fill at once, across the
                    30-bit time wrap
pose_commits        late, early, racing, missing, short and repeated commits
kflip               single-bit errors into K28.5, K28.1, other data and code violations,
                    and a pair of misplaced K28.1 that moves the framing
shadows             150 m, tilted 20 degrees, large rocks in the template, and a frame
                    with no returns
marker_faults       corrupted copies and CRCs, a wrong copy that passes, a confirmed jump
silent_lane         lane 3 sends code violations for two and a half frames
clock_loss          10 ms without the lane clock, lane clock 1% slow, a fix in the
                    incomplete frame before the loss
head_restart        3 ms loss in which the head restarts its counter
full_extent         one frame searched over all 193 rows, one that finds the correlator
                    busy
saturation          hovering head, cells with exactly 4095, 4096 and more returns
corrupt_timestamp   returns moved across frame boundaries by timestamp faults
first_marker_fails  the first marker of every lane fails its CRC on every copy, so each
                    lane frames on it, takes no epoch and drops the records up to the next
                    marker as barred
commit_pair         frames 0 and 1 share one pose table that spans both, committed for
                    each (commit mode ``pair``), the scene of two directed tests
accuracy_base       one clean frame, the netlist smoke scene
full_length         one 100 ms frame at 150 m, outside CI
==================  ======================================================================

The testbench's CI list is in ``tb/Makefile``. ``hover`` and ``slow`` are run
end to end in the model by ``tests/model/test_scene.py``, which requires all
16,384 cells of every frame to be valid, no footprint to be unknown and every
fix to be valid. They are not yet in the testbench's list.

Head scan
~~~~~~~~~

The head frame has z along the boresight. The generator mounts the head
looking down, with a mounting error of 0.4, -0.3 and 0.7 degrees in roll,
pitch and yaw, and folds the mounting into the rotation of every pose sample,
as the host would.

The head scans its tangents in a continuous raster. Each axis is a sawtooth
with a linear retrace. The slow axis moves tangent_y and the fast axis
tangent_x, and the six lanes are six detector rows, one fast line apart
divided by six across the slow axis. The head fires in every record slot,
and its scan clock stops for the marker slot of each epoch, so a marker never
leaves a hole in the pattern. A return's tangents are those of its firing
slot, and its depth is that of the ray cast from the pose at its own
timestamp.

===========================  ===============  ==============================
Quantity                     Value            Note
===========================  ===============  ==============================
slow period                  245,763.7 ticks  1.536 ms, 5% retrace
fast period                  7,853.9 ticks    49.1 us, 10% retrace
returns per slow period      36,775           six lanes
field at hover               136 cells        grid and 4 cells on every side
sample spacing along a line  0.77 cell        176.7 per lane and trace
row pitch                    0.76 cell        4.58 cells per fast period
===========================  ===============  ==============================

The field is the tangent box that sees the grid and its margin from the head
at mid-scene, so a stationary head covers the grid at any altitude in range.
The slow period is shorter than the shortest CI frame (2^18 ticks), so every
frame holds one whole raster, and neither period is a whole number of slot
times, so a long frame lays later rasters between the earlier ones. The
spacing of both axes is under one cell, which puts at least one return in
every cell at hover and at low speed. Over terrain the spacing stretches by
at most the product of the tangent and the local slope.

A tangent of plus or minus 1 is 45 degrees. The grid, centred on the
boresight, fits that range from 32.8 m above the ground with the scenes'
mounting error and a vertical boresight, and from 34.8 m with the 4-cell
margin. With the boresight tilted by 20 degrees the figures are 40.6 and
43.2 m, and at 30 degrees 41.8 and 44.4 m. The generator refuses a scene
whose field would need more than 45 degrees.

Peak count per cell
~~~~~~~~~~~~~~~~~~~

A cell saturates above 4095 returns. Before any ray is cast the generator
counts, for every frame, the returns that each grid cell receives on level
ground at the height of the boresight's ground point, and refuses the scene
if any cell gets more than 2,047, half the limit. The 100 ms frame at hover
peaks at 165 returns in a cell with the raster. The generator also has a
rosette pattern (two counter-rotating circles, six lanes turned by 60
degrees), which at hover puts 8,730 returns in the cells under its centre
and is refused. ``tests/model/test_scene.py`` shows both.

The records that ``saturation`` adds are placed after the count, because
they are meant to exceed it. For each chosen cell the generator takes one
tangent pair that points the hovering head at the cell's centre, counts with
the model's own transform the returns that the scan already puts there, and
gives the pair to as many free records in the middle of the frame as the
total still needs. It refuses the scene unless the head hovers with no
attitude motion and every placed record lands in its cell.

=====  ==========  ======  ============================
Frame  Cell        Total   Outcome
=====  ==========  ======  ============================
0      (40, 50)    4096    saturated
0      (70, 60)    4095    valid, count 4095
0      (90, 30)    6000    saturated
1      (40, 50)    4095    valid, count 4095
1      (20, 100)   4200    saturated
=====  ==========  ======  ============================

Accuracy set
------------

The 200 scenes of the accuracy run are listed in ``runs/accuracy/set.csv``
with their seeds, drawn by ``python3 -m paita_model.accuracy --write-set``
from a fixed master seed. Ground speeds are spread evenly from hover to
80 m/s, headings and boresight tilts (0 to 30 degrees) are drawn, and every
scene descends at 1 m/s. The runner reads the set and refuses a file that is
not the one the master seed gives, so the set cannot change after a run. Each
scene is one 100 ms frame at 300 m, searched over all 193 rows from a window
placed within 20 cells of the truth. The criterion is at least 190 of 200
fixes within a quarter cell, and ``summary.rst`` lists every miss with the
mean and the standard deviation of the signed error in each axis, for all
scenes and by speed.

``make accuracy`` runs the set. The run of ``runs/accuracy`` (model of
commit 6823a81) placed 200 of 200 fixes within a quarter cell, with a worst
error of 0.150 cell and a mean signed error of +0.020 cell in x and +0.002
cell in y.

Top-level testbench
-------------------

The testbench in ``tb/top`` drives ``paita_top`` at its pins. Verilator builds
the RTL with the behavioural PLLs (``rtl/top/sim/pll_sim.sv``) and the I/O
primitive models (``rtl/top/sim/ecp5_io_sim.sv``), and a C++ harness plays the
board around it: the lidar head, both SRAMs, the reference oscillator and the
guidance processor. Top-level inouts are split into input, output and enable
(``--pins-inout-enables``), so the harness sees exactly when the design drives
a data line and resolves every bus itself. An undriven quad-SPI line reads
one, as the pull-up does, and an undriven SRAM data line reads a pattern that
changes every clock.

The build uses ``--x-initial unique`` with ``--x-initial-edge``. Without the
edge option a reset synchronizer whose random initial value is already one
never gives its flops the edge that resets them, and counters start from
random values, which the device's global set and reset would not allow.

==================  ==========================================================
File                Contents
==================  ==========================================================
sim.h               event queue in picoseconds, coroutine tasks
bench.cpp           the design, pin resolution, bus contention checks, main loop
lane_driver.cpp     six lanes and the forwarded lane clock
sram_device.cpp     SRAM model with backdoor access
qspi_host.cpp       quad-SPI controller
scenario.cpp        scene run and every comparison with the model
directed.cpp        reset tests
plan.cpp            reader of the scene plan
case_plan.py        writes the plan from ``case.json`` and ``expected.json``
run_tests.py        runs tests in parallel, one verdict line each and a total
four_state_tb.sv    Icarus run for unknown outputs after reset
==================  ==========================================================

Lane driver
~~~~~~~~~~~

Each lane sends its ``lane<n>.sym`` bit by bit, code bit ``a`` first, with the
lane clock centre-aligned: a line bit changes a quarter period before the clock
edge that samples it. The lane period is ``6.25 ns / (1 + ppm 1e-6)`` with the
ppm of ``case.json``, and every edge time is computed from the clock count, so
the drift does not accumulate rounding. A lost clock stops low after the last
symbol before the loss and restarts ``duration_ns`` later, as the model's
timeline places it. ``lane_n`` and ``lane_clk_n`` are the complements.

The phase of the clock monitor's rate windows against the returned clock is
free, so the lane domain is released 873.8 to 887.5 us after the clock
returns. The model releases it at the earlier bound. The scene generator
keeps every lane idle for nine epochs of lane clocks (921.6 us at the nominal
rate) after the return, so the first marker that a lane can frame on comes
after the latest release. The model refuses a scene in which that marker
comes less than 10 us after the span in which the release can fall, or a
frame decision or close lies within 10 us of that span, because the frame
flags would then depend on the window phase.

The lane clock starts with the board and sends K28.5 until the status byte
shows the lane domain out of reset. Symbol 0 then follows at the next symbol
boundary, and lane clock 0 of the scene is its first clock. The model starts
the lanes live at symbol 0, while the clock monitor holds the lane domain
until the clock has been steady for 64 rate windows, so a stream started with
the clock would lose its first frame. After the last symbol the lanes send
K28.5 again and the clock keeps running.

SRAM models
~~~~~~~~~~~

Each SRAM is a 2M x 18 pipelined no-bus-latency device clocked by its
``sram_x_clk`` pin. Because the primitives and the board have no delay, the
model's output timing includes the round trip of the interface budget in
``clocks.rst``.

=========================  =========  ==========================================
Figure                     Value      Check
=========================  =========  ==========================================
clock to output            7.3 ns     read data of edge ``n`` from then on
output hold                4.7 ns     after edge ``n + 1``, then the complement
                                      of the next word until clock to output
setup, address and data    1.2 ns     error when violated
hold, address and data     0.3 ns     error when violated
=========================  =========  ==========================================

A command on edge ``n`` takes write data on edge ``n + 2`` and drives read data
after edge ``n + 1``. The model fails the test when CKE#, ZZ or ADV/LD# leave
their held level, when a write's data are not driven on its data edge, and
when the design and the SRAM drive the data bus at once. With a clock to
output of 2.6 ns and a hold of 1.0 ns, or of 10.8 and 4.7 ns, or of 7.3 and
2.2 ns, the first MEM_READ of every scene reads wrong data, so the capture
window is checked at both ends. SRAM A is filled with a pattern and DEM tile
slot 0 is loaded by backdoor. SRAM B is filled with another pattern, so a word
that the design should not write is recognised.

Quad-SPI host
~~~~~~~~~~~~~

The host runs SCK at 50 MHz in mode 0, changes its data on the falling edge
and samples on the rising edge, with 50 ns of CS# high between transactions.
Every read checks that the target drove all four lines while the host sampled
them and that status bit 0 is set. The target may never drive while CS# is
high or while the host drives. Bytes of a register or a memory word go most
significant first.

Scene run
~~~~~~~~~

A scene runs in this order:

#. Board reset for 1 us, then READ_STATUS every microsecond until the core,
   acc and SRAM domains are out of reset.
#. Every register, fix register and counter is read and compared with its
   reset value. POSE_STATUS must read 0xFFFF0000, because the last decided
   frame reads as 0xFFFF before any decision.
#. The setup actions of ``case.json``: register writes, the tile by backdoor
   and the pose tables with their commits. IRQ_ENABLE is set to frame_done, and the RW registers are read
   back.
#. A 16-word MEM_WRITE to tile slot 1, checked by backdoor and read back with
   MEM_READ, and a MEM_READ of tile slot 0 against the backdoor. Then a
   transaction with an unknown command, which the target must not answer and
   must show once in the refused bit.
#. CONTROL is written with the run bit, and the stream starts as the lane
   driver describes.
#. Host actions start when the lane clock reaches their symbol. Every commit
   is followed 2 us later by a read of POSE_STATUS, compared with the model's
   outcome and last decided frame.
#. On every interrupt the host reads IRQ_STATUS, LAST_FRAME, the fix
   registers, FRAME_FLAGS and the counters, clears IRQ_STATUS and reads the
   frame record from SRAM B over quad-SPI. A frame that completed just before
   the one in LAST_FRAME is found by its record in SRAM B and checked there.
   The archived grid, the map and the record of the frame's slot are then
   compared with the model by backdoor. This is done at once because the
   engine goes on closing frames after the scene's last one and reuses a slot
   16 frames later.
#. 10 us after the last symbol the counters are read and compared with the
   model. No synthetic marker can fall due before then.
#. When every frame that the model closes has reported, TIME_OFFSET and the
   offset-changed interrupt bit are checked.

Reading every grid and map over quad-SPI takes 7.1 ms of simulated time per
frame, more than a short frame lasts. One frame per scene, the one whose
results are due first, is therefore read in full over quad-SPI in 128-word
MEM_READ bursts between the other host work, and every frame is compared by
backdoor.

==========================  ========================  ===============================
Result                      Read                      Compared with
==========================  ========================  ===============================
POSE_STATUS after a commit  quad-SPI                  ``commits`` of expected.json
fix registers, FRAME_FLAGS  quad-SPI, each interrupt  the frame's fix and flags
LAST_FRAME                  quad-SPI, each interrupt  the frame number
frame record, words 0-23    quad-SPI and backdoor     the frame's ``record``
archived grid               backdoor, one over        ``grid<k>.u32``
                            quad-SPI
hazard map, words 0 and 1   backdoor, one over        ``map<k>.u32``
                            quad-SPI
hazard map, word 2          backdoor, one over        the fill pattern (never written)
                            quad-SPI
counters                    quad-SPI, end of stream   ``counter_words``
TIME_OFFSET                 quad-SPI, end             ``time_offset``
close to interrupt          time of the interrupt     40 ms
==========================  ========================  ===============================

Results may be completed in frame order, so a frame fails when it has not
reported by the latest close of itself or an earlier frame, plus the stream to
the template, the correlation of that frame's extent and 2 ms. An interrupt
for a frame that the model does not close fails the scene before the last
symbol. Frames closed by the idle tail after it are ignored.

Directed tests
~~~~~~~~~~~~~~

The reset tests run on the ``overlap`` scene. Frames that a reset cannot
touch are compared bit for bit, and the frames that it hits must carry the
flags given and their record must agree with the fix registers. A test ends
once its last exact frame has reported, and counters are compared only in
``reset_qspi``.

=============  ============================  ========================  ===================
Test           Reset                         Exact frames              Frames hit
=============  ============================  ========================  ===================
reset_lane     CONTROL bit 8, frame 2 open   0, 1, 4                   2, 3 incomplete
reset_acc      CONTROL bit 9, frame 1 open   0, 4                      1, 2 lost, 3 may
                                                                       lack its table
reset_core     CONTROL bit 10, in frame      0, 2                      1 never reported
               1's fix
reset_sram_a   CONTROL bit 11, in frame      0, 3                      1, 2
               1's fix
reset_sram_b   CONTROL bit 12, in frame      0, 2                      1 fix_aborted
               1's archive pass
reset_qspi     CONTROL bit 13, 48 times      all, and the counters     none
reset_board    board_reset_n 32 times,       0, 4                      1, 2 lost, 3 may
               frame 1 open                                            lack its table
burst_cut      SRAM PLL lock lost in a       none                      none
               512-word MEM_WRITE
=============  ============================  ========================  ===================

A domain reset is held through CONTROL while the status byte must show it and
one transfer is made: a register access must be served, an SRAM access must
be refused. After the release the next transfer follows after the shortest
CS# high time the host allows, 10 ns in the first round and 13 ns more in each
later one. It must be served, or refused while its own status byte still shows
the reset. A refused transfer must show the refused bit in its own status byte
or in the next one, and the bit must be clear in the status byte after that.
The quad-SPI port cannot reach a domain earlier than about 170 ns after the
CONTROL write that releases it, so the first cycle after a soft reset is only
reached by the engine's own clients.

The board and quad-SPI resets do not depend on the port, so their tests sweep
the first transaction across the release. ``reset_board`` pulses the board
reset for 1 us 32 times and starts a register read 0 to 620 ns after each
release, in 20 ns steps. Each read must be ignored whole, or refused with the
core, acc and SRAM reset bits set, until the engine is back. ``reset_qspi``
writes CONTROL bit 13 48 times and starts the next transaction 10 to 433 ns
later, in 9 ns steps. Each must be served, or ignored whole and then shown as
refused in the next status byte. The quad-SPI reset is released only while
CS# reads high on the reference clock, so a host that leaves CS# high for
less than three reference periods between transactions can hold the port in
reset.

``burst_cut`` drops the lock of the SRAM PLL model 6 us before the end of a
512-word MEM_WRITE, which holds both SRAM domains in reset for about 13 us.
The words before the cut must be written, every word after it refused, and
the status byte must show SRAM A in reset and the refused bit. The harness
reaches the lock counter of ``pll_sim.sv`` through ``tb/top/public.vlt``.

The tests below reach behaviour that the interface defines and that no scene
shows. The first eight run on a scene and compare every frame that they
leave untouched with the model. The two handshake tests run after the setup
alone, with no lane traffic.

======================  ===========  =============================================  ==============================================
Test                    Scene        Action                                         Checked
======================  ===========  =============================================  ==============================================
tile_write_refused      overlap      16-word MEM_WRITE into frame 1's DEM window    refused bit in the next status byte and no
                                     100 us after its close, while the fix          word changed; the free slot and the later
                                     fetches strips, one into the free slot, and    writes served; every frame, counter and the
                                     1.3 ms after the close the same words          readout exact
                                     written and restored
reset_acc_pass          overlap      CONTROL bit 9, 60 us into frame 1's            frame 1 cut before cell 12,288 (the template
                                     finisher pass                                  rows), checked as below; 0 and 4 exact, 2
                                                                                    never reported, 3 exact if it has its table
reset_acc_tail          overlap      CONTROL bit 9, 440 us into the pass            as reset_acc_pass, with the cut after the
                                                                                    template rows
reset_acc_busy          busy_pass    CONTROL bit 9, 60 us into the pass of frame    as reset_acc_pass; frame 1 reports reason 5
                                     1, which finds the correlator busy with        in place of the model's 4
                                     frame 0's 16-row search
run_stop                overlap      run bit cleared at 0.6 of frame 1 and set      0, 1, 3 and 4 exact, 2 never reported;
                                     again at 0.6 of frame 2                        POSE_STATUS at 0.55 of frame 2 shows frame
                                                                                    3's commit accepted and frame 1 as the last
                                                                                    decided
extent_zero             extent_one   SEARCH_EXTENT written as 0 where the scene     reads back as 1, every frame exact
                                     writes 1
staging_after_commit    commit_pair  every staged word changed within its field     each word read back, no status byte with the
                                     at once after the commits of frame 0 (header   refused bit, POSE_STATUS as the model's;
                                     first) and frame 2 (samples first), 40 ns of   every frame exact, so frames 0 and 2 kept the
                                     CS# high between transactions                  table as it stood at their commit
commit_pair             commit_pair  POSE_COMMIT for frames 0 and 1, 40 ns apart,   no refused bit in the status byte after them,
                                     with the one table staged                      POSE_STATUS as the model's for frame 1; every
                                                                                    frame exact, frame 1 with its table
qspi_reset_handshake    none         CONTROL bit 13 written with the request        the register file answers exactly the
                                     toggle left low and left high, twice each,     requests made, and a register write after
                                     then one register write                        the release lands
core_reset_handshake    none         as above with CONTROL bit 10, a write          as above
                                     during the reset and its release
======================  ===========  =============================================  ==============================================

A frame whose finisher pass is cut by an acc reset is checked against the
outcome that the specification gives for it. Its archived grid must hold the
model's cells up to one cell and empty cells from there on. Map entries whose
footprint lies wholly before that cell must equal the model's, those wholly
after it must read unknown (word 0 0x11000, word 1 zero), and word 2 must
keep the fill pattern. The record must carry reason 5 with fix_aborted, or
reason 1 without it for a frame that has no table and so no fix to abort.
It must also carry the model's counts of accepted and dropped returns, the
model's window and tile, and the valid and saturated cell counts of the
archive. Its fix fields are not checked.

The handshake tests count the register file's answers on the acknowledge
toggle between the quad-SPI target and the register file
(``register_acknowledge`` in ``paita_top``), which the harness reads from the
Verilator model by name every 2 ns. A build without that net fails both
tests. ``qspi_reset_handshake`` failed on the RTL before commit 8092bb6,
where the quad-SPI reset cleared the request toggle on its own side only and
the register file answered one access more after an odd number of requests.
Both tests pass from that commit on.

The interface refuses neither a staging access nor a commit because a
commit is being handled, so a commit must take the staged table as it stood
and a second commit must be taken. The register file of commit 0c98dee
refuses both for about 1.0 to 1.4 us after every commit, and there
``staging_after_commit`` reads back the old words with the refused bit set
and ``commit_pair`` leaves frame 1 without its table. A stand-in register
file that starts the copy 2.2 us after the commit and reads the live staging
fails ``staging_after_commit`` on frames 0 and 2. The lane receivers of the
same commit drop the records before their lane's first marker without
counting them, so ``first_marker_fails`` reads 0 in counter 31 against the
model's 2,452.

``tb/Makefile`` lists these ten tests with their scenes (``DIRECTED_ON``) and
builds the plans of ``extent_one``, ``busy_pass`` and ``commit_pair`` when
they are missing.

Three lines that the list of uncovered lines names cannot be reached from
the pins. In ``frame_gate`` the two-entry event buffer never takes an event
in the clock that it hands one on while full, because its ready to the merge
FIFO is low whenever the second entry is full. A return can never fall in a
frame that its lane has already closed, for the first or the second open
frame: the receiver places a return at most two epochs before its lane's
epoch, and a lane closes a frame only when its epoch has reached two epochs
past the frame's end. The first-frame line counts one hit from the initial
evaluation of its block. In ``ssd_correlator`` an extent of 0 is never
offered, because the register file already stores a write of 0 as 1.

Targets
~~~~~~~

=======================  =====================================================
Command                  Runs
=======================  =====================================================
``make -C tb``           the fifteen scenes and eighteen directed tests, six
                         processes at a time
``make -C tb release``   line coverage of that set, then the full-length scene
``make -C tb netlist``   the ``accuracy_base`` scene on the synthesized netlist
``make -C tb icarus``    the four-state run
``make -C tb trace``     a build that writes FST waveforms with ``--trace``
``make -C tb probe``     a build whose ``PROBE_MODULES`` keep their variables
                         readable, printed by ``--probe`` with ``--monitor-us``
=======================  =====================================================

Each test prints one ``PASS`` or ``FAIL`` line with its first failure, and
the run ends with ``N passed, N failed``. A test that cannot run, finds a file
missing or exceeds its time limit fails. The simulated time of a scene is
limited to 200 ms and its wall time to 25 minutes. Logs are in
``build/tb/logs``.

The netlist run simulates ``build/synth/paita_top.json`` written out by yosys,
flattened, with the yosys ECP5 cell models, the lane and clock primitives of
``ecp5_io_sim.sv`` and the models in ``tb/primitives`` for the cells that the
yosys library leaves as black boxes or models with a procedural tristate
(EHXPLLL, DP16KD, MULT18X18D, TRELLIS_IO). It runs ``accuracy_base``, one
clean frame, without the quad-SPI readout of the grid and map. The DP16KD
model covers ports of one width (1, 2, 4, 9 or 18 bits), a 9-bit port beside
an 18-bit one and the 36-bit mode with a write and a read port, and the
multiplier model the registered modes. Small memories and a registered
multiplier synthesized by yosys gave the same outputs through these models as
their RTL on 40,000 clocks of random stimulus.

Icarus Verilog does not accept the named struct assignment patterns of the
RTL, so for the four-state run yosys elaborates the RTL without synthesis
(``proc`` only) and writes it as plain Verilog, with the PLLs and I/O
primitives left to their simulation models. Its multiplexers turn an unknown
select into an unknown result where the RTL's ``if`` would take a branch, so
the run is, if anything, pessimistic. It resets the design with idle lanes,
makes a few quad-SPI transfers and fails if any output pin is unknown, or a
data pin is driven unknown, once the status byte shows the engine out of
reset.

The release runs of commit e587f86 are recorded in ``runs/tb/README.md``,
with those of two earlier commits. The CI set covered 99.0% of the RTL's
lines (3,563 of 3,600), and all 20 of its tests passed in the coverage build.
The full-length scene passed with 23.94 M returns/s into the frame gate and
28.50 ms from close to interrupt. The netlist smoke scene and the four-state
run passed.

Correlator unit testbench
-------------------------

The testbench in ``tb/unit/correlator`` drives ``ssd_correlator`` with cell
streams, frame starts and a DEM SRAM client whose latency and stalls are
random. ``make_cases.py`` writes frame scripts with the expected score map of
every fix and the fix record words from ``paita_model``. Each record word is
compared, and a miss names the frame, the word and its field.

The ``sequence`` case runs 16 frames after one reset with no reset between
them, as the engine does. Cells arrive at 37% of core clocks, about the rate
that SRAM B's backpressure gives the stream, and most frames start 200,000
clocks after the previous record, so the next fix's DEM fetch runs long before
its correlation starts. The windows move along one tile from frame to frame.
The case covers interior minima with fits in both axes at search extents 3
and 5, minima on and next to the border of the search area, a fix after a
frame with too few valid cells, after a fix aborted by an SRAM A reset and
after a frame without a pose table, an extent of 41, a fix straight after it,
and the inputs of the first fix repeated as the last. It is the last step of
the Makefile's default target, and ``negative`` shows that a changed record
word of it is reported.
