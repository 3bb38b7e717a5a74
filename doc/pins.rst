Pins and banks
==============

The engine is one LFE5U-85F-8BG381 image in the CABGA381 package. It uses 119
of the 205 user balls. The lidar lanes and the host port sit on the left side
at 2.5 V, SRAM A takes the top side and SRAM B the right side, both at 1.8 V,
and the bottom bank holds the configuration flash alone. No ball is shared,
no bank mixes voltages, and neither SRAM bus shares a bank with the other
SRAM or with the lanes.

Banks
-----

=====  ======  =====  ==============================================  ====  =========
Bank   Side    VCCIO  Signals                                         Used  Available
=====  ======  =====  ==============================================  ====  =========
0      top     1.8 V  SRAM A data, byte writes and forwarded clock    21    27
1      top     1.8 V  SRAM A address and controls                     27    33
2      right   1.8 V  SRAM B data, byte writes and forwarded clock    21    34
3      right   1.8 V  SRAM B address and controls                     27    33
6      left    2.5 V  six lane pairs and the lane clock pair          14    33
7      left    2.5 V  reference clock, board reset, quad-SPI, IRQ     9     32
8      bottom  ..     configuration flash only                        0     13
=====  ======  =====  ==============================================  ====  =========

Bank 8 runs at the voltage of the configuration flash, which is outside this
plan.

Left side
~~~~~~~~~

LVDS inputs and the on-chip 100 ohm differential termination exist only on
the left and right banks (2, 3, 6 and 7). The package database has the
``INPUT_LVDS`` and ``DIFFRESISTOR`` settings in the left and right PIO tiles
and in no top or bottom tile. The lanes therefore sit on the left, and both
SRAMs, which need no LVDS, take the top and the right. The six lane pairs and
the lane clock pair are placed in bank 6 rows 47 to 56, one DQS group of 16
pads, to keep the capture skew between lanes small. The lane clock is on
PCLKT6_0/PCLKC6_0, so it enters the primary clock network without fabric
routing. The remaining 2.5 V signals share bank 7. The quad-SPI clock is on
PCLKT7_1, CS# on PCLKT7_0 (it clocks one flop and clears the protocol logic),
and the four data lines on the pads of row 41 beside them.

The reference clock is on ULC_GPLL0T_IN (A4), the dedicated input of the upper
left PLL. The reset and lock logic also runs on it, so nextpnr promotes it to
a primary clock and both PLLs take it from the primary network (see
``clocks.rst``).

Top and right sides
~~~~~~~~~~~~~~~~~~~

Each SRAM has 48 signals and two banks of its own. The data bus and the byte
writes take one bank and the address and controls the other. The forwarded
clock sits at the boundary of the two banks, in the middle of its bus, on the
true pad of a clock-capable pair (PCLKT0_0 for SRAM A, PCLKT2_1 for SRAM B).
Its complement pad is left unused, so the clock has a quiet neighbour. VREF
pads and the unused PLL input pads are left free on every bank.

Differential pairs
~~~~~~~~~~~~~~~~~~

A differential pair is the A and B pads, or the C and D pads, of one PIO
group on a left or right bank. LVDS inputs work on both pairs, and only the
true LVDS output driver, which the engine does not use, is limited to the A
and B pair. The positive port is placed on the A or C pad, and the lane
clock takes a C pad (PCLKT6_0). nextpnr implements an LVDS input as
one buffer on the positive pad (``IO_TYPE=LVDS``) that also takes the
complement pad. The netlist must not carry the ``_n`` ports, because nextpnr
then asks for a constraint on each of them and refuses to place a differential
buffer on a B or D pad. Synthesis removes them after ``synth_ecp5``::

    delete -port paita_top/lane_n paita_top/lane_clk_n

The RTL top keeps the ``_n`` ports for the testbench. The LPF still locates
every ``_n`` bit on its complement ball, which nextpnr ignores once the port
is gone, so that the pin check sees all 119 balls.

