Floorplan
=========

The floorplan places the multipliers of the two largest multiplier users on
rows of their own and leaves every other cell to the placer. The 64 taps of
the correlator's product array take multiplier rows 10 and 34, and the 28
multipliers of the hazard fit take row 58. Only the MULT18X18D and ALU54B
cells of a unit are constrained. Its registers and logic are placed freely
around them. ``flow/floorplan.py`` holds the region table. It checks every
region against the synthesized netlist and the device grid and writes the
nextpnr pre-place script that applies it. The floorplan is off by default.
On the netlist of commit 3ac4394 it routed every seed, but every seed missed
the core clock by more than the unconstrained placement (see Measured
effect).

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

A PLC tile holds 8 LUT4 and 8 flip-flops. Each multiplier row holds 13
blocks of four MULT18X18D and two ALU54B sites. The blocks start at columns
4, 13, 22, 31, 40, 49, 58, 69, 78, 87, 96, 105 and 114, and a block's
multipliers sit at its first, second, fifth and sixth column. The gap
between columns 63 and 69 is the centre clock spine. No multiplier lies
below row 58.

Regions
-------

A cell belongs to the region of the longest hierarchy prefix that matches its
name, and only if the region holds the cell's resource. Every other cell is
placed freely, and may also be placed inside a region. The figures are sites
used of sites available for the netlist of commit 3ac4394.

======  ================================  ================  ==================  ========
Region  Rectangles                        Hierarchy         Resources           MULT
======  ================================  ================  ==================  ========
array   columns 2 to 124 of rows 10, 34   correlator.array  MULT18X18D, ALU54B  64 / 104
fit     columns 2 to 124 of row 58        hazard.fit        MULT18X18D, ALU54B  28 / 52
======  ================================  ================  ==================  ========

Neither unit uses an ALU54B. The 15 other multipliers (11 of the return
geometry, the correlator's squarer, capture and score unit, and one of the
hazard window) are free, and so are all 117 block RAMs.

Placement of the units
~~~~~~~~~~~~~~~~~~~~~~

The product array is a transposed chain from tap 63 to tap 0, fed from eight
sample group registers of eight taps each. Each tap holds about 260
flip-flops (its template word, sample copies, held product, gated sums and
three partial sums), so the array holds 17,118 flip-flops in all. The hazard
fit holds 10,956. Without regions the placer puts about 30 of the array's
and 17 to 19 of the fit's multipliers on row 34. Where the two units
alternate along that row, their operand and product buses cross in the same
channels and router2 diverges (seed 1 of run 8). Where the array holds the
left part of the row and the fit the right part, the design routes (seeds 3
and 4). The regions put the two units on separate rows, with the array on
the two upper rows because it needs more than one.

Fill limits
~~~~~~~~~~~

A region may use at most 60% of its LUT positions and flip-flops and 90% of
its block RAMs and multipliers. Only the resources that a region holds are
checked. The array region uses 62% of its multiplier sites and the fit
region 54%.

The six whole-unit regions that the table held before (SRAM A, product array,
lanes, stream, grid and SRAM B) no longer fit this netlist. The product array
needs 17,118 flip-flops against a limit of 16,531 (60% of 27,552) in rows 4
to 34, and the grid and frame gate need 5,943 LUT positions against a limit
of 5,702 (60% of 9,504) in rows 70 to 82. They were dropped rather than
redrawn, because with the static placer their legalisation never ended
(``runs/pnr/floorplan.md``).

Generator and checks
--------------------

``flow/floorplan.py`` reads the tile grid from the installed Trellis database
and the netlist from ``build/synth/paita_top.json``. It prints the table of
sites used and available and exits with an error, writing nothing, when a
region is empty, overlaps another, matches no cell or exceeds a fill limit.
Otherwise it writes the pre-place script. ``--regions FILE`` takes a JSON
list of regions in place of the built-in table, each as name, rectangles,
prefixes and resources. With the first segment of the tap-segment table
(see Measured effect) cut to one multiplier block it stops with exit status
1::

    floorplan: region taps_0 needs 8 dsp sites, has 4, limit 90%

The pre-place script counts the bels of each region on the device as nextpnr
sees it, constrains each cell and stops nextpnr with an error when any region
has fewer bels of a type than cells, or when one carry chain holds cells of
two regions. This check cannot be left to nextpnr, because a region without a
site for one of its cells makes every placer of nextpnr-ecp5 0.11 run on with
no error (static in its strict legaliser, heap in its analytical placer, sa
in its initial placement). The script writes its counts to
``floorplan_place.sites`` beside itself. The generator also writes the table
it applied to ``floorplan_place.json``. After routing,
``flow/floorplan.py --regions floorplan_place.json --placed routed.json``
fails if any constrained cell lies outside its region. Checked against the
side-by-side table, the routed whole-row placement of seed 3 gave 6 of 64
array and 6 of 28 fit multipliers outside and exit status 1.

The place and route script uses the floorplan when ``FLOORPLAN=1`` is set::

    FLOORPLAN=1 flow/pnr.sh 1

