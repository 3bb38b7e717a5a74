Hazard unit
===========

The hazard unit fits a least-squares plane to the valid cells of every F by F
footprint of a finished grid and reports slope, roughness and the hazard
flags of each footprint as two map words. It runs on the core clock and sits
beside the template capture on the finished-cell stream, ahead of the result
writer. Block RAM holds the last F - 1 grid rows and, for each grid column,
the sum of their squared elevations. The ten window sums are formed from
column sums and then row sums, and a fixed pipeline solves the normal
equations by cofactors with exact integer arithmetic. The unit takes one footprint every two core clocks, which is
56.25 M footprints/s against the 41.7 M cells/s that SRAM B allows the stream.

The sources are in ``rtl/hazard``. ``hazard_unit`` holds the frame control and
the result queue, ``hazard_window`` the line buffers and the sums, and
``hazard_fit`` the arithmetic. ``hazard_pkg`` derives every width from the
footprint parameter ``FOOTPRINT`` (odd, 3 to 15, default 9).

Ports
-----

=============  =====  =====  ===================================================
Port           Dir    Width  Function
=============  =====  =====  ===================================================
core_clk       in     1      core clock, 112.5 MHz
core_reset     in     1      asserted asynchronously, released synchronously
frame_start    in     1      one-clock strobe that opens a frame
min_valid      in     7      HAZARD_MIN_VALID, taken with frame_start
slope_limit    in     12     SLOPE_LIMIT, taken with frame_start
rough_limit    in     12     ROUGH_LIMIT, taken with frame_start
cell_valid     in     1      finished cell offered
cell_ready     out    1      finished cell taken when both are high
cell_data      in     18     17 valid, 16 saturated, 15:0 elevation
map_valid      out    1      map word offered
map_ready      in     1      map word taken when both are high
map_data       out    18     word 0, then word 1, of each footprint
frame_done     out    1      one-clock strobe after the last map word
=============  =====  =====  ===================================================

Operation
---------

A frame begins with ``frame_start``, which carries the three registers for
the whole frame. The unit then takes exactly 16,384 cells in raster order and
returns ``2 (129 - F)^2`` map words (28,800 for F = 9), footprint ``fy * M +
fx`` after footprint ``fy * M + fx - 1``. ``frame_done`` is high for one clock,
the clock after the last word is taken. The last footprint is complete with
the last cell. Without stalls its two words leave 81 and 82 clocks after that
cell, and ``frame_done`` is high in the clock after.

``cell_ready`` is a register and does not depend on ``cell_valid``. It is low
on the clock after every transfer, so the unit takes at most one cell every
two clocks. It is also low while no frame is open and while the result queue
is within two entries of full. The queue holds 512 footprints, so
``map_ready`` may be held low for as long as the writer needs, and the cell
stream then stops behind it. The template capture copies every cell that
moves, so it sees the same pacing.

A ``frame_start`` that arrives while a frame is in progress is held. The held
frame opens once ``frame_done`` has been given, and until then ``cell_ready``
stays low, so the new frame's cells wait in front of the unit. One strobe is
held. A second strobe before the first has opened replaces its registers.

Special cases
~~~~~~~~~~~~~

An empty cell contributes nothing, whatever its elevation and saturated bits
hold. A footprint is unknown when ``N < HAZARD_MIN_VALID`` or ``D = 0``. Its
word 0 has bits 12 and 16 set and its word 1 is zero. With
``HAZARD_MIN_VALID`` at 0 a footprint without valid cells is still unknown,
because its determinant is zero.

``core_reset`` drops the frame in progress, its queued results and a held
strobe. No ``frame_done`` is given for that frame. While the reset is
asserted ``cell_ready``, ``map_valid`` and ``frame_done`` are low. The frame
control is reset from a registered copy of ``core_reset``, so a strobe in the
first clock after the release is ignored. The first strobe that the unit takes
is in the second clock, and the frame's first cell can be taken two clocks
after it. The frame start of the top level stays high until it has been
taken, so a frame offered at the release is taken in the second clock. The
line buffers are not cleared, because no footprint reads a row of an earlier
frame.

Arithmetic
----------

Every elevation enters the sums as ``z' = z - 32768`` (bit 15 inverted), so
``|z'| <= 2^15``. The slope numerators, D and ``SSR_num`` do not change when a
constant is subtracted from every z, and the gradients and roughness are
therefore exactly those of the specification. Only ``Dc`` changes, and it is
used inside ``SSR_num`` alone. The figures below are for F = 9, where
``h = 4``.

Window sums
~~~~~~~~~~~

