Clocks and resets
=================

The engine runs on eight clocks. A 25 MHz oscillator feeds two PLLs, which
make the core, accumulator and SRAM clocks and one read capture clock per
SRAM. The lidar head forwards the lane clock and the host drives the quad-SPI
clock. ``rtl/top/clock_reset.sv`` holds both PLLs and every reset synchronizer,
and ``rtl/top/io_shell.sv`` the lane clock buffer.

=====================  ==============================  =========  ==========  =========
Clock                  Source                          Frequency  Period      Network
=====================  ==============================  =========  ==========  =========
ref_clk                oscillator, ball A4             25 MHz     40 ns       primary
lane_clk               lane_clk_p/n, PCLKT6_0          160 MHz    6.25 ns     primary
core_clk               PLL 1 CLKOP                     112.5 MHz  8.889 ns    primary
acc_clk                PLL 1 CLKOS                     75 MHz     13.333 ns   primary
sram_clk               PLL 2 CLKOP                     125 MHz    8 ns        primary
sram_a_capture_clk     PLL 2 CLKOS, 6.5 ns late        125 MHz    8 ns        primary
sram_b_capture_clk     PLL 2 CLKOS2, 6.5 ns late       125 MHz    8 ns        primary
qspi_sck               host, PCLKT7_1                  50 MHz     20 ns       primary
=====================  ==============================  =========  ==========  =========

The lane clock does not pass through a PLL, so its loss stops the lane domain
instead of leaving a PLL running free. SCK runs only inside a transaction.

PLL settings
------------

Both PLLs use CLKOP as feedback. The phase detector runs at
``f_PFD = f_CLKI / CLKI_DIV``, which must lie between 3.125 and 400 MHz. The
VCO runs at ``f_VCO = f_PFD * CLKFB_DIV * CLKOP_DIV``, between 400 and
800 MHz, and each output at ``f_VCO / DIV``. An output lags CLKOP by
``CPHASE - CLKOP_CPHASE + FPHASE / 8`` VCO periods, and the plan sets
``CLKOP_CPHASE`` to ``CLKOP_DIV - 1``.

=======  ========  =====  =========  =========  =======  =================  ===  ======  ======
PLL      CLKI_DIV  PFD    CLKFB_DIV  CLKOP_DIV  VCO      Output             DIV  CPHASE  FPHASE
=======  ========  =====  =========  =========  =======  =================  ===  ======  ======
PLL 1    2         12.5   9          4          450      CLKOP core_clk     4    3       0
                                                         CLKOS acc_clk      6    5       0
PLL 2    1         25     5          4          500      CLKOP sram_clk     4    3       0
                                                         CLKOS capture A    4    6       2
                                                         CLKOS2 capture B   4    6       2
=======  ========  =====  =========  =========  =======  =================  ===  ======  ======

PFD and VCO are in MHz. PLL 1 halves the reference, because 450 MHz from
25 MHz with CLKOP_DIV 4 would need CLKFB_DIV 4.5. The Trellis PLL calculator
(``ecppll``) picks a 562.5 MHz VCO for 112.5 MHz and then misses 75 MHz, so
these settings are set by hand. A capture phase step is an eighth of the
2 ns VCO period, 0.25 ns or 11.25 degrees. The parameters ``CAPTURE_A_STEPS``
and ``CAPTURE_B_STEPS`` of ``clock_reset`` (26 each, 6.5 ns or 292.5 degrees)
set the two capture phases, so each SRAM can be retimed alone once its board
delays are measured.

The loop filter attributes (``ICP_CURRENT`` 12, ``LPF_RESISTOR`` 8,
``MFG_ENABLE_FILTEROPAMP`` 1, ``MFG_GMCREF_SEL`` 2) are the values that the
Trellis calculator writes. nextpnr takes zero for any that is missing.

The phase formula is the convention of the Trellis PLL calculator
(``ecppll`` 1.4-12-ge821bcb, as installed). It gives a secondary output at
zero phase the CPHASE of CLKOP whatever its own divider: CLKOS_DIV 10, 12 and
24 beside CLKOP_DIV 5 or 6 all took CLKOP's CPHASE. For a 125 MHz output
90 degrees late at a 625 MHz VCO it wrote a CPHASE one above CLKOP's and
FPHASE 2, which is 1.25 VCO periods, or 2 ns. nextpnr copies CPHASE and
FPHASE into the bitstream without using them, and the Trellis database holds
only their bit positions, so no source on this machine states what the
device does with them. The clock plan assumes the calculator's convention,
which gives ``acc_clk`` a lag of two VCO periods (4.444 ns) behind
``core_clk``. If the phase counted from each output's own divider, the lag
would be zero. Nothing that is timed depends on it, because the two clocks
meet only through crossings. The outputs of PLL 2 share CLKOP's divider, so
either reading gives the capture clocks their 6.5 ns.

PLL 1 is placed at ``EHXPLL_UL`` and PLL 2 at ``EHXPLL_UR``, between the two
SRAM sides, by ``BEL`` attributes, so that the clock tree is the same from
run to run. The reference clock also clocks the reset and lock logic, so
nextpnr routes its pad through the fabric to a DCC and both PLLs take it from
the primary network. The dedicated PLL input path of ball A4 is not used.
nextpnr derives the PLL output constraints from the 25 MHz constraint on
``ref_clk``.

Lane capture
------------

The head forwards the 160 MHz clock centre-aligned, with each edge in the
middle of a 3.125 ns line bit. The clock enters on PCLKT6_0 and reaches the
IDDRX1F of each lane through a DCCA and the primary network. Each data input
passes a DELAYG in ``SCLK_CENTERED`` mode, which nextpnr sets to 39 taps and
which matches the insertion delay of the primary clock for a centre-aligned
input (the generic DDR X1 receive interface on a primary clock of the ECP5
high-speed I/O technical note). All seven pairs share the DQS group of bank 6
rows 47 to 56, so the lanes see the same clock insertion.