I/O standards
-------------

========================  ========  =============================================
Signals                   Standard  Settings
========================  ========  =============================================
lane pairs, lane clock    LVDS      ``DIFFRESISTOR=100`` on the positive port
ref_clk, qspi_sck         LVCMOS25
board_reset_n             LVCMOS25  ``PULLMODE=UP``
qspi_cs_n                 LVCMOS25  ``PULLMODE=UP``, so the port idles deselected
qspi_io                   LVCMOS25  ``PULLMODE=UP SLEWRATE=FAST``
irq_n                     LVCMOS25
SRAM A and SRAM B         LVCMOS18  ``SLEWRATE=FAST``
========================  ========  =============================================

I/O shell
---------

``rtl/top/io_shell.sv`` holds every I/O primitive of the engine. The rest of
the design sees the ports below.

=====================  =====  ===========  ===================================================
Port                   Dir    Clock        Function
=====================  =====  ===========  ===================================================
lane_clk               out    lane         lane clock on a primary clock (DCCA)
lane_bits[5:0][1:0]    out    lane_clk     two line bits per lane, ``[1]`` the earlier
host_sck, host_cs_n    out    none         quad-SPI clock and CS#, straight from the pins
host_io_in[3:0]        out    none         data lines as seen at the pads
host_io_out[3:0]       in     none         data to drive
host_io_oe             in     none         drive the data lines when high
host_irq               in     none         interrupt, driven inverted on ``irq_n``
sram_clk               in                  125 MHz SRAM clock
sram_x_capture_clk     in                  read capture clock of SRAM x (a or b)
sram_x_out_addr        in     sram_clk     word address
sram_x_out_cke_n ..    in     sram_clk     cke_n, ce_n, we_n, adv_ld_n, oe_n, zz, bw_n
sram_x_out_dq[17:0]    in     sram_clk     write data
sram_x_dq_oe           in     sram_clk     drive the data bus when high
sram_x_in_dq[17:0]     out    capture      read data, on ``sram_x_capture_clk``
=====================  =====  ===========  ===================================================

Lane capture
~~~~~~~~~~~~

Each lane passes a DELAYG in ``SCLK_CENTERED`` mode (39 taps) and an IDDRX1F
clocked by ``lane_clk``. IDDRX1F samples its input on the rising edge (Q0)
and on the following falling edge (Q1) and presents both at the next rising
edge. ``lane_bits[n][1]`` is Q0, the earlier line bit, and ``lane_bits[n][0]``
is Q1. A gearbox that shifts each pair in at the bottom of a register, ``[1]``
first, therefore gets code bit ``a`` in bit 9, as in the case files. The head
must forward the lane clock centre-aligned, with each clock edge in the middle
of a line bit.

SRAM pins
~~~~~~~~~

The address and controls are registered in the PIO on ``sram_clk``. The
forwarded clock comes from an ODDRX1F with D0 = 0 and D1 = 1, so it is
``sram_clk`` inverted and its rising edge falls in the middle of the address
window. An IOLOGIC has one clock for its input, output and tristate registers,
and the read data must be captured on the capture clock, so the write data and
drive enable of each data pin are registered in its PIO on the capture clock
as well. The shell has no reset. The controller drives a deselect cycle while
it is in reset, and the preset registers (ce_n, we_n, oe_n, bw_n and the
tristate enables) start at one after configuration.

For a value presented before ``sram_clk`` edge ``n``:

======================  ==============================================================
Signal                  Effect
======================  ==============================================================
address and controls    sampled by the SRAM at its clock edge ``n``, about
                        6.3 ns after ``sram_clk`` edge ``n``
write data, dq_oe       registered on the capture clock 6.5 ns after edge ``n`` and
                        sampled by the SRAM at its clock edge ``n + 1``
read command            data in ``sram_x_in_dq`` after the capture edge 6.5 ns after
                        ``sram_clk`` edge ``n + 2``
======================  ==============================================================

