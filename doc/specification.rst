Terrain navigation and hazard engine specification
==================================================

The engine takes lidar returns from six LVDS lanes, places each return in a
128 by 128 elevation grid, and from every finished grid produces a hazard map
and a position fix. The guidance processor reads both over a quad-SPI target
port. This document fixes every format, width and rule that the RTL and the
bit-exact model share. Ports, registers, commands and memory maps are in
``interface.rst``, pins in ``pins.rst`` and clocks in ``clocks.rst``.

All arithmetic below is on integers. ``>>>`` is an arithmetic right shift
(floor division by a power of two), ``trunc(a / b)`` rounds toward zero,
``isqrt(x)`` is the integer square root (floor), and ``sat_n(x)`` clamps
``x`` to the range of an n-bit two's complement number. ``rnd_n(x)`` rounds
``x / 2^n`` to the nearest integer, and a value exactly halfway to the even
neighbour (``rnd_13(4096) = 0``, ``rnd_13(12288) = 2``, ``rnd_13(-4096) = 0``,
``rnd_13(-12288) = -2``). It is the only rounding rule of the return
transform, and because ties go both ways it adds no mean offset even where
many values tie. Times are in ticks of
the head clock (6.25 ns). Where this document departs from the architecture
document of record, the section says so and gives the reason.

Units
-----

========================  ===========================================
Quantity                  Unit
========================  ===========================================
time                      tick, 6.25 ns (one lane clock)
epoch                     2^14 ticks, 102.4 us
depth, position           1/64 m
elevation                 1/64 m above the grid datum, 16 bits unsigned
grid cell, DEM sample     0.5 m (32 position units)
rotation entry            signed, 2^16 = 1.0
scan tangent              signed, 2^13 = 1.0
========================  ===========================================

Lane line format
----------------

Each lane carries 8b/10b symbols at 320 Mb/s, bit ``a`` of each 10-bit code
first. The forwarded 160 MHz clock is captured DDR, so a lane delivers two
line bits per lane clock and one symbol every five clocks. The line is divided
into slots of eight symbols (80 line bits), giving 4 M slots/s per lane.

=========  ===========================  ==========================================
Slot       Symbol 0                     Symbols 1 to 7
=========  ===========================  ==========================================
record     data (record bits 63:56)     data, record bits 55:0, high byte first
marker     K28.1                        epoch copy A (high, low), copy B, copy C,
                                        CRC-8
idle       K28.5                        K28.5
=========  ===========================  ==========================================

Record fields:

=======  ==========  =========================================================
Bits     Field       Meaning
=======  ==========  =========================================================
63:48    timestamp   low 16 bits of the head time of the return
47:31    depth       distance along the head boresight, 1/64 m, zero means
                     no return
30:17    tangent_x   signed direction ratio x / z in the head frame,
                     2^13 = 1.0
16:3     tangent_y   signed direction ratio y / z in the head frame,
                     2^13 = 1.0
2:0      status      head status, not used by the engine
=======  ==========  =========================================================

The head frame has z along the boresight. A return at depth ``D`` with
tangents ``(a, b)`` lies at ``(D a, D b, D)`` in that frame, so the record
places it without a table or a square root. A tangent of -8192 or 8191 is
about 45 degrees off the boresight. The head's mounting and boresight
calibration are part of the rotation that the host writes with each pose
sample, so the engine holds no head calibration.

The marker CRC is CRC-8 with polynomial x^8 + x^2 + x + 1 (0x07), initial
value zero, no reflection and no final inversion, computed over the epoch's
high byte and then its low byte.

Symbol decode
~~~~~~~~~~~~~

A 10-bit code is a code violation when it is not a valid code in either
running-disparity column. Running disparity is not checked, because the slot
rules below already bound what a single bit error can do. The receiver aligns
its symbol boundary on a whole K28.5 or K28.1 code of either running
disparity, not on the seven-bit comma alone. After reset it takes the first
such code it finds. It moves an established alignment only when two
consecutive codes are found at the same new bit offset, with none at the
current offset in between. A new alignment leaves the lane unframed until the
next K28.1, which can be the code that moved the alignment, and the lane takes
its next marker as an unlocked lane. The slot cut by the realignment is
dropped and not counted.