Lane capture budget
~~~~~~~~~~~~~~~~~~~

Times are in ns from the lane clock edge at the FPGA pins. A line bit lasts
3.125 ns and the head changes it a quarter clock period before the edge that
samples it, so each bit is valid for 1.5625 ns on either side of its edge.
Database figures are speed grade 8 values of the Trellis timing database and
SDF figures are those of the routed design (run 4, seeds 1 and 2, equal on
every lane). Figures marked assumed come from no data sheet of the head, the
board or the device and must be replaced once these are fixed.

==================================================  ==============  =============================
Figure                                              Value           Source
==================================================  ==============  =============================
skew between the lane clock and any lane at the     0.20            assumed
head, jitter included
duty cycle error of the head clock (falling edge)   0.10            assumed
skew between pairs on the board                     0.05            assumed
skew between LVDS receivers of bank 6               0.05            assumed
LVDS input buffer                                   0.437           database
pad to IOLOGIC and INDD to DI wires                 0.150           SDF
DELAYG setting in ``SCLK_CENTERED`` mode            39 taps         nextpnr, ``DELAY.DEL_VALUE``
                                                                    in ``routed.json``
DELAYG tap                                          0.022 to 0.028  assumed
lane clock pad to DCCA                              0.250           SDF
DCCA and primary network to the IDDRX1F clock       0.70 to 1.05    assumed, the SDF gives zero
IDDRX1F setup, hold                                 0.305, 0.197    database
==================================================  ==============  =============================

nextpnr writes fixed figures for the I/O logic into the SDF (0.1 ns setup and
zero hold at DI, 0.5 ns clock to output) and no arc through the input buffer
or the DELAYG, so the budget takes the database figures for these. The
database gives the IDDRX1F setup and hold for the rising edge only, and the
budget assumes the same figures for the falling edge.

The data reach the IDDRX1F ``0.437 + 0.150 + 39 x (0.022 to 0.028) = 1.445``
to 1.679 after the pin, and the clock ``0.437 + 0.250 + (0.70 to 1.05) =
1.387`` to 1.737. The skews add to 0.30 on the rising edge and 0.40 on the
falling edge, which sets both margins.

=======  ============================================  ======
Check    Derivation                                    Margin
=======  ============================================  ======
setup    1.5625 - 0.40 - (1.679 - 1.387) - 0.305       0.566
hold     1.5625 - 0.40 + (1.445 - 1.737) - 0.197       0.673
=======  ============================================  ======

One more tap takes 0.028 ns from the setup margin and gives 0.022 ns to the
hold margin, so the 39 taps sit about two taps from the balance point of the
assumed figures. The pin-referenced setup and hold of this receive interface
in the device data sheet were not read for this budget, and must replace the
DELAYG and primary network figures. ``flow/hold_check.py`` repeats the
derivation for each lane with its own routed wires, DELAYG setting and clock
path.

SRAM interface budget
---------------------

Both SRAMs are 2M x 18 pipelined no-bus-latency synchronous SRAMs. The budget
below is derived once and holds for either SRAM. Times are in ns after the
``sram_clk`` edge ``n`` at the I/O registers, the edge that launches an
address. FPGA figures are speed grade 8 values from the Trellis timing
database, as minimum to maximum. Figures marked assumed are not from a data
sheet of a chosen part and must be replaced once the SRAM and the board are
fixed.

====================================================  ==============  ========
Figure                                                Value           Source
====================================================  ==============  ========
ODDRX1F clock to output                               0.739 to 0.743  database
PIO output register clock to output                   1.018           database
PIO tristate register clock to output                 0.763           database
LVCMOS18 output buffer                                1.441 to 1.734  database
LVCMOS18 tristate to pad                              1.750 to 2.027  database
LVCMOS18 input buffer                                 1.145 to 1.237  database
PIO input register setup, hold                        0.317, 0.258    database
PIO input register clock to output                    0.364           database
skew between I/O registers on ``sram_clk``            0.15            assumed
uncertainty, ``sram_clk`` to a capture clock          0.25            assumed
board flight time, one way                            0.2 to 0.5      assumed
flight time mismatch within one bus                   0.1             assumed
SRAM clock to output tKQ, maximum                     2.6             assumed
SRAM output hold tKQX, minimum                        1.0             assumed
SRAM setup tS, hold tH (address, control, data)       1.2, 0.3        assumed
SRAM output to high impedance tKQHZ, maximum          2.6             assumed
====================================================  ==============  ========

The SRAM figures are those of the 250 MHz speed class. The flight times stand
for 30 to 75 mm of stripline.

Write side
~~~~~~~~~~

The forwarded clock is ``sram_clk`` inverted. Its rising edge, SRAM edge
``n``, leaves the pad at 4 + 0.739 + 1.441 = 6.18 to 6.48. The address and
controls reach the pad at 2.46 to 2.75 and hold until the next
edge launches new values at 10.46.

The write data and drive enable of the data pins are registered on the
capture clock at ``6.5``, because their PIO also holds the read capture
register, and reach the pad at 8.96 to 9.25. They meet SRAM edge ``n + 1``
at 14.18 to 14.48.

Read side
~~~~~~~~~

A read command taken at SRAM edge ``n`` drives data after SRAM edge
``n + 1``. At the FPGA pads they are valid from
``8 + 6.48 + 0.5 + 2.6 + 0.5 = 18.08`` to ``8 + 6.18 + 8 + 0.2 + 1.0 + 0.2 =
23.58``, and at the input registers from 19.31 to 24.72. With setup, hold and
the 0.25 uncertainty the capture edge must fall between 19.88 and 24.22.

Phase
~~~~~