Its outputs then go to ``build/pnr/seed<n>-floorplan``, and the generated
pre-place script is one of the inputs that the kept nextpnr result is hashed
by. ``HEATMAP=1`` adds the heat maps below, and ``flow/heatmap.py``, which
nextpnr runs before routing, joins those inputs.

Congestion heat maps
--------------------

With ``HEATMAP=1``, which needs ``ROUTER=router2`` because the maps are
router2's own, the place and route script passes ``--router2-heatmap`` to
nextpnr, which writes four CSV files to ``heat/`` at every router iteration.
Two are read: the overuse per tile (one line per tile column, one field per
tile row, each the bound count summed over the tile's overused wires) and the
overuse per net (the excess use summed over the net's overused wires). The
same run loads ``flow/heatmap.py`` as its pre-route script, which writes the
placed box of every net and the site of every multiplier and block RAM to
``placed_nets.tsv``. After nextpnr ends, ``flow/heatmap.py RUN`` prints the
overuse of every iteration from the log, the smallest window of tile columns
and rows that holds 80% of the last map's overuse, the overuse by net group
(two hierarchy levels) in all and for nets whose placed box meets the window,
the nets with the largest overuse and the multipliers of each row. It exits
with status 1 when the log, a map or the net file is missing or has a line it
cannot read. A run that is stopped leaves its last map half written, so
``--iteration N`` picks an earlier one.

Region constraints in nextpnr-ecp5 0.11
---------------------------------------

The installed nextpnr carries no documentation beyond its ``--help``, which
lists the ``--pre-place`` option. The behaviour below was found with small
designs on the LFE5U-85F.

=================================================  ======================================================
Form                                               Result
=================================================  ======================================================
``ctx.createRectangularRegion`` and                honoured by the static, heap and sa placers, for
``ctx.constrainCellToRegion`` in ``--pre-place``   logic, DP16KD and MULT18X18D cells
``ctx.addBelToRegion``                             honoured by the heap placer: three multipliers
                                                   constrained to a region of row 10 without multiplier
                                                   sites plus the multipliers of row 58 were placed on
                                                   row 58
region without a site for a cell                   no error, stopped after 30 (static), 5 (heap)
                                                   and 10 minutes (sa) on a design that places in
                                                   seconds
LPF ``UGROUP`` and ``REGION``                      read without an error or a warning, and ignored
LPF ``LOCATE UGROUP ... REGION``                   parse error (``expected 'COMP' after 'LOCATE'``)
LPF ``LOCATE COMP`` on a logic cell                no effect and no warning
=================================================  ======================================================

With the static placer 4 of 10,499 constrained logic cells were left just
outside their region, so a region is not a hard bound for logic. Every
constrained multiplier of the heap runs below was inside its region.

Measured effect
---------------

The floorplan is not in use. ``flow/pnr.sh`` applies it only with
``FLOORPLAN=1``. Three tables were placed and routed on the netlist of
commit 3ac4394 with the options of ``flow/pnr.sh`` and compared with run 8,
the same netlist without regions (``runs/pnr/README.md``). The runs are
recorded in ``runs/pnr/floorplan.md``.

==============================  ============  =================  =================  =================
Regions                         Seeds routed  Router iterations  core_clk MHz       sram_clk MHz
==============================  ============  =================  =================  =================
none (run 8)                    3, 4          48, 41             102.18, 113.02     140.53, 162.79
tap segments on rows 10 and 34  none          stopped            no route           no route
whole rows 10, 34 and 58        1 to 4        113, 88, 55, 85    73.57 to 99.83     109.49 to 141.10
side by side, rows 10 to 58     4 of 1, 2, 4  49                 109.64             150.67
==============================  ============  =================  =================  =================

Seed 4 of run 8 is the only run that meets every clock. The side-by-side
table was run on seeds 1, 2 and 4 only, and its seeds 1 and 2 diverged like
those of run 8.

The tap segments pinned each group of eight multipliers to its own three
blocks, but the placer kept the taps' registers in one block in the middle of
the die, so every operand crossed it and the array congested itself. The
whole-row table separates the two units as intended and routes the two seeds
on which run 8 diverged, but the last overuse of every seed sits in the
correlator's own units around the array rows (on seed 1 its score unit,
pushed against the top edge). The router clears it with detours of up to
8 ns, and every seed misses the core clock by more than run 8's seeds 3 and
4. The side-by-side table packs the array into 72 sites, and on two of three
seeds its own nets then congest until router2 diverges.

The runs point to the interleaving of the two units on row 34 as the cause
of the divergence, because every seed routes once they are on separate
rows. A region table
alone does not fix it without cost, because it moves the congestion into
the array or onto its neighbours. Holding each tap's operand registers
beside its multiplier, or a placement seed that keeps the units apart, are
the remaining choices. The runs above were routed by router2. From run 12 on
the flow routes with router1, which routed three of the four seeds without
regions (``runs/pnr/README.md``), and the floorplan has not been tried with
it.

Before this netlist, six whole-unit regions were tried with the static
placer on the netlist of commit 15922f5. Their legalisation never ended
except for the lanes region alone, which routed on one of two seeds. Those
runs are also in ``runs/pnr/floorplan.md``.