Slot framing
~~~~~~~~~~~~

An unframed lane starts slot position 0 at the first K28.1. A framed lane
counts symbols modulo 8 and classifies each slot by its symbol 0:

* data: a record slot. If any of its symbols is a K symbol or a code
  violation, the slot is dropped and counted as a slot error. Nothing else
  happens, so one bit error costs one return and never moves the framing.
* K28.1: a marker slot. A K symbol or code violation among symbols 1 to 7
  makes the marker fail.
* K28.5: an idle slot. The remaining symbols are not examined.
* any other K symbol or a code violation: the slot is dropped and counted.

A K28.1 at a slot position other than 0 is a misplaced marker, and the lane
remembers its phase. The slot that holds it is classified by the rules above,
and no counter counts misplaced markers. A second misplaced K28.1 at the same phase, with no
marker at position 0 in between, moves the framing so that it starts a slot.
A K28.1 at position 0 forgets the remembered phase.

Marker recovery and epoch extension
-----------------------------------

A marker slot yields a candidate epoch. The bitwise majority of the three
copies is taken if its CRC matches. Otherwise copies A, B and C are tried in
that order and the first whose CRC matches is taken. If none matches, the
marker fails.

Each lane keeps its epoch ``e`` (16 bits) and a pending epoch. The prediction
is ``e + 1``. A candidate equal to the prediction is taken. A candidate that
differs is held as pending and the lane takes the prediction. A candidate that
equals the pending epoch plus one confirms it and is taken. A failed marker
also makes the lane take the prediction. Every marker slot of a locked lane,
taken, predicted or failed, emits a marker event with the lane's new epoch,
and the event is flagged ``predicted`` when the epoch came from the
prediction. An unlocked lane (no marker taken since reset or since framing was
lost) takes its first candidate directly, and a failed marker of an unlocked
lane emits no event.

A return's extended head time is

``E = e + s``, where ``s`` is the two-bit value ``(timestamp[15:14] - e[1:0])
mod 4`` read as signed (0, +1, -2, -1),

``head_time = (E * 2^14 + timestamp[13:0]) mod 2^30``.

A return delayed by the head across one epoch boundary is placed correctly.
While a lane is unlocked its returns are dropped and counted as returns
dropped, lane barred (COUNTERS offset 31).

Synthetic markers
~~~~~~~~~~~~~~~~~

A lane counts lane clocks since its last marker slot. When the count reaches
1.5 epochs (24,576 clocks) it emits a synthetic marker event with the
prediction, and then one more every 16,384 clocks while the lane stays
silent. Each synthetic marker is dated one epoch after the previous one, so a
silent lane's epoch time advances at the real rate. Note that the plan's rule
of one synthetic marker per 1.5 epochs would let a silent lane fall behind by
a third of real time and stall frame closing. A real marker slot ends the
silent state.

Engine time
-----------

The frame gate works in engine time, the lane's head time plus an offset of
whole epochs: ``engine_time = (head_time + offset * 2^14) mod 2^30``. The
offset is zero after reset. Every comparison of two engine times is a
modular difference read as a signed 30-bit number.

The gate also runs a reference timebase on the acc clock, which advances by
32/15 ticks per 75 MHz clock. While any enabled lane delivers real markers
the timebase is set to the latest real marker's engine time. While the lane
clock is absent it runs free, and frames close on it.

The clock monitor watches the lane clock divided by 16 on the acc clock. The
lane clock is lost when 64 acc clocks pass without an edge of the divided
clock, and the lane domain and the merge FIFO are then held in reset. The
monitor judges the rate in windows of 1024 acc clocks that run freely from
the acc reset. A window is good when it holds no loss and 246 to 300 edges
(273 nominal). The lane clock has returned, and the lane domain is released,
at the end of the 64th good window in a row. The window that holds the first
edge after a loss is never good, so the release follows that edge by 65,536 to
66,560 acc clocks (873.8 to 887.5 us), plus a few clocks in synchronizers.
The lane clock is absent from the loss until the release.