With a capture phase of ``p`` after ``sram_clk``, the read capture takes the
edge at ``16 + p``. The write hold at the SRAM needs ``p`` above 4.67, the
read hold below 8.22, the read setup above 3.88 and the write setup below
9.88. ``p = 6.5`` balances the two hold margins.

====================================  ===========  ======
Check                                 Time         Margin
====================================  ===========  ======
address and controls, setup at SRAM   6.18 edge    1.98
address and controls, hold at SRAM    6.48 edge    3.43
write data, setup at SRAM edge n + 1  14.18 edge   3.38
write data, hold at SRAM edge n + 1   14.48 edge   1.83
read capture, setup                   22.5 edge    2.62
read capture, hold                    22.5 edge    1.72
====================================  ===========  ======

The drive enable turns the data pins on at 9.01 to 9.29 after the
``sram_clk`` edge that presents it. After read data the SRAM lets go of the
bus up to ``6.48 + 2.6 + 0.5 = 9.58`` after the ``sram_clk`` edge of the same
cycle, so write data that directly follow read data can overlap the release
by up to 0.57 ns. The controller leaves one deselect cycle between read data
and write data.

Transfer to ``sram_clk``
~~~~~~~~~~~~~~~~~~~~~~~~

Read data are in the capture register 22.5 after edge ``n``. The next rising
edge of ``sram_clk`` at 24 leaves too little time, so the controller takes
them on the falling edge at 28 and then on the rising edge ``n + 4`` at 32.
The capture register to falling edge path has ``28 - 22.5 - 0.25 = 5.25`` for
clock to output, routing and setup. The next capture at 30.5 changes the data
after the falling edge hold. Write data and enables cross the other way with
``6.5 - 0.25 = 6.25`` from a ``sram_clk`` register to the PIO registers.

Quad-SPI interface budget
-------------------------

The host drives the data lines on the falling edge of SCK and samples them
on the rising edge (mode 0). Every data line is registered in its I/O cell,
and ``rtl/top/io_shell.sv`` holds these registers. The input register takes
the line on the rising edge of ``qspi_sck``. The output and tristate
registers launch the data and the drive enable on the falling edge, because
the output side of an IOLOGIC can invert its clock. SCK enters on PCLKT7_1
and reaches the I/O cells through a DCCA and the primary network. CS# clears
the protocol logic (with the quad-SPI reset) and, straight from its pad, the
I/O registers, releases the lines and clocks the record of ignored
transactions, all asynchronously. Its only path to an SCK
register is one term of the drive enable, which the preset of the tristate
register already overrides while CS# is high, so CS# has no input register.
Times are in ns, and the figures marked assumed stand for a host and board
that are not chosen yet.

================================================  ==============  ==============================
Figure                                            Value           Source
================================================  ==============  ==============================
SCK period                                        20              specification, 50 MHz
SCK high time and low time                        9 to 11         assumed
host data valid after its falling SCK edge        0 to 4.0        assumed
host input setup, hold at its rising SCK edge     2.0, 1.0        assumed
CS# to the nearest SCK edge of a transaction      at least 10     assumed
board flight time of any line                     0.2 to 0.6      assumed
LVCMOS25 input buffer                             0.826 to 0.876  database
LVCMOS25 output buffer                            1.736 to 1.766  database
LVCMOS25 tristate to pad                          1.747 to 1.940  database
I/O input register setup, hold                    0.317, 0.258    database
I/O output register clock to output               1.018           database
I/O tristate register clock to output             0.763           database
SCK pad to DCCA                                   0.250           SDF
DCCA and primary network                          0.70 to 1.05    assumed, as for the lane clock
pin to register (``R``), register to pin (``Q``)  per path        SDF and database
================================================  ==============  ==============================

Database figures are speed grade 8 values of the Trellis timing database
(IOLOGIC modes IREG, OREG and TSREG, and the LVCMOS25 PIO). nextpnr writes
fixed figures for every IOLOGIC (0.5 ns clock to output, 0.1 ns setup, zero
hold) and no arc from the I/O register to the pad, so the budget takes the
database figures for the registers. ``R`` runs from the pad buffer output to
the input register and is the routed pad wire. ``Q`` runs from the SCK pad
buffer output to the pad buffer input and is the clock insertion of the SDF,
the clock to output of the register and the routed wire from the I/O cell to
the pad. The CS# sides take ``R`` through the clear logic to the reset input
of every register that CS# clears, and the setup and hold of that input.
With the SDF clock insertion of 0.250 each side reduces to one limit on the
routed figures.

================  ======================================================  =========================
Side              Derivation                                              Margin
================  ======================================================  =========================
data in setup     (9 + 0.2 + 0.826 + 0.250 + 0.70) - (4.0 + 0.6 + 0.876)  ``5.500 - R_max - t_su``
data in hold      (20 + 0.2 + 0.826) - (11 + 0.6 + 0.876 + 0.250 + 1.05)  ``7.250 + R_min - t_h``
data out setup    (9 - 2.0) - (0.6 + 0.876 + 1.05 + 1.766 + 0.6)          ``2.108 - Q_max``
data out hold     (20 + 0.2 + 0.826 + 0.70 + 1.736 + 0.2) - (11 + 1.0)    ``11.662 + Q_min``
enable out setup  (9 - 2.0) - (0.6 + 0.876 + 1.05 + 1.940 + 0.6)          ``1.934 - Q_max``
enable out hold   (20 + 0.2 + 0.826 + 0.70 + 1.747 + 0.2) - (11 + 1.0)    ``11.673 + Q_min``
CS# setup         (10 + 0.2 + 0.826 + 0.250 + 0.70) - (0.6 + 0.876)       ``10.500 - R_max - t_su``
CS# hold          (10 + 0.2 + 0.826) - (0.6 + 0.876 + 0.250 + 1.05)       ``8.250 + R_min - t_h``
================  ======================================================  =========================