A write command at edge ``n`` therefore takes its write data and ``dq_oe``
at edge ``n + 1``, because the SRAM takes write data two of its clocks after
the command. The controller takes read data on the falling edge of
``sram_clk`` after edge ``n + 3`` and then on the rising edge ``n + 4``, as
``clocks.rst`` derives. In simulation the primitives, pads and board have no delay, so an SRAM
model adds the round trip of the budget to its own figures. Read data clocked
out by an SRAM edge must be valid from at most 10.5 ns after that edge until
at least 2.5 ns after the next one, for example with a clock to output of
7.3 ns and an output hold of 4.7 ns.

Pin table
---------

``flow/ports.txt`` lists every port bit of ``paita_top``, written from the
port table of ``interface.rst`` with each bus expanded to one line per bit.
A line holds the bit, its group (``lane``, ``host``, ``sram_a`` or
``sram_b``, placed in the banks of the bank table) and any of three rules:
``function=`` a pattern that the ball's function must match,
``complement=`` the positive port of an LVDS pair, and ``frequency=`` the
FREQUENCY constraint in MHz. ``flow/pins_check.py`` checks
``constraints/paita.lpf`` and this table against it and against the package
database (``PAITA_IODB``, default the Trellis ``iodb.json`` of the LFE5U-85F).
It fails unless every port bit has exactly one LOCATE and an IO_TYPE on a
ball of the package, no ball is used twice, every ball is in its group's
banks, each I/O standard matches its bank voltage, each LVDS input is on the
positive pad of a differential pair with 100 ohm termination and its ``_n``
bit on the complement pad, each clock input has its FREQUENCY and every clock
pin rule holds.