At the first real marker taken after the lane clock returns, the gate compares
the marker's engine epoch with the timebase's epoch. If they differ by at most
64 epochs the offset is kept and the timebase is set to the marker's time. If
they differ by more, the head has restarted its counter, and the offset is
changed so that the marker's engine epoch equals the timebase's epoch. The
change is counted and shown in the status register, so the host's pose tags,
which are in engine time, stay valid across a head restart. The comparison
needs a running timebase, which a board or acc reset clears. The first real
marker after either reset only starts the timebase, and the offset stays zero.

Frames
------

Frame ``k`` covers engine times ``[O + k P, O + (k + 1) P)``, where ``O`` is
the frame origin register and ``P`` the frame period register (default
16,000,000 ticks). The guard ``G`` is 2 epochs (32,768 ticks).

The gate keeps the oldest open frame ``k0`` and its start ``s0``. A return at
engine time ``t`` with ``d = t - s0`` (signed) is:

* late, and dropped, if ``d < 0``, or if its lane has already closed its
  frame;
* in frame ``k0`` if ``0 <= d < P``;
* in frame ``k0 + 1`` if ``P <= d < 2P`` and that frame is decided (below);
* out of range, and dropped, otherwise.

Each enabled lane closes frame ``k`` when it emits a marker event (real,
predicted or synthetic) whose engine epoch start ``E * 2^14`` satisfies
``E * 2^14 - (end_k + G) >= 0``. Frame ``k0`` closes when every enabled lane
has closed it, or, while the lane clock is absent, when the reference
timebase passes ``end_k0 + G``. On close the bank of ``k0`` (its number's
parity) passes to the finisher, ``k0`` advances by one and ``s0`` by ``P``.
Because every cut-off is decided by a lane's own event stream, the set of
returns in a frame does not depend on how the merge interleaves the lanes.

Frame decision and pose commit deadline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A return never opens a frame. Frame ``j`` is decided when the gate time, the
latest marker engine epoch of any enabled lane (or the reference timebase
while the clock is absent), reaches ``start_j - 4`` epochs. At that moment the
gate takes whether the pose slot ``j mod 3`` holds a table committed for frame
``j``, and frame ``j`` may then receive returns. Returns that arrive for an
undecided frame are out of range. The host's commit deadline for frame ``j``
is therefore ``start_j - 4`` epochs (409.6 us before the frame), so it writes
each frame's table during the frame before it. A single corrupted timestamp
then costs one return, never a frame. The architecture document decided table
presence when a frame opened, which a corrupted timestamp could bring forward.

At most two frames are decided and not yet closed, so the decision of frame
``k0 + 2`` waits for frame ``k0`` to close. ``P`` must be at least 2^18 ticks
(16 epochs), which keeps that wait out of normal operation.

A commit for frame ``j`` is accepted only when ``j`` is one or two frames
after the last decided frame and at most two frames after the oldest open
frame, so it never writes the slot of a decided frame. Any other commit is
refused and shown in ``POSE_STATUS``. After a reset the last decided frame
reads 0xFFFF until the gate has found the first frame ``j0`` that it can still
decide in time, and ``j0 - 1`` from then, so commits for ``j0`` and ``j0 + 1``
are accepted.

Banks and drops
~~~~~~~~~~~~~~~

The accumulator writes bank ``k mod 2`` for frame ``k``. If the bank of a
decided frame is still held by the finisher, returns for it are dropped and
the frame is flagged ``bank_held``. A closed bank is never written, because
returns older than ``k0`` are late whatever their lane's state.

Incomplete frames
~~~~~~~~~~~~~~~~~