The CS# sides apply to registers on either edge of SCK, because CS# changes
at least half a period from every SCK edge. CS# into the ``ref_clk``
synchronizer is the crossing from CS# to ``ref_clk`` and has no pin budget.

With the registers in the I/O cells the routed figures are the pad wires
alone. Every routed seed of run 9 (``runs/pnr/README.md``) gave the wire
from the pad buffer to the input register 0.050, from the output register to
the pad buffer 0.100 and from the tristate register 0.050 in every I/O cell.
With these ``R`` is 0.050, ``Q`` is 0.250 + 1.018 + 0.100 = 1.368 for the
data and 0.250 + 0.763 + 0.050 = 1.063 for the enable, and the margins are
as below. ``flow/hold_check.py`` takes the figures of each run from its SDF.
The CS# setup side runs through the fabric to the reset input of every
register that CS# clears, and it is the one that depends on placement: in
run 9 it was met on one seed (1.071) and missed on two (down to -0.801) on
the clear of the I/O registers, which then passed through the protocol
reset. The clear now comes straight from the CS# pad.

=================  ======
Side               Margin
=================  ======
data in setup      5.133
data in hold       7.042
data out setup     0.740
data out hold      13.030
enable out setup   0.871
enable out hold    12.736
=================  ======

The output setup sides are the narrow ones. They rest on the assumed host
setup of 2.0 ns, the assumed flight times and the upper end of the assumed
primary network insertion, which together take 5.1 ns of the 9 ns low time.

The target decodes each nibble on the rising edge after its input register
sampled it, so no path runs from an input register to a falling edge
register and the decode has the whole SCK period. The decode is one edge
late against the pins, which the target makes up in its dummy counts, so
reads are timed at the pins as before. A write needs one SCK edge after its
last nibble, and the host gives it the trailing clocks that
``interface.rst`` states. The only half-period paths are from the
registers of the transmit nibble and its enable, which change on the rising
edge, to the output and tristate registers of the I/O cells, with routing
and one LUT between.

Clock crossings
---------------

nextpnr relates two clocks only when they share a driver. It reports the
delay of every path between two PLL outputs, or between a pin clock and a PLL
output, and checks it against nothing. Each bound below is therefore held
against the routed delay of the crossing path (clock to output, routing and
setup) that ``flow/cdc_check.py`` reads from the SDF of the run.
Synchronizers use ``sync_bits`` (two stages) and ``reset_sync`` (three
stages) from ``rtl/common``.

==========================  =================================  =======================  ======  ==========================
Crossing                    Signals                            Method                   Stages  Routed delay bound
==========================  =================================  =======================  ======  ==========================
lane to acc                 merged record FIFO                 Gray pointers            2       6.25 ns, the lane period
lane to acc                 clock-present toggle               toggle                   2       13.3 ns, one acc period
acc to lane                 lane enables and controls          quasi-static, toggle     2       13.3 ns, one acc period
acc to core                 frame close request, acknowledge   toggle handshake         2       8.89 ns into core,
                                                                                                13.3 ns into acc
acc to core                 finished cell stream               FIFO, Gray pointers      2       8.89 ns, the core period
acc to core                 frame record                       qualified, held          2       31.1 ns
                                                               until acknowledged
acc to core                 pose commit answer                 qualified, held          2       31.1 ns
                                                               until released
acc to core                 engine time, offset, last frame    two equal samples        2       8.89 ns, the core period
lane and acc to core        event counters                     Gray count               2       the smaller period
lane and acc to core        status levels                      sync_bits                2       8.89 ns, the core period
core to acc                 pose commit header                 qualified, held          2       44.4 ns
                                                               until acknowledged
core to acc                 frame configuration                qualified, toggle        2       35.6 ns
core to acc                 pose tables                        dual-clock RAM, written  none    26.7 ns
                                                               four epochs before use
core to sram, sram to core  client requests and read data      FIFOs, Gray pointers     2       8 ns, the sram period
sck to core                 register request                   qualified, toggle        2       17.8 ns
core to sck                 register answer                    qualified, toggle        2       40 ns
all to sck                  status levels                      sync_bits                2       20 ns, the sck period
sck to sram, sram to sck    memory bursts                      FIFOs, Gray pointers     2       8 ns, the sram period
sram to sck                 refusal counts                     Gray count               2       8 ns, the sram period
capture to sram             read data                          fixed phase, falling     1 + 1   5.25 ns
                                                               then rising edge
sram to capture             write data, drive enables          fixed phase              1       6.25 ns
ref to all                  domain resets                      reset_sync               3       none
ref to all                  PLL locks                          reset_sync, settle       3       none
cs# to ref                  CS# state for the quad-SPI         sync_bits                2       none
                            release
ref to sck and cs#          quad-SPI reset                     released while CS#       none    10 ns
                                                               is high
cs# to sck                  admit flag, ignored toggle         settle before SCK        none    10 ns
sck to cs#                  seen flag of ignored transactions  changes away from CS#    none    10 ns
==========================  =================================  =======================  ======  ==========================

For a Gray-coded pointer or count the bound is the smaller period of the two
clocks, which keeps the skew between its bits below it. The same holds for
the engine time record, which the core side takes only when two successive
samples agree, so its bits must arrive within one core period of each other.
A level through ``sync_bits`` is bounded by one period of its destination.
The quad-SPI reset is released only while CS# is high, when SCK gives no
edges, and the admit flag and the toggle of ignored transactions change only
at the edges of CS#. The flag that answers the toggle changes only on SCK
edges of an admitted transaction, away from the edges of CS#. Their bound is
the CS# setup time of the host before the first SCK edge, assumed to be at
least half an SCK period, and the CS# hold after the last SCK edge, assumed
the same. Reset and lock synchronizers assert asynchronously and release
inside their own domain, where nextpnr times the release.

Qualified buses
~~~~~~~~~~~~~~~

