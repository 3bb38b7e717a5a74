Floorplan
=========

The floorplan holds the units behind the image's long nets in regions of the
LFE5U-85F and leaves the rest of the design to the placer. The lane receivers
and the merge sit beside the lane pins, the grid banks and their finisher on
the two lower block RAM rows, the consumers of the finished-cell stream in
one block above the grid, the correlator's product array on two multiplier
rows, and each SRAM controller beside its bus. ``flow/floorplan.py`` holds the
region table. It checks every region against the synthesized netlist and the
device grid and writes the nextpnr pre-place script that applies it. The
floorplan is off by default, because with it the static placer has not yet
finished on both seeds (see Measured effect).

Device grid
-----------

Coordinates are nextpnr tile coordinates, with x to the right, y downwards
and both bounds of a range included. The figures are read from the Trellis
tile grid of the LFE5U-85F by the generator, which fails if they differ from
the device totals below. They agree bel for bel with the bel list of
nextpnr-ecp5 0.11.

==============  ===============================================  ============  =====
Resource        Rows                                             Columns       Count
==============  ===============================================  ============  =====
PLC tile        2 to 93, except the seven rows below             2 to 124      10,455
MULT18X18D      10, 34, 58                                       4 to 119      156
ALU54B          10, 34, 58                                       7 to 121      78
DP16KD          22, 46, 70, 82                                   4 to 120      208
==============  ===============================================  ============  =====

A PLC tile holds 8 LUT4 and 8 flip-flops. Each multiplier and block RAM row
holds 52 sites in groups of four, spread over the whole width. No multiplier
lies below row 58.

The pins of ``constraints/paita.lpf`` sit as follows (see ``pins.rst``).

======================  ======  ====================
Signals                 Side    Position
======================  ======  ====================
lane pairs, lane clock  left    rows 47 to 56
quad-SPI, IRQ           left    rows 38 to 44
ref clock, reset        left    rows 11 and 14
SRAM A                  top     columns 9 to 114
SRAM B                  right   rows 17 to 89
======================  ======  ====================

Regions
-------

A cell belongs to the region of the longest hierarchy prefix that matches its
name. Cells that match no prefix are placed freely. Regions never overlap,
although free cells may be placed inside any of them. The figures are sites
used of sites available, for the netlist of commit 15922f5.

=======  ==============  ========  ==========================================  ===============  ===============  ========  ========
Region   Columns         Rows      Hierarchy                                   LUT4             FF               DP16KD    MULT
=======  ==============  ========  ==========================================  ===============  ===============  ========  ========
sram_a   2 to 124        2 to 3    sram_a, host.sram_side[0]                   994 / 1,968      724 / 1,968      0 / 0     0 / 0
array    2 to 124        4 to 34   correlator.array                            6,205 / 27,552   14,085 / 27,552  0 / 52    64 / 104
lanes    2 to 45         36 to 69  lanes, merge, monitor                       5,307 / 11,264   5,066 / 11,264   0 / 19    0 / 20
stream   46 to 124       46 to 69  grid.finished_cells, correlator.capture,    2,904 / 13,904   5,208 / 13,904   9 / 33    2 / 32
                                   hazard.window, writer
grid     2 to 109        70 to 82  grid, gate                                  5,390 / 9,504    3,385 / 9,504    80 / 94   0 / 0
sram_b   110 to 124      70 to 93  sram_b, host.sram_side[1]                   792 / 2,640      652 / 2,640      0 / 10    0 / 0
=======  ==============  ========  ==========================================  ===============  ===============  ========  ========