After a reset of the acc or lane domain, or a loss of the lane clock, a lane
is barred for every frame decided before it takes its first real marker. Its
returns for such a frame are dropped, and the frame is flagged ``incomplete``
if the lane is enabled. A frame is also incomplete if the lane clock was
absent, or the lane domain in reset, at any time between its decision and its
close. A barred lane still closes frames with its markers, and a lane that has
not taken any marker since the loss is treated as having closed every frame
that the reference timebase has closed.

Geometry
--------

Pose table
~~~~~~~~~~

The host writes a table into the staging registers and commits it with a frame
number. The commit takes the table as it stands at the commit, and the gate
accepts it into slot ``frame mod 3`` or refuses it. A table holds:

=============  ======  ========================================================
Field          Bits    Meaning
=============  ======  ========================================================
t0             30      engine time of sample 0
spacing_log2   5       sample spacing is ``2^spacing_log2`` ticks, 14 to 24
count          4       number of samples, 2 to 8
T[i][k]        32 s    head position in the grid frame, 1/64 m, k = x, y, z
R[i][k][j]     18 s    rotation from head frame to grid frame, 2^16 = 1.0
tile           1       DEM tile slot for the fix
window_x/y     10      DEM window origin in the tile, 0 to 768
=============  ======  ========================================================

The samples are evenly spaced at a power of two of ticks, so the interpolation
weight needs no divider. This replaces the arbitrary sample tags of the
architecture document. With ``spacing_log2 = 22`` (26.2 ms) eight samples span
183 ms, which covers a 100 ms frame and its guard.

The grid frame has x along grid columns, y along grid rows, z up, and its
origin at the corner of cell (0, 0) on the elevation datum.

Pose commit
~~~~~~~~~~~

A POSE_COMMIT write takes a snapshot of the staging registers in the 12 core
clocks after its register access (107 ns) and places it in a queue of four
commits. The next register access comes at least 8 SCK periods (160 ns)
later, so the snapshot is complete before a staging write can reach it.
Staging writes, staging reads and further commits are taken at any time, and
a staging write never changes a table already committed.

The oldest commit in the queue is offered to the gate with its header. When
the gate accepts it, its eight samples are copied into the slot in 10 core
clocks, and the commit leaves the queue once the gate has dropped its
acknowledge. POSE_STATUS answers the newest commit, and its bits 1:0 read 0
until the gate has answered that one.

Two POSE_COMMIT writes are at least 17 SCK periods (340 ns) apart: the
command, address and data take 16 clocks and the first write ends with a
trailing clock. The gate answers a commit within 6 core and 8 acc clocks
(160 ns). Because it holds commits off for 32 acc clocks after a frame
closes, the answer can take 590 ns once per frame. The copy and the release
of the handshake add 100 ns, so a commit is served in 260 ns, or 690 ns after
a close. The queue then holds at most three commits, and it drains long
before the next close, because frames are at least 2^18 ticks (1.6 ms) apart.
The queue fills only when the gate answers nothing. That happens while the
acc domain is held in reset, and while the core domain is held in reset
across five frame closes, because the gate then keeps evaluating a close that
the accumulator cannot take ahead of every commit. A further commit then
takes the place of the oldest commit not yet offered to the gate, which is
never answered.

Return transform
~~~~~~~~~~~~~~~~

For a return with engine time ``t``, depth ``D`` and tangents ``a`` and
``b`` in a frame whose table is ``(t0, S, n, T, R)``:

#. ``d = t - t0`` (signed 30 bits). The return is dropped as outside the table
   if ``d < 0`` or ``d >= (n - 1) * 2^S``.
#. ``i = d >> S`` and ``alpha``, the time fraction ``f = d mod 2^S`` in units
   of 2^-16: ``alpha = f * 2^(16 - S)`` for ``S <= 16`` (exact) and
   ``alpha = rnd_(S-16)(f)`` for ``S > 16``. It lies in 0 to 65,536 (17 bits).