A qualified bus crosses beside a toggle or a request that passes through a
two-stage ``sync_bits``, and a register of the destination clock takes the
bus in the clock after the second stage has changed. The source launches the
qualifier ``L`` after the last change of the bus and holds the bus until the
destination answers. For a toggle without an answer the bus is held until
the next register write, which is a whole quad-SPI transaction later. The
first stage cannot take the new qualifier at an edge before its launch, the
second stage takes it one destination period ``T`` later and the enabled
register one period after that. The bus is therefore stable for at least
``L + 2T`` before the capture edge, and that is the bound on its routed
delay. A register that takes the bus on every clock, and whose value is used
only once the qualifier has passed, samples it one edge sooner, so its bound
is ``L + T``. The target for every qualified bus is a bound of at least two
destination periods.

==========================  ==================================  ===========  =========  ===========  =======  ======
Bus                         Qualifier                           ``L``        Capture    Bound        ``2T``   Target
==========================  ==================================  ===========  =========  ===========  =======  ======
frame record                ``grid.request_sync``               1 acc clock  enabled    31.111       17.778   met
pose commit answer          ``registers.commit_acknowledge_``   1 acc clock  enabled    31.111       17.778   met
                            ``sync``
pose commit header          ``gate.commit_sync``                2 core       enabled    44.444       26.667   met
                                                                clocks
frame configuration         ``registers.acc_config_sync``       1 core       enabled    35.556       26.667   met
                                                                clock
register request            ``registers.request_sync``          none         enabled    17.778       17.778   met
register answer             ``host.acknowledge_sync``           none         enabled    40           40       met
==========================  ==================================  ===========  =========  ===========  =======  ======

Bounds are in ns. The frame record request rises a clock after the record in
``grid_accumulator``. The frame gate raises the commit acknowledge a clock
after ``commit_accepted`` and ``commit_slot``, and the register file raises
the commit request two clocks after it loads the header of its oldest
waiting commit and the configuration toggle a clock after the registers it
announces. The gate takes the commit frame into a register of its own in
every clock in which the synchronized request is high, evaluates the commit a
clock later, and takes the rest of the header into the slot when it applies
the commit. The
register file takes the register request bus and its decode in the clock
after the synchronized toggle moved, and acts on them a clock later. Every
qualified capture is therefore enabled by its synchronizer, and
``flow/cdc_check.py`` checks that it is.

The data of an asynchronous FIFO are written on the same edge that advances
the write pointer. The read side sees the new pointer after its two stages
and one more edge for the empty flag, so the entry is read no earlier than the
third read edge after the first stage took the pointer. The path from the
storage to a read-side register is bounded by two read periods, which leaves
one period for the write into the storage. The storage is LUT RAM, and its
write to read path has no arc in the SDF, so the routed figure starts at the
RAM output.

The pose tables have no qualifier of their own. A table is copied into its
slot after the gate has accepted the commit, in 10 core clocks, and the
gate decides whether a frame has a table four epochs (409.6 us) before the
frame starts. A commit for a slot whose frame is decided and open is
refused. The read registers of the tables therefore never take a word in
the clock of its write, and the bound of two acc periods lies far inside
that separation.

Crossing endpoints
~~~~~~~~~~~~~~~~~~

``flow/cdc_check.py`` reads the routed SDF and ``routed.json`` of a run,
finds every register input whose fan-in cone holds a register or RAM of
another clock, and names each by the first row of the table below that
matches it and holds. Pins and PLL lock outputs are not registers, so the
paths from them are left to the interface budgets and the lock
synchronizers. Clock names are those of the timing graph, so the lane clock
is named after its pin. ``flow/pnr.sh`` writes the result to ``cdc.txt`` of
the run and fails the run unless the check exits 0.

Cells are named only by what synthesis keeps. Every stage net of
``sync_bits`` and ``reset_sync`` carries the ``cdc_synchronizer`` attribute,
which yosys and nextpnr carry into ``routed.json``. The first stage net also
keeps the RTL instance of its synchronizer in its ``hdlname`` attribute, and
the later stages take the instance of the stage that drives them, because
the last stage net can take the name of the wire outside the synchronizer.
Source and Endpoint are patterns (``*`` for any text, ``?`` for one
character) on these names of a cell:

* the RTL files of its ``src`` attribute,
* for a synchronizer stage, the RTL instance of its synchronizer
  (``gate.commit_sync``),
* for a RAM, the RTL path of its memory (``merge.record_fifo.storage``),
  because the ``src`` of a RAM cell names only the yosys library.

Qualifier names a synchronizer instance. When it is on the capture clock,
the clock enable or the data input of every endpoint of the row must be
reached from the output of its last stage, through logic and at most one
register of the capture clock. A qualifier on the launch clock (the CS#
rules) is only confirmed to exist, and ``-`` marks a bus that a protocol
rule separates from its capture.

The state and copy flops of the register file's pose commit lose their
``src`` in the recoding of its state machine, so a second commit answer row
takes any endpoint of that qualifier.