=============  ====================================  ===============  =========
Sum            Largest magnitude                     Value            Width
=============  ====================================  ===============  =========
N              F^2                                   81               7 u
Sx, Sy         F h (h + 1) / 2                       90               8 s
Sxx, Syy       F h (h + 1)(2h + 1) / 3               540              10 u
Sxy            (h (h + 1))^2 / 2                     200              9 s
Sz             F^2 2^15                              2,654,208        23 s
Sxz, Syz       F h (h + 1) 2^15                      5,898,240        24 s
Szz            F^2 2^30                              86,973,087,744   37 u
=============  ====================================  ===============  =========

A column sum covers the F cells of one grid column. It has widths of 4 (n),
5 (y), 6 (yy), 20 (z), 21 (yz) and 34 (zz) bits. The line buffer keeps, for
each grid column, the running sum of ``z'^2`` over its F - 1 stored cells
(at most ``8 * 2^30``, 34 bits). The new cell's square is added and the
leaving cell's square subtracted, so two squares are formed per cell and not
F.

Cofactors and determinant
~~~~~~~~~~~~~~~~~~~~~~~~~

Adding a valid cell adds a positive semidefinite term to the normal matrix M,
so D and the diagonal cofactors never fall as cells are added. Their largest
values are those of a full footprint. ``adj(M)`` is positive semidefinite, so
``|a12| <= sqrt(a11 a22)``.

=====================================  ===================  ===========  =====
Term                                   Bound                Value        Width
=====================================  ===================  ===========  =====
a11 = N Syy - Sy^2, a22                N Sxx, full          43,740       17 s
a12 = Sx Sy - N Sxy                    sqrt(a11 a22)        43,740       17 s
a33 = Sxx Syy - Sxy^2                  Sxx Syy, full        291,600      20 s
a13 = Sxy Sy - Syy Sx, a23             (Sxy + Sxx) Sx       66,600       18 s
D = Sxx a11 + Sxy a12 + Sx a13         N Sxx Syy, full      23,619,600   25 u
N D = a11 a22 - a12^2                  N^2 Sxx Syy          1.91e9       31 u
=====================================  ===================  ===========  =====

The roughness divisor ``N D`` is formed from the cofactors, not from D, so it
is ready at the same stage as D.

Numerators
~~~~~~~~~~

``Da`` is ``sum w_i z_i`` with ``w_i = a11 x_i + a12 y_i + a13``. The weights
sum to zero and their squares sum to ``D a11``, so

``|Da| <= 32767.5 sum |w_i| <= 2^15 sqrt(N D a11) < 2^15 sqrt(8.37e13) < 2^38.2``

and Da and Db fit 40 bits signed. For Dc the weights sum to D and their
squares to ``D a33``, so with the centred elevations
``|Dc| <= 2^15 sqrt(N D a33) < 2^39.5``, 41 bits signed.

The three numerators are ``adj(M) (Sxz, Syz, Sz)``. The matrix is symmetric,
so six products are enough:

``Da = u1 Sxz + a12 t12 + a13 t13``,
``Db = u2 Syz + a12 t12 + a23 t23``,
``Dc = u3 Sz + a13 t13 + a23 t23``,

with ``u1 = a11 - a12 - a13`` and ``u2 = a22 - a12 - a23`` (19 bits signed),
``u3 = a33 - a13 - a23`` (20 bits signed), ``t12 = Sxz + Syz`` and
``t13 = Sxz + Sz``, ``t23 = Syz + Sz`` (24 bits signed, since the sums of
``|x + y|`` and ``|x + 1|`` over a footprint are 240 and 189). A single product
can exceed the range of the numerator, so the sums are taken modulo ``2^40``
for Da and Db and ``2^41`` for Dc. The true values lie inside those ranges.

Residual
~~~~~~~~

``SSR_num = D * SSR``, and SSR is at most the spread of the elevations about
their mean, ``65535^2 floor(N/2) ceil(N/2) / N = 8.70e10``. With the largest D
this gives ``SSR_num <= 2.054e18 < 2^61``. The four products ``D Szz``,
``Da Sxz``, ``Db Syz`` and ``Dc Sz`` would need up to 65 bits, so they and
their difference are formed modulo ``2^61`` and partial products at weight
``2^61`` and above are never formed. A full footprint of alternating 0 and
65,535 reaches 2.054e18, within 0.01% of the bound.

Gradients, slope and roughness
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``trunc(64 Da / D)`` is the sign of Da times ``q = floor(64 |Da| / D)``. The
quotient saturates the 18-bit gradient once ``q >= 2^18``, that is once
``|Da| >= 2^12 D``, and otherwise a nonrestoring divider produces 18 quotient bits
from the remainder ``|Da| >> 12``, which is then below D. The gradient is
``min(q, 131071)``, or ``-min(q, 131072)`` for a negative Da.