#. For every entry, ``dR = sat_18(R[i+1] - R[i])`` and
   ``Ri = R[i] + rnd_16(alpha * dR)``, and ``dT = sat_18(T[i+1] - T[i])``
   and ``Ti = T[i] + rnd_16(alpha * dT)``.
#. ``u[k] = sat_18(rnd_13(Ri[k][0] a + Ri[k][1] b + Ri[k][2] * 2^13))``, the
   return's direction turned into the grid frame, 2^16 = 1.0 per unit of
   depth. A proper rotation keeps ``|u[k]|`` at or below 113,512, so the clamp only
   guards against a table that is not one.
#. ``s[k] = Ti[k] * 2^16 + D * u[k]``, exact (49 bits signed).
#. ``cell_x = s[x] >>> 21`` and ``cell_y = s[y] >>> 21``, by floor, and
   ``elevation = rnd_16(s[z])``.

The direction is turned before it is scaled by the depth, so the point
``(D a, D b, D)`` of the head frame is never shortened. The cell floor is
taken of the exact product of the depth and the rounded direction, and cell
``c`` holds every such point from ``32 c`` up to but not including
``32 (c + 1)`` position units. Rounding the direction moves a point by at
most ``D / 2^17`` units (0.05 units at 100 m) with zero mean, and where a
row of the rotation holds only 0 and plus or minus 2^16 it moves nothing.
Only the stored elevation is shortened after the sum.

A return with depth 0 is dropped as no return, ahead of every other test,
so it is never counted as outside the table. A return whose cell is outside
0 to 127 in either axis, or whose elevation is outside 0 to 65,535, is dropped
as outside the grid. The RTL carries 32-bit products ``Ri a`` and ``Ri b``, a
33-bit sum before rounding, a 35-bit product ``D u`` and the 49-bit ``s``:
six products for the direction and three for the depth, nine in all beside
the twelve of the interpolation.

The geometry unit accepts one return every two acc clocks (37.5 M/s). With
the boresight vertical, tangents of plus and minus 45 degrees cover a ground
square twice the altitude wide, so the whole 64 m grid is in view from about 32 m
above its centre and higher.

Grid accumulator
----------------

A bank holds 16,384 cells at address ``cell_y * 128 + cell_x``. Each cell is
40 bits: a 12-bit count and a 28-bit sum of elevations.

=========  ===========  ================
State      count        sum
=========  ===========  ================
empty      0            0
valid      1 to 4095    sum of elevations
saturated  0            2^28 - 1
=========  ===========  ================

A return to a valid cell with count 4095 makes it saturated. A saturated cell
stays saturated until cleared. Returns that hit the same cell on any two
clocks merge exactly, so the pipeline forwards every write still in flight to
a later read of the same bank and cell. The read-modify-write pipeline and its
bypasses are those checked in ``protocol_models.rst``.

After every acc-domain reset both banks are cleared (8,192 clocks with both
ports writing) before the gate decides a frame. This removes returns of an
interrupted frame, which would otherwise be added to the next frame of the
same parity.

Finisher
--------

On close the finisher reads the closed bank through the same two ports on the
acc clock, in raster order (cell 0 first, row by row), and writes every cell
back empty behind it. Each cell becomes a finished cell:

==========  ==================================================================
Field       Value
==========  ==================================================================
valid       count >= 1 (not empty, not saturated)
saturated   the cell was saturated
elevation   ``(sum + (count >> 1)) / count`` (floor), zero if not valid
==========  ==================================================================

The stream crosses to the core clock through a FIFO and feeds the hazard
unit, the template capture and the grid archive in SRAM B. SRAM B's
backpressure paces it. The bank is released in the clock that issues the
clear of its last cell. That clear is written one clock later, before a return
of the next frame can reach the bank.

Hazard map
----------

Every footprint of F by F cells (F = 9, a synthesis parameter, odd) whose
cells all lie in the grid gets one map entry, so the map has
``M = 129 - F`` (120) entries per row and per column, in raster order.
Footprint ``(fx, fy)`` covers cells ``fx .. fx + F - 1`` and
``fy .. fy + F - 1``. Within it, ``x`` and ``y`` run from ``-(F-1)/2`` to
``(F-1)/2`` about the centre cell, and ``z`` is the elevation of a valid cell.