==========  ==========  =========  ====================================  ===============================================  ===============================================  ======
Launch      Capture     Class      Source                                Endpoint                                         Qualifier                                        Bound
==========  ==========  =========  ====================================  ===============================================  ===============================================  ======
\*          \*          reset      \*                                    \*                                               \-                                               none
lane_clk_p  acc_clk     bus        rtl/common/async_fifo.sv              merge.record_fifo.write_pointer_sync             \-                                               6.25
acc_clk     lane_clk_p  bus        rtl/common/async_fifo.sv              merge.record_fifo.read_pointer_sync              \-                                               6.25
lane_clk_p  acc_clk     qualified  merge.record_fifo.storage             \*                                               merge.record_fifo.write_pointer_sync             26.667
lane_clk_p  acc_clk     bus        rtl/lane/lane_merge.sv                merge.drop_sync                                  \-                                               6.25
acc_clk     core_clk    bus        rtl/common/async_fifo.sv              grid.finished_cells.write_pointer_sync           \-                                               8.889
core_clk    acc_clk     bus        rtl/common/async_fifo.sv              grid.finished_cells.read_pointer_sync            \-                                               8.889
acc_clk     core_clk    qualified  grid.finished_cells.storage           \*                                               grid.finished_cells.write_pointer_sync           17.778
core_clk    sram_clk    bus        rtl/common/async_fifo.sv              sram\_?.*.requests.write_pointer_sync            \-                                               8
sram_clk    core_clk    bus        rtl/common/async_fifo.sv              sram\_?.*.requests.read_pointer_sync             \-                                               8
core_clk    sram_clk    qualified  sram\_?.*.requests.storage            \*                                               sram\_?.*.requests.write_pointer_sync            16
sram_clk    core_clk    bus        rtl/common/async_fifo.sv              sram_a.strip_return.returns.write_pointer_sync   \-                                               8
core_clk    sram_clk    bus        rtl/common/async_fifo.sv              sram_a.strip_return.returns.read_pointer_sync    \-                                               8
sram_clk    core_clk    qualified  sram_a.strip_return.returns.storage   \*                                               sram_a.strip_return.returns.write_pointer_sync   17.778
qspi_sck    sram_clk    bus        rtl/common/async_fifo.sv              host.sram_side*.request_fifo.write_pointer_sync  \-                                               8
sram_clk    qspi_sck    bus        rtl/common/async_fifo.sv              host.sram_side*.request_fifo.read_pointer_sync   \-                                               8
qspi_sck    sram_clk    qualified  host.sram_side*.request_fifo.storage  \*                                               host.sram_side*.request_fifo.write_pointer_sync  16
sram_clk    qspi_sck    bus        rtl/common/async_fifo.sv              host.sram_side*.read_fifo.write_pointer_sync     \-                                               8
qspi_sck    sram_clk    bus        rtl/common/async_fifo.sv              host.sram_side*.read_fifo.read_pointer_sync      \-                                               8
sram_clk    qspi_sck    qualified  host.sram_side*.read_fifo.storage     \*                                               host.sram_side*.read_fifo.write_pointer_sync     40
sram_clk    qspi_sck    bus        rtl/host/qspi_target.sv               host.refusal_sync                                \-                                               8
acc_clk     core_clk    bus        rtl/host/register_file.sv             registers.counter_source*.gray_sync              \-                                               8.889
lane_clk_p  core_clk    bus        rtl/host/register_file.sv             registers.counter_source*.gray_sync              \-                                               6.25
acc_clk     core_clk    bus        rtl/acc/frame_gate.sv                 registers.time_sync                              \-                                               8.889
\*          core_clk    sync       \*                                    registers.status_sync                            \-                                               8.889
\*          qspi_sck    sync       \*                                    host.status_sync                                 \-                                               20
\*          acc_clk     sync       \*                                    \*                                               \-                                               13.333
\*          core_clk    sync       \*                                    \*                                               \-                                               8.889
\*          qspi_sck    sync       \*                                    \*                                               \-                                               20
acc_clk     core_clk    qualified  rtl/acc/grid_accumulator.sv           \*                                               grid.request_sync                                31.111
acc_clk     core_clk    qualified  rtl/acc/frame_gate.sv                 rtl/host/register_file.sv                        registers.commit_acknowledge_sync                31.111
acc_clk     core_clk    qualified  rtl/acc/frame_gate.sv                 \*                                               registers.commit_acknowledge_sync                31.111
core_clk    acc_clk     qualified  rtl/host/register_file.sv             \*                                               gate.commit_sync                                 44.444
core_clk    acc_clk     qualified  rtl/host/register_file.sv             \*                                               registers.acc_config_sync                        35.556
core_clk    acc_clk     qualified  registers.pose_table.words*.storage   \*                                               \-                                               26.667
qspi_sck    core_clk    qualified  rtl/host/qspi_target.sv               rtl/host/register_file.sv                        registers.request_sync                           17.778
core_clk    qspi_sck    qualified  rtl/host/register_file.sv             rtl/host/qspi_target.sv                          host.acknowledge_sync                            40
ref_clk     qspi_sck    qualified  rtl/top/clock_reset.sv                \*                                               clocks.cs_sync                                   10
ref_clk     qspi_cs_n   qualified  rtl/top/clock_reset.sv                \*                                               clocks.cs_sync                                   10
ref_clk     qspi_sck    qualified  rtl/top/paita_top.sv                  \*                                               clocks.cs_sync                                   10
ref_clk     qspi_cs_n   qualified  rtl/top/paita_top.sv                  \*                                               clocks.cs_sync                                   10
qspi_cs_n   qspi_sck    qualified  rtl/top/clock_reset.sv                \*                                               \-                                               10
qspi_cs_n   qspi_sck    qualified  rtl/host/qspi_target.sv               \*                                               \-                                               10
qspi_sck    qspi_cs_n   qualified  rtl/host/qspi_target.sv               rtl/host/qspi_target.sv                          \-                                               10
sram_clk    sram\_?_*   phase      \*                                    sram\_?_dq*                                       \-                                               6.25
sram\_?_*   sram_clk    phase      sram\_?_dq*                           rtl/sram/sram_controller.sv                      \-                                               5.25
==========  ==========  =========  ====================================  ===============================================  ===============================================  ======

========== =================================================================
Class      Meaning
========== =================================================================
reset      asynchronous set of a ``reset_sync`` flop, released in its own
           domain, any logic before it
sync       first stage of a ``sync_bits`` instance, driven by a register
           with routing alone between. A ``sync_bits`` of several bits needs
           a row that names it.
bus        as ``sync``, and the bits of one instance must also arrive within
           one destination period of each other