The LUT4 column counts LUT positions: one per LUT4, two per CCU2C and six per
TRELLIS_DPR16X4 (four for storage and the write port's slice), which is also
the TRELLIS_COMB count of each region in the packed design. The packer adds
carry cells of its own (``$nextpnr_CCU2C_*``), 1,964 LUT positions in 491
chains, which the pre-place script places in the region of their chain. With
them the grid region uses 5,814 of its 9,504 LUT positions (61%). The free
cells are 15,336 LUT positions, 22,058 flip-flops, 31 block RAMs and
43 multipliers: the rest of the correlator and of the hazard unit, the
return geometry, the register file, the quad-SPI target and the top-level
glue.

Placement of the units
~~~~~~~~~~~~~~~~~~~~~~

The lane reset nets reach the LSR pins of every receiver flip-flop, and the
merge takes all six record streams. The lanes region
takes the left edge from row 36 to row 69 around the lane pins, so each
reset net and the merge stay within one block of 44 by 34 tiles.

The grid's 80 block RAMs fill rows 70 and 82 from column 2 to 109, which hold
94 sites. The finisher's port B address reaches all 40 blocks of a bank, so
the banks and the finisher are kept inside those two rows and the twelve
rows between them. The frame gate feeds the accumulator and goes with it.

The finished-cell stream leaves the grid through the asynchronous FIFO
``grid.finished_cells`` and is taken by the template capture, the hazard
window and the result writer under one valid and ready handshake. These four
share the stream region directly above the grid, which holds block RAM row 46
for the hazard line buffers and the capture and multiplier row 58 for their
two multipliers. The writer's requests to SRAM B leave from the same block,
next to the sram_b region.

The product array holds 64 multipliers, more than one row, so it takes the
two upper multiplier rows (10 and 34) across the whole width, rows 4 to 34.
Its sample and template registers then stay within those rows. The rest of
the correlator and the hazard fit are left to the placer.

Each SRAM controller is placed beside its pins: SRAM A along the top edge and
SRAM B in the lower right corner, next to its address pins.

Fill limits
~~~~~~~~~~~

A region may use at most 60% of its LUT positions and flip-flops and 90% of
its block RAMs and multipliers. The whole design uses 61% of the device's
flip-flops. The static placer spreads cells by density over the whole die
and leaves global placement only when the overlap of every cell type is
below 10%. The first floorplan, with every unit in a region and regions
filled up to 80%, never got there (see below), so the regions now hold only
the units behind the long nets and are sized well below the die's own
fill.

Generator and checks
--------------------

``flow/floorplan.py`` reads the tile grid from the installed Trellis database
and the netlist from ``build/synth/paita_top.json``. It prints the table
above and exits with an error, writing nothing, when a region is empty,
overlaps another, matches no cell or exceeds a fill limit. Otherwise it
writes the pre-place script. With the array region cut to rows 4 to 20,
which leaves one multiplier row, it stops with exit status 1::

    floorplan: region array needs 14085 ff sites, has 15744, limit 60%
    floorplan: region array needs 64 dsp sites, has 52, limit 90%

The pre-place script counts the bels of each region on the device as nextpnr
sees it, constrains each cell and stops nextpnr with an error when any region
has fewer bels of a type than cells, or when one carry chain holds cells of
two regions. This check cannot be left to nextpnr, because a region without a
site for one of its cells makes every placer of nextpnr-ecp5 0.11 run on with
no error (static in its strict legaliser, heap in its analytical placer, sa
in its initial placement). The script writes its
counts to ``floorplan_place.sites`` beside itself. After routing,
``flow/floorplan.py --placed`` reads the routed design and fails if any
constrained cell lies outside its region.

The place and route script uses the floorplan when ``FLOORPLAN=1`` is set::

    FLOORPLAN=1 flow/pnr.sh 1

Its outputs then go to ``build/pnr/seed<n>-floorplan``, and ``flow/floorplan.py``
is one of the stage's hashed inputs.

Region constraints in nextpnr-ecp5 0.11
---------------------------------------

The installed nextpnr carries no documentation beyond its ``--help``, which
lists the ``--pre-place`` option. The behaviour below was found with two small
designs (four chained 16-bit blocks, and two units of one multiplier and one
block RAM) on the LFE5U-85F.

=================================================  ======================================================
Form                                               Result
=================================================  ======================================================
``ctx.createRectangularRegion`` and                honoured by the static, heap and sa placers, for
``ctx.constrainCellToRegion`` in ``--pre-place``   logic, DP16KD and MULT18X18D cells
``ctx.addBelToRegion``                             not tried, every region is one rectangle
region without a site for a cell                   no error, stopped after 30 (static), 5 (heap)
                                                   and 10 minutes (sa) on a design that places in
                                                   seconds
LPF ``UGROUP`` and ``REGION``                      read without an error or a warning, and ignored
LPF ``LOCATE UGROUP ... REGION``                   parse error (``expected 'COMP' after 'LOCATE'``)
LPF ``LOCATE COMP`` on a logic cell                no effect and no warning
=================================================  ======================================================

On the whole design the static placer left 4 of 10,499 constrained cells
just outside their region (see below), so a region is not a hard bound. With
the static placer a region changes the course of global placement as well
as legalisation. The density of a region that is fuller than the rest
of the die never fell far enough for the placer to leave global placement,
which is the reason for the fill limit.

Measured effect
---------------

The floorplan is not in use. ``flow/pnr.sh`` applies it only with
``FLOORPLAN=1``, because no run with it has yet been placed and routed on
both seeds. The runs are recorded in ``runs/pnr/floorplan.md``, all on the
netlist of commit 15922f5 with the options of ``flow/pnr.sh``.

=====================================  ==============================================================
Regions                                Outcome
=====================================  ==============================================================
every unit, up to 80% full             global placement did not converge in 2,384 iterations
the six regions above                  legalisation of the logic cells did not end, seeds 1 and 2
the same, carry cells in their chain   legalisation did not end, seeds 1 and 2
lanes, stream and grid                 legalisation did not end in 9 minutes, seed 1
array, lanes, stream and grid          stopped after 4 minutes of legalisation, seed 1
lanes alone                            placed on seeds 1 and 2; seed 2 routed, seed 1 routing stopped
=====================================  ==============================================================

The lanes region alone, on seed 2, met the lane clock at 179.05 MHz against
155.93 MHz without it, and the acc and SRAM clocks also passed, while the
core clock fell from 97.94 to 89.79 MHz. Seed 1 routed slowly and was stopped
before it finished, so the result stands on one seed. Four of its 10,499
constrained cells were placed just outside the region, which the check of
the routed design reports as a failure.

A region without enough sites is ruled out by the pre-place script's
counts, so the cause of the stall is not known. The lanes region alone
legalises, so the stall comes from the stream or grid region or from two
regions together. The region table and its checks are kept, and a change to
them must be measured on two seeds before the option is turned on.