Over the valid cells the unit forms ``N``, ``Sx``, ``Sy``, ``Sxx``, ``Syy``,
``Sxy``, ``Sz``, ``Sxz``, ``Syz`` and ``Szz`` and solves the normal equations
of the plane ``z = a x + b y + c`` by cofactors:

``M = [[Sxx, Sxy, Sx], [Sxy, Syy, Sy], [Sx, Sy, N]]``, ``D = det(M)``,
``(Da, Db, Dc) = adj(M) * (Sxz, Syz, Sz)``,
``SSR_num = D * Szz - (Da * Sxz + Db * Syz + Dc * Sz)``.

These are exact integers, ``D >= 0`` and ``SSR_num >= 0``. The results:

=================  ===========================================================
Output             Definition
=================  ===========================================================
unknown            ``N < HAZARD_MIN_VALID`` or ``D = 0``
gradient           ``gx = sat_18(trunc(64 Da / D))``, ``gy`` likewise from Db
slope              ``min(4095, isqrt(gx^2 + gy^2) >> 3)``, 1/256 of the tangent
roughness          ``min(4095, isqrt(floor(SSR_num / (D * N))))``, 1/64 m RMS
=================  ===========================================================

An unknown footprint reports slope and roughness zero. The fit is invariant to
adding a constant to every ``z``, exactly, so the RTL may subtract any
elevation it likes from a footprint before forming its sums. Worst-case widths
for F = 9 without that are: ``D`` 25 bits, ``Da`` 42 bits, ``D * Szz`` 63 bits.

Map entry, two 18-bit words:

======  =========  =================================================
Word    Bits       Field
======  =========  =================================================
0       11:0       slope
0       12         unknown
0       13         slope above ``SLOPE_LIMIT``
0       14         roughness above ``ROUGH_LIMIT``
0       15         step above its limit (zero until the step height is built)
0       16         hazard, the OR of bits 12 to 15
0       17         zero
1       11:0       roughness
1       17:12      zero
======  =========  =================================================

The map unit takes one footprint every two core clocks.

Position fix
------------

Template
~~~~~~~~

The template is grid rows and columns 32 to 95 (64 by 64). For template cell
``(i, j)`` (column, row), ``m`` is its valid bit and ``t`` its elevation, zero
where ``m`` is clear. ``N = sum m``, ``St = sum t``, ``St2 = sum t^2``.

Score
~~~~~

The DEM window is 256 by 256 samples of tile ``tile`` at ``(window_x,
window_y)``. For horizontal offset ``u`` and vertical offset ``v`` (0 to 192),
``d(i, j) = DEM[window_y + v + j][window_x + u + i]`` and

``Smd = sum m d``, ``Smd2 = sum m d^2``, ``Std = sum t d``,

``score(u, v) = (N St2 - St^2) + (N Smd2 - Smd^2) - 2 (N Std - St Smd)``.

The score is ``N`` times the masked sum of squared differences after removing
the mean difference. It is exact, never negative, and below 2^56.

The search covers every ``u`` and the ``E`` values of ``v`` from
``v_first = 96 - floor((E - 1) / 2)`` to ``v_first + E - 1``, with ``E`` the
``SEARCH_EXTENT`` register (1 to 193). A fix takes about ``E * 16,384`` core
clocks. The minimum is the first smallest score in raster order (``v``
ascending, then ``u``).

Peak fit
~~~~~~~~

With ``S0`` the minimum at ``(u0, v0)`` and ``S-``, ``S+`` its neighbours in
one axis, ``den = S- - 2 S0 + S+`` and
``delta = trunc(128 (S- - S+) / den)``, in 1/256 cell, between -128 and 128.
A minimum with ``u0`` at 0 or 192, or ``v0`` at ``v_first`` or the last row,
is flagged ``border`` and both deltas are zero. Away from the border ``den``
is always positive, because ``S-`` comes before the minimum in raster order
(or in the row before it), so it is strictly larger than ``S0``, and ``S+``
is not smaller.