qualified  a bus taken only by registers that the synchronizer in Qualifier
           enables, or that a protocol rule separates from the bus (``-``)
phase      outputs of one PLL at one frequency and a fixed phase
========== =================================================================

The check exits 0 when every endpoint is named by a row that holds and every
routed delay and bus skew is within its bound, 1 for an unrecognised endpoint
or a delay over its bound, and 2 when it cannot run (missing file, unparsed
SDF line or table, unknown cell type, register without a clock, no net with
the ``cdc_synchronizer`` attribute). A crossing into block RAM has no path in
the SDF and is listed by itself, and its enable is not traced.

Hold
----

nextpnr-ecp5 0.11 prints no hold analysis, so ``flow/hold_check.py`` reads the
SDF that nextpnr writes of the routed design and finds the earliest arrival
at every register input. ``routed.json`` supplies the PLL settings and the
clock edge of each register, and ``paita.lpf`` the frequency of each pin
clock. ``flow/pnr.sh`` writes the result to ``hold.txt`` of the run and adds
its last line to ``summary.txt``. The script exits non-zero unless the check
exits 0.

The arrival is the launch clock insertion, the clock to output and the
fastest chain of interconnect and cell arcs, each at its minimum and taking
the faster of rise and fall. The requirement is the capture edge, the
capture clock insertion at its maximum, the largest hold figure of the input
and the clock skew allowance. A clock segment that both registers share has
a single delay, so its minimum to maximum spread is credited back. This
matters for ``ref_clk``, whose pad reaches its DCC through the fabric.

The SDF gives every primary clock net zero delay, so two registers on one
primary clock appear to see their edge at the same time. The skew allowance
of 0.350 ns stands for the difference. It is assumed, because neither the
Trellis timing database nor any data sheet on hand gives a figure for the
primary network, and it equals the spread of the assumed primary network
insertion (0.70 to 1.05 ns) of the lane and quad-SPI budgets. Every register
path, within one clock or between two outputs of one PLL, must meet hold by
this much. The pin budgets carry the spread in their own clock figures and
take no allowance on top. The allowance must be replaced once a device
figure for primary clock skew is known.

nextpnr 0.11 does no hold repair, and a flop placed in the slice beside a
RAM reaches it in 0.07 to 0.30 ns. Against the allowance this missed hold
by up to 0.087 ns in runs 10 to 14, on the port B address, write enable and
data of the grid's block RAMs, on the write address of the register file's
counter LUT RAM, and on the read address of a correlator strip bank fed by
its near copy. These inputs, and every block RAM input of the strip
buffer's near copies, therefore pass one LUT each
(``rtl/common/hold_buffer.sv``, a ``LUT4`` kept through synthesis), 433 LUTs
in all. The buffer is a plain wire in simulation.

An IOLOGIC in register mode (``MODE`` ``IREG_OREG`` in ``routed.json``)
holds an input register, an output register and a tristate register on one
clock. Its input side takes the edge that ``CLKIMUX`` selects and its output
side the edge of ``CLKOMUX``, whereas the SDF checks every input on the
rising edge. The check replaces nextpnr's fixed figures of such a cell with
the database figures below and times the input register at the pad input
(``PADDI``), where the SDF has no check. The SIOLOGIC cells of the top and
bottom sides take the same figures, since the database has none of their
own. An I/O cell with another clock mux setting or a latch in place of the
input register stops the check.

=====================================  ===========  ============  ============
Register input or arc                  Side         Setup         Hold
=====================================  ===========  ============  ============
``PADDI``, pad to input register       ``CLKIMUX``  0.317         0.258
``TXDATA0``, output register           ``CLKOMUX``  0.113         0
``TSDATA0``, tristate register         ``CLKOMUX``  0.155         0
``LSR``, input and output side         both         0.081, 0.092  0
``CE``, input and output side          both         0             0.062, 0.059
``CLK`` to ``INFF``, clock to output   ``CLKIMUX``  0.364
=====================================  ===========  ============  ============

Two registers are timed against each other when they share a clock, or when
their clocks are outputs of one PLL at the same frequency. The edges then
follow from the phase formula of the PLL settings above.

=======================================  ========================
Launch and capture                       Edge that must be missed
=======================================  ========================
same clock, same edge                    0
``sram_clk`` to a capture clock          -1.5 ns
capture clock to ``sram_clk`` falling    -2.5 ns
``sram_clk`` falling to rising           -4 ns
``qspi_sck`` rising to falling           -10 ns
=======================================  ========================

``core_clk`` and ``acc_clk`` come from PLL 1 at different frequencies, and
every path between them is a crossing of the table above. They are set aside
with the other crossings and counted by clock pair in ``hold.txt``.

The pins are held against their budgets on both sides. For the SRAM pins the
check compares the routed skew between I/O registers on ``sram_clk``, and the
routed shift between ``sram_clk`` and a capture clock, pad wires included,
with the 0.15 ns and 0.25 ns of the SRAM budget. For each lane it takes the
routed pad wires, the clock path from ``lane_clk_p`` to the IDDRX1F and the
DELAYG setting in ``routed.json``, and adds the database and assumed figures
of the lane capture budget. For the quad-SPI pins it finds the earliest and
the latest routed path from every pin to a register, from every falling
edge register to a pin and from every output and tristate register of an
I/O cell to its pad, so the latest arrival uses the maximum of each figure,
and applies the margins of the quad-SPI budget. A pin path that no
budget describes, such as a data line into a falling edge register or a
quad-SPI output launched by another clock, is reported as unchecked. The
budget figures are typed into the script beside the SRAM allowances and must
change with this document. Its ``--interfaces`` option limits the pin section
to some interfaces for hand-written test cases, and the final line then names
the interfaces that were checked.

=====  ===============================================================
Exit   Meaning
=====  ===============================================================
0      every register input meets hold and every pin budget is met on
       both sides