===============  ====  ====  ========  =====  =============
Port             Ball  Bank  Standard  VCCIO  Function
===============  ====  ====  ========  =====  =============
ref_clk          A4    7     LVCMOS25  2.5    ULC_GPLL0T_IN
board_reset_n    C4    7     LVCMOS25  2.5
lane_clk_p       H2    6     LVDS      2.5    PCLKT6_0
lane_clk_n       G1    6     LVDS      2.5    PCLKC6_0
lane_p[0]        G2    6     LVDS      2.5    PCLKT6_1
lane_n[0]        F1    6     LVDS      2.5    PCLKC6_1
lane_p[1]        J4    6     LVDS      2.5    GR_PCLK6_0
lane_n[1]        J5    6     LVDS      2.5
lane_p[2]        J3    6     LVDS      2.5    GR_PCLK6_1
lane_n[2]        K3    6     LVDS      2.5
lane_p[3]        K2    6     LVDS      2.5
lane_n[3]        J1    6     LVDS      2.5
lane_p[4]        H1    6     LVDS      2.5
lane_n[4]        K1    6     LVDS      2.5
lane_p[5]        L4    6     LVDS      2.5
lane_n[5]        L5    6     LVDS      2.5
qspi_sck         G3    7     LVCMOS25  2.5    PCLKT7_1
qspi_cs_n        F2    7     LVCMOS25  2.5    PCLKT7_0
qspi_io[0]       H4    7     LVCMOS25  2.5    GR_PCLK7_1
qspi_io[1]       G5    7     LVCMOS25  2.5
qspi_io[2]       H5    7     LVCMOS25  2.5    GR_PCLK7_0
qspi_io[3]       H3    7     LVCMOS25  2.5
irq_n            D2    7     LVCMOS25  2.5
sram_a_clk       B11   0     LVCMOS18  1.8    PCLKT0_0
sram_a_cke_n     D11   1     LVCMOS18  1.8    PCLKT1_1
sram_a_ce_n      E11   1     LVCMOS18  1.8    PCLKC1_1
sram_a_we_n      B12   1     LVCMOS18  1.8    PCLKT1_0
sram_a_adv_ld_n  C12   1     LVCMOS18  1.8    PCLKC1_0
sram_a_oe_n      D12   1     LVCMOS18  1.8    GR_PCLK1_0
sram_a_zz        E12   1     LVCMOS18  1.8    GR_PCLK1_1
sram_a_bw_n[0]   A8    0     LVCMOS18  1.8
sram_a_bw_n[1]   A10   0     LVCMOS18  1.8    PCLKT0_1
sram_a_addr[0]   A12   1     LVCMOS18  1.8
sram_a_addr[1]   A13   1     LVCMOS18  1.8
sram_a_addr[2]   B13   1     LVCMOS18  1.8
sram_a_addr[3]   C13   1     LVCMOS18  1.8
sram_a_addr[4]   D13   1     LVCMOS18  1.8
sram_a_addr[5]   E13   1     LVCMOS18  1.8
sram_a_addr[6]   A14   1     LVCMOS18  1.8
sram_a_addr[7]   C14   1     LVCMOS18  1.8
sram_a_addr[8]   D14   1     LVCMOS18  1.8
sram_a_addr[9]   E14   1     LVCMOS18  1.8
sram_a_addr[10]  A15   1     LVCMOS18  1.8
sram_a_addr[11]  B15   1     LVCMOS18  1.8
sram_a_addr[12]  C15   1     LVCMOS18  1.8
sram_a_addr[13]  D15   1     LVCMOS18  1.8
sram_a_addr[14]  E15   1     LVCMOS18  1.8
sram_a_addr[15]  A16   1     LVCMOS18  1.8
sram_a_addr[16]  B16   1     LVCMOS18  1.8
sram_a_addr[17]  C16   1     LVCMOS18  1.8
sram_a_addr[18]  D16   1     LVCMOS18  1.8
sram_a_addr[19]  B17   1     LVCMOS18  1.8
sram_a_addr[20]  C17   1     LVCMOS18  1.8
sram_a_dq[0]     E7    0     LVCMOS18  1.8
sram_a_dq[1]     D7    0     LVCMOS18  1.8
sram_a_dq[2]     C6    0     LVCMOS18  1.8
sram_a_dq[3]     C7    0     LVCMOS18  1.8
sram_a_dq[4]     E8    0     LVCMOS18  1.8
sram_a_dq[5]     D8    0     LVCMOS18  1.8
sram_a_dq[6]     C8    0     LVCMOS18  1.8
sram_a_dq[7]     B8    0     LVCMOS18  1.8
sram_a_dq[8]     A7    0     LVCMOS18  1.8
sram_a_dq[9]     D9    0     LVCMOS18  1.8
sram_a_dq[10]    E9    0     LVCMOS18  1.8
sram_a_dq[11]    C9    0     LVCMOS18  1.8
sram_a_dq[12]    D10   0     LVCMOS18  1.8
sram_a_dq[13]    E10   0     LVCMOS18  1.8
sram_a_dq[14]    B9    0     LVCMOS18  1.8
sram_a_dq[15]    C10   0     LVCMOS18  1.8
sram_a_dq[16]    A9    0     LVCMOS18  1.8    GR_PCLK0_1
sram_a_dq[17]    B10   0     LVCMOS18  1.8    GR_PCLK0_0
sram_b_clk       J19   2     LVCMOS18  1.8    PCLKT2_1
sram_b_cke_n     L20   3     LVCMOS18  1.8    PCLKT3_1
sram_b_ce_n      M20   3     LVCMOS18  1.8    PCLKC3_1
sram_b_we_n      L19   3     LVCMOS18  1.8    PCLKT3_0
sram_b_adv_ld_n  M19   3     LVCMOS18  1.8    PCLKC3_0
sram_b_oe_n      L16   3     LVCMOS18  1.8    GR_PCLK3_0
sram_b_zz        L17   3     LVCMOS18  1.8
sram_b_bw_n[0]   E19   2     LVCMOS18  1.8
sram_b_bw_n[1]   K20   2     LVCMOS18  1.8    PCLKC2_0
sram_b_addr[0]   L18   3     LVCMOS18  1.8    GR_PCLK3_1
sram_b_addr[1]   M18   3     LVCMOS18  1.8
sram_b_addr[2]   N16   3     LVCMOS18  1.8
sram_b_addr[3]   M17   3     LVCMOS18  1.8
sram_b_addr[4]   N18   3     LVCMOS18  1.8
sram_b_addr[5]   P17   3     LVCMOS18  1.8
sram_b_addr[6]   N17   3     LVCMOS18  1.8
sram_b_addr[7]   R16   3     LVCMOS18  1.8
sram_b_addr[8]   R17   3     LVCMOS18  1.8
sram_b_addr[9]   T16   3     LVCMOS18  1.8
sram_b_addr[10]  N19   3     LVCMOS18  1.8
sram_b_addr[11]  N20   3     LVCMOS18  1.8
sram_b_addr[12]  P19   3     LVCMOS18  1.8
sram_b_addr[13]  P18   3     LVCMOS18  1.8
sram_b_addr[14]  P20   3     LVCMOS18  1.8
sram_b_addr[15]  R20   3     LVCMOS18  1.8
sram_b_addr[16]  T20   3     LVCMOS18  1.8
sram_b_addr[17]  U20   3     LVCMOS18  1.8
sram_b_addr[18]  T19   3     LVCMOS18  1.8
sram_b_addr[19]  R18   3     LVCMOS18  1.8
sram_b_addr[20]  U19   3     LVCMOS18  1.8
sram_b_dq[0]     F17   2     LVCMOS18  1.8
sram_b_dq[1]     H18   2     LVCMOS18  1.8
sram_b_dq[2]     H17   2     LVCMOS18  1.8
sram_b_dq[3]     J17   2     LVCMOS18  1.8
sram_b_dq[4]     J16   2     LVCMOS18  1.8
sram_b_dq[5]     K16   2     LVCMOS18  1.8
sram_b_dq[6]     K17   2     LVCMOS18  1.8
sram_b_dq[7]     C20   2     LVCMOS18  1.8
sram_b_dq[8]     D19   2     LVCMOS18  1.8
sram_b_dq[9]     E20   2     LVCMOS18  1.8
sram_b_dq[10]    F19   2     LVCMOS18  1.8
sram_b_dq[11]    F20   2     LVCMOS18  1.8
sram_b_dq[12]    G20   2     LVCMOS18  1.8
sram_b_dq[13]    G19   2     LVCMOS18  1.8    GR_PCLK2_1
sram_b_dq[14]    H20   2     LVCMOS18  1.8
sram_b_dq[15]    J18   2     LVCMOS18  1.8    GR_PCLK2_0
sram_b_dq[16]    K18   2     LVCMOS18  1.8
sram_b_dq[17]    J20   2     LVCMOS18  1.8    PCLKT2_0
===============  ====  ====  ========  =====  =============

Spare balls
-----------

=====  ===========================================================================
Bank   Balls
=====  ===========================================================================
0      A6 B6 (ULC_GPLL1), E6 D6, A11 C11 (PCLKC0_1, PCLKC0_0)
1      A17 B18 A18 B19, A19 B20 (URC_GPLL1)
2      C18 D17 (URC_GPLL0), E16 F16 D18 E17 E18 F18 G18 G16 H16, D20 (VREF1_2),
       K19 (PCLKC2_1)
3      P16 (VREF1_3), T18 U18 U17, U16 T17 (LRC_GPLL0)
6      K4, K5 (VREF1_6), M5 M4 N5 N4 P5 N3 M3 L3 L2 N2 M1 L1 N1 P1 P2,
       P3 P4 (LLC_GPLL0)
7      A5 (ULC_GPLL0C), B5 C5 B4 A3 B3 E4 D5 C3 D3 F4 E3 E5 F5 A2 B1 C2 C1 D1 E1,
       B2 (VREF1_7), F3 E2 (PCLKC7_1, PCLKC7_0)
8      13 configuration balls
=====  ===========================================================================