The fix is the DEM position of grid cell (0, 0), in 1/256 sample:

``fix_x = (window_x + u0 - 32) * 256 + delta_u``,
``fix_y = (window_y + v0 - 32) * 256 + delta_v``.

No fix is made, and the reason is recorded, when the frame has no pose table,
when ``N < FIX_MIN_VALID``, when the window lies outside the tile, when the
correlator is still busy with an earlier frame, or when a reset aborts it.

=======  ==============================
Reason   Meaning
=======  ==============================
0        fix valid
1        no pose table
2        too few valid template cells
3        window outside the tile
4        correlator busy
5        aborted by a reset
=======  ==============================

Fix latency
~~~~~~~~~~~

Nothing is read from SRAM A for a frame before it closes. The correlator
takes the tile and window with the frame start on the core clock, just after
the close, and reads DEM rows from then on. The finisher reaches template row
95 after 96 x 128 cells at three SRAM B words each, and the 64 rows of the
first offset (16,384 words) arrive within that time, so they add nothing to
the total. The correlation then takes ``E * 64 * 256`` core clocks:

=====================================  ===================  ==========
Step                                   Clocks               Time
=====================================  ===================  ==========
stream to template row 95              36,864 SRAM clocks   0.30 ms
first 64 DEM rows, during the stream   16,384 SRAM clocks   (0.13 ms)
correlation, E = 193                   3,162,112 core       28.11 ms
peak fit and record write              under 2,000 core     0.02 ms
total                                                       28.43 ms
=====================================  ===================  ==========

The full-length testbench scene measures 28.50 ms from the close to the
interrupt (release run on commit a961902). The budget is 40 ms from the frame
close, a margin of 29%.

Frame result
------------

When a frame's map, archive and fix record are in SRAM B, ``LAST_FRAME`` is
updated and the ``frame_done`` interrupt is raised. The record counts the
returns accepted, which are those written to the grid, and the returns
dropped for a reason that belongs to the frame: lane barred, no table, bank
held, no return, outside the table and outside the grid. Late and
out-of-range returns belong to no frame and are only counted globally. The
frame flags are:

=====  ==============  ===================================================
Bit    Flag            Meaning
=====  ==============  ===================================================
0      no_table        no pose table at the decision, every return dropped
1      incomplete      see Incomplete frames
2      bank_held       returns dropped because the bank was still held
3      overflow        the merge FIFO overflowed during the frame
4      saturated       at least one saturated cell
5      fix_aborted     the fix or the frame's results were cut by a reset
6      offset_changed  the engine time offset changed during the frame
13:8   synthetic       lanes that emitted a synthetic marker in the frame
=====  ==============  ===================================================

Resets
------

Every domain's reset is asserted asynchronously and released synchronously.
It comes from the board reset, the domain's PLL lock and the domain's
soft-reset bit. No port accepts a transfer while the logic behind it is in
reset, and a refused host transfer sets the sticky refused bit.

==========  ====================================================================
Domain      A reset of this domain alone
==========  ====================================================================
lane        Receivers lose alignment and framing and the merge FIFO is emptied.
            The gate treats it as a clock loss: open frames are incomplete and
            every lane is barred until its first real marker.
acc         Gate, geometry, accumulator and finisher restart. Pose slots are
            emptied and both banks cleared. A finisher pass in progress is
            abandoned. If the core has started its frame, the cells that did
            not arrive reach the hazard unit and the archive as empty cells,
            and the frame is reported with fix reason 5 and the fix_aborted
            flag. A frame without a pose table keeps reason 1 and is not
            flagged. After the clear the gate waits for a
            marker and resumes at the first frame that can still be decided
            in time. Returns and markers that reach the merge while the
            domain is in reset are dropped and not counted. Counters are
            kept.