1      a register input misses hold, or a side of a pin budget is not
       met (the final line starts with ``hold: MISSED`` when a hold side
       misses, and with ``budget: NOT MET`` when only setup sides do)
2      the check could not run (missing file, unparsed SDF line, unknown
       cell type, register without a clock, combinational loop, a lane
       without an IDDRX1F and a fixed DELAYG)
3      everything checked is met, but a pin path of an interface has no
       budget
=====  ===============================================================

The check does not cover the following, so its margin must:

* Skew inside a primary clock beyond the assumed allowance above.
* The I/O cells beyond their budgets and the register figures above. The
  input buffer, the DELAYG and the output buffer have no arc, and an
  IOLOGIC in a DDR mode keeps nextpnr's fixed figures. The lane and quad-SPI
  budgets replace these with database and assumed figures, and the SRAM
  budget with its assumed allowances.
* Write to read paths through LUT RAM, which have no arc, and the control
  inputs of the PLLs and DCCs.
* Corners other than the minimum of nextpnr's speed grade 8 figures, and
  their maximum for the setup sides of the pin budgets. No derate is
  applied.
* A path between opposite edges of ``qspi_cs_n``, which has no frequency
  constraint. It is listed as not timed.

Resets
------

Every domain reset is asserted asynchronously and released synchronously by
``reset_sync`` on the domain's own clock, three edges after the last source
clears. The soft reset bits are CONTROL bits 8 to 13 of ``interface.rst``.
They are levels, must come straight from flops and are reset by the board
reset only, because a bit reset by its own domain would hold that domain in
reset for ever.

=======  ===========  ==========================================================
Domain   Clock        Held in reset by
=======  ===========  ==========================================================
ref      ref_clk      board reset
lane     lane_clk     board reset, bit 8, the clock monitor hold, PLL 1 not settled
acc      acc_clk      board reset, bit 9, PLL 1 not settled
core     core_clk     board reset, bit 10, PLL 1 not settled
sram_a   sram_clk     board reset, bit 11, PLL 2 not settled
sram_b   sram_clk     board reset, bit 12, PLL 2 not settled
qspi     sck          board reset, bit 13, released on ref_clk (below)
=======  ===========  ==========================================================

A PLL is settled once its LOCK, synchronized to ``ref_clk``, has been high for
256 reference cycles (10.24 us). It is unsettled at once when LOCK falls. The
lane domain waits for PLL 1 too, because the clock monitor that holds it
while the lane clock is absent runs on ``acc_clk``. The lane reset also needs
lane clock edges to release, so the domain stays in reset while the clock is
absent. ``core_pll_locked`` and ``sram_pll_locked`` give the settled state on
``ref_clk``.

Quad-SPI reset
~~~~~~~~~~~~~~

The quad-SPI domain has two outputs of ``clock_reset``.

==============  ===================================================================
Signal          Behaviour
==============  ===================================================================
qspi_reset      set at once by the board reset or bit 13, cleared on a ``ref_clk``
                edge at which CS#, through two stages, reads high
qspi_admit      cleared at once by ``qspi_reset``, set by the falling edge of CS#
                while ``qspi_reset`` is low
==============  ===================================================================

The quad-SPI target clears its protocol logic asynchronously while CS# is
high. It serves a transaction only when ``qspi_admit`` is high, and for any
other it drives nothing, ignores the transaction whole and counts it refused.
CS# reaches ``ref_clk`` two to three reference edges late, so the release can
land just after CS# has fallen. The transaction that began first is then not
admitted, because ``qspi_admit`` took the reset state at the falling edge.
When the release and the falling edge coincide, the admit flop can go
metastable and has until the first SCK edge to settle. State of the target
that outlives a transaction is written only in admitted transactions,
because a release that lands inside a transaction reaches its flops with SCK
running. A reset in the middle of a transaction clears ``qspi_admit`` at
once, which refuses the rest of it.

The host reaches CONTROL through the quad-SPI port, so bit 13 must act as a
pulse. A level would keep the port in reset until a board reset.

A reset of either side of a handshake must neither make nor lose a request.
The register request and its answer are toggles, one on each side, so a
reset that clears the toggle of one side alone looks like a request, or an
answer, to the other. Neither side therefore clears its part of this
handshake with its own domain reset.

The quad-SPI reset leaves the request toggle, the request bus, the status
read toggle and the acknowledge synchronizer and its copy alone. They take
``qspi_board_reset``, which is raised only with the board reset. A request
still open when bit 13 takes effect, such as the CONTROL write itself or a
read ahead, is answered as usual, and the first transaction after the
release sees the answer before its address ends.

The register file is reset by the board reset and by a loss of PLL 1 lock.
Its request synchronizer, its copy of the request toggle and its answer
registers take no reset. While ``register_reset`` is held they follow the
request toggle and answer every request as refused, with read data of all
ones, and no access reaches the registers. At the release both toggles agree
with the quad-SPI side, whatever their parity. On a board reset the quad-SPI
side clears its toggles and the register file follows them to low. The
status read toggle is still cleared on the register file side, so the first
look after such a reset can take one status read too many. It then finds
STATUS bit 14 already clear and changes nothing.

The memory burst FIFOs are reset on both sides together, by the quad-SPI
reset and by the reset of their SRAM domain, so neither side is reset alone.

Simulation
----------

``rtl/top/sim/pll_sim.sv`` replaces ``rtl/top/pll.sv`` in simulation. Its
clocks run free from time zero at the nominal rates, with the capture clocks
``CAPTURE_x_STEPS * 0.25 ns`` after ``sram_clk``, and each lock rises after
64 reference edges. It needs a time precision of 1 ps.
``rtl/top/sim/ecp5_io_sim.sv`` models the I/O primitives of the shell without
delay. ``tests/pins`` simulates the shell and ``clock_reset`` with both files
in Icarus Verilog and Verilator.