``isqrt(s) >> 3`` equals ``isqrt(floor(s / 64))``, so the slope is 4095 when
``s = gx^2 + gy^2`` reaches ``2^30`` and otherwise the 12-bit root of the
24-bit ``s >> 6``. ``isqrt(q)`` passes 4095 exactly when ``q >= 2^24``, so the
roughness is 4095 when ``SSR_num >= 2^24 N D`` and otherwise the root of a
24-bit quotient from a second nonrestoring divider. One root unit serves both,
the slope one clock ahead of the roughness.

Pipeline
--------

Each shared multiplier takes a footprint's first operands in one clock and its
second operands in the next, so the products of one footprint come out
together and two footprints never meet in a multiplier. Wide products are
split into 17-bit unsigned chunks and a signed top chunk, one MULT18X18D per
chunk pair, and the partial products are summed in a registered adder tree.
A top chunk of two or three bits is added in the fabric. Every MULT18X18D has
two operand registers of its own in series and two product registers, so
that the placer can put one of each beside it. A multiplier stage therefore
takes five clocks and its adder tree one more per level.

=================================  =====  ========================================
Stage                              Clock  Contents
=================================  =====  ========================================
cell taken                         0      line buffers read
line buffer output                 2      block RAM output registered, cells written back
centred elevations                 3      F cells of the column, masks
column sums                        9      n, y, yy, z, yz, zz of one grid column
row window                         10     last F column sums of the row
window sums                        14     the ten sums
cofactors                          20     a11 to a33
numerators                         29     D, N D, Da, Db, Dc
residual                           39     SSR_num modulo 2^61
gradients                          50     gx, then gy one clock later
roots                              77     slope and roughness
map entry                          78     word 0 and roughness to the queue
=================================  =====  ========================================

Clocks are counted from the transfer of the cell that completes a footprint,
for F = 9. ``map_valid`` rises three clocks after the map entry, once the
entry has passed through the queue.

Resources
---------

======================================  =========================  ==========
Multiplier group                        Products per footprint     MULT18X18D
======================================  =========================  ==========
squared elevations, new and leaving     2 per cell                 1
cofactors                               12                         6
D and N D                               5                          3
numerator products                      6, up to 20 x 24 bits      6
residual products                       4, up to 41 x 26 bits      12
gradient squares                        2                          1
total                                                              29
======================================  =========================  ==========

The line buffer of cells (128 x 136 bits) takes four DP16KD in 512 x 36 mode,
the running squares (128 x 34 bits) one, and the result queue (512 x 29 bits)
one. Synthesis gives 7,270 LUT4 equivalents and 16,414 registers, against an
estimate of 9,000 LUTs, 24 block RAMs and 24 multipliers. The register count
is high because every stage of the dividers carries its divisor and every
multiplier has its own operand and product registers. The figures from
out-of-context place and route are in ``runs/ooc/hazard_unit.md``.

Verification
------------

The testbench in ``tb/unit/hazard`` drives the unit with frames computed by
``hazard_map`` of the bit-exact model and compares every map word. ``make -C
tb/unit/hazard test`` runs 25 frames at F = 9 and six frames each at F = 5
and F = 13, whose widths use the other chunk shapes of the multipliers, and
then checks that one changed map word makes the testbench fail. ``make
fourstate`` runs one frame in Icarus, where an unknown value on a control
output or a map word is an error. ``SEED`` selects the frames and the stalls.

The frames cover masked random grids, smooth slopes, planted rocks with
shadows, all-valid and all-empty grids, elevations of 0 and 65,535 mixed at
several densities, step edges and checkerboards that reach the largest
numerators and residual, degenerate masks with a zero determinant, steep
planes that saturate the gradients, roughness about its ceiling, footprints
at and around ``HAZARD_MIN_VALID`` (including 0, 81 and 82), saturated cells
and stray elevations under empty cells. Cells arrive with random gaps and map
words leave with random stalls. Strobes come both after the previous
``frame_done`` and during the previous frame, where a first strobe with other
registers must be replaced by the second. A reset is applied once in the
middle of the cell stream and once while the map drains, each followed by a
strobe at the first clock edge at which the unit can take it. The testbench
checks that no transfer happens during a reset, that cells are never taken on
consecutive clocks, that ``frame_done`` follows the last word of each frame
exactly, and that a frame without gaps or stalls takes no more than
``2 * 16,384 + 256`` clocks.