core        Hazard unit, template capture, correlator, peak fit and result
            writer restart, and the finisher drops the rest of its pass.
            Every frame that the core had started and not yet reported is
            lost. It gets no map, no frame record and no interrupt, and
            LAST_FRAME never shows it. Fix reason 5 and the fix_aborted flag
            are therefore only seen on frames that the core finishes after a
            reset of another domain. Registers are kept, because they are
            reset by the board reset only.
sram_a/b    Controller and arbiter restart. Queued requests are dropped and
            host writes are refused. An SRAM A reset aborts a fix that is
            still reading its DEM rows. A frame whose results an SRAM B reset
            cuts is flagged fix_aborted and keeps the fix reason that the
            correlator gave. A write that is already on the SRAM pins when
            the reset asserts still gets its data.
qspi        The protocol logic is idle and the refused bit is kept. A
            transaction that began before the release, or during which the
            reset asserted, is ignored from then on and counted as refused.
            A CONTROL write that sets bit 13 is counted too if CS# is still
            low when its reset asserts. The register request handshake keeps
            its state, so a request open at the reset is answered once and
            the register file sees no request that was not made.
==========  ====================================================================

Unit boundaries
---------------

The RTL is divided into the units below. Every boundary is a valid and ready
pair unless stated, and every multi-bit field is unsigned unless marked
``s``.

======================  ==========  ===========================================
Module                  Clock       Function
======================  ==========  ===========================================
lane_receiver (6)       lane        decode, framing, markers, extension
lane_merge              lane, acc   arrival-order merge, record FIFO to acc
clock_monitor           acc         lane clock presence and rate, lane hold
frame_gate              acc         engine time, frames, drops, pose slots
return_geometry         acc         pose interpolation and transform
grid_accumulator        acc         banks, read-modify-write, finisher pass
hazard_unit             core        plane fit over every footprint
ssd_correlator          core        template, strip buffer, score, minimum
peak_fit                core        subpixel fit and fix record
result_writer           core        archive, map and record words to SRAM B
sram_controller (2)     sram        arbiter, pipeline, read capture
qspi_target             sck         commands, status byte, bursts
register_file           core        registers, counters, pose staging
======================  ==========  ===========================================

Lane event (lane_receiver to lane_merge, and through the merge FIFO with the
lane number added), 80 bits:

=======  ==========================================================
Bits     Field
=======  ==========================================================
79:78    kind: 0 record, 1 marker, 2 synthetic marker
77:75    lane
74:45    record: head time (30)
44:28    record: depth (17)
27:14    record: tangent_x (14 s)
13:0     record: tangent_y (14 s)
74:59    marker: epoch (16)
58       marker: predicted (the epoch came from the prediction)
=======  ==========================================================

Unused bits are zero. A lane emits at most one event per slot, so the six
lanes together offer at most 6 events per 40 lane clocks.

Accepted return (frame_gate to return_geometry): engine time (30), depth (17),
tangent_x (14 s), tangent_y (14 s), lane (3), bank (1), pose slot (2). The
lane goes with the return because the per-lane counters of accepted returns
count returns written to the grid, after the geometry's drops.

Grid write (return_geometry to grid_accumulator): bank (1), cell (14),
elevation (16). No ready; the accumulator takes one per clock.

Finished cell (grid_accumulator to the core clock, through an asynchronous
FIFO of 18-bit words): 17 valid, 16 saturated, 15:0 elevation, in raster
order, preceded by nothing. Frame data (number, flags, table present, tile,
window, counters) cross beside it as a quasi-static record written before the
first cell and held until the core acknowledges the frame.

Map word (hazard_unit to result_writer): 18 bits, word 0 then word 1 of each
footprint, in raster order.

Fix record (peak_fit to result_writer and register_file): the fields of the
frame record words 8 to 24 in ``interface.rst``.

SRAM client (to sram_controller, per client): request valid and ready,
write flag, 21-bit word address, 18-bit write data, and a burst length of 1 to
16 words. Read data come back in request order with a valid strobe.
