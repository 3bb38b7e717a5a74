Host and board interface
========================

The guidance processor is the quad-SPI controller. It loads DEM tiles into
SRAM A, writes pose tables and control registers, and reads
the archived grids, hazard maps and fix records from SRAM B. The lidar head
drives the six lanes, and two synchronous SRAMs hold tiles and results.

Top-level ports
---------------

====================  =====  =====  ==============================================
Port                  Dir    Width  Function
====================  =====  =====  ==============================================
ref_clk               in     1      25 MHz reference oscillator
board_reset_n         in     1      board reset, active low
lane_clk_p/n          in     1      forwarded 160 MHz lane clock, LVDS
lane_p/n              in     6      lane data, 320 Mb/s DDR, LVDS
qspi_sck              in     1      host clock, 50 MHz, mode 0
qspi_cs_n             in     1      host chip select, active low
qspi_io               inout  4      host data, nibble-wide
irq_n                 out    1      interrupt, active low
sram_a_clk            out    1      forwarded 125 MHz SRAM clock
sram_a_cke_n          out    1      clock enable, held asserted
sram_a_ce_n           out    1      chip enable
sram_a_we_n           out    1      write enable
sram_a_adv_ld_n       out    1      advance or load, held at load
sram_a_oe_n           out    1      output enable
sram_a_zz             out    1      sleep, held low
sram_a_bw_n           out    2      byte write enables
sram_a_addr           out    21     word address
sram_a_dq             inout  18     data
sram_b_*              ..     ..     as SRAM A
====================  =====  =====  ==============================================

Package pins and I/O standards are in ``pins.rst``.

Quad-SPI transactions
---------------------

Every phase uses all four data lines, most significant nibble first. Data are
sampled by the target on the rising edge of SCK and driven on the falling
edge (mode 0). A transaction is a command byte, a 24-bit address, dummy
clocks for reads, and data. A write ends with two trailing clocks after its
data, in which neither side drives the lines. Addresses increment by one
word per word transferred. The first byte that the target returns in every
read is the status byte.

=======  ===========  =======  ======  ==================================  ========
Code     Command      Address  Dummy   Data                                Trailing
=======  ===========  =======  ======  ==================================  ========
0x05     READ_STATUS  none     2       status byte                         0
0x02     REG_WRITE    24 bits  0       4 bytes per register                2
0x0B     REG_READ     24 bits  8       status, then 4 bytes per register   0
0x32     MEM_WRITE    24 bits  0       2 bytes per word (bits 15:0)        2
0xEB     MEM_READ     24 bits  16      status, then 3 bytes per word       0
=======  ===========  =======  ======  ==================================  ========

The target registers the data lines in its I/O cells and decodes every
nibble one SCK edge after it was sampled. The last word of a write is
therefore taken at the first trailing clock, and the second keeps the
transaction a whole number of bytes. A transaction that ends on the last
nibble of its command byte, or of a write word, leaves that byte or word
undecoded. The word is not written and the transfer counts as refused.

A memory address has the SRAM in bit 23 (0 for A, 1 for B) and the word
address in bits 20:0. MEM_WRITE writes zero into word bits 17:16. MEM_READ
returns ``{6'b0, word[17:0]}`` per word. An unknown command is ignored to the
end of the transaction and sets the sticky refused bit.

Dummy clocks
~~~~~~~~~~~~

A register read crosses to the core clock and back. The request leaves one
SCK edge after the last address nibble, because of the input registers, so
seven of the eight dummy clocks are left for it. It takes at most 3 core
clocks (27 ns) to be seen and one more to register the access, one more to
read, and the answer is taken into the SCK domain two SCK edges later. Seven
clocks (140 ns) cover 76 ns with margin.

A memory read waits for the arbiter. The host is served first, but a client
already granted may hold the SRAM for a burst of up to 16 words. The first
word is then back after at most 3 SRAM clocks of request crossing, 16 clocks
of burst, 2 clocks of SRAM pipeline, 2 clocks of capture and transfer, and 2
SCK edges of FIFO crossing: 23 x 8 ns + 40 ns = 224 ns. The request enters
the FIFO one SCK edge after the last address nibble, so fifteen of the
sixteen dummy clocks (300 ns) are left for it, a margin of 76 ns. The
controller reads ahead in bursts of 16 words, so later words, one every 6
SCK (120 ns), are always ready.

Status byte
~~~~~~~~~~~

=====  ===========================================================
Bit    Meaning
=====  ===========================================================
7      core domain in reset
6      acc domain in reset
5      lane domain in reset or lane clock absent
4      SRAM A domain in reset
3      SRAM B domain in reset
2      refused: a transfer was refused since the last status byte
1      frame_done interrupt pending
0      one
=====  ===========================================================

Bit 2 is sticky. It is cleared once a status byte that shows it set has been
sent in full, and no reset but the board reset clears it. Bit 0 lets the host
tell a driven status byte from an idle bus that reads zero.

Refused transfers
~~~~~~~~~~~~~~~~~

A transfer is refused, and bit 2 set, when:

* its target domain is in reset (the register file behind the core domain,
  or the SRAM behind its controller);
* it writes to the DEM tile slot that a running fix is reading;
* the quad-SPI domain was in reset when CS# fell, or its reset asserted
  before CS# rose, in which case the transaction is ignored from then on and
  the target does not drive the data lines;
* the transaction ends on the last nibble of its command byte or of a write
  word, without the trailing clocks;
* a domain reset cuts a burst, in which case the rest of the burst is refused.

A refused read returns the status byte and then all ones.

Registers
---------

Registers are 32 bits wide at word addresses. They are reset by the board
reset only, except where noted. Unused bits read as zero. An address that
holds no register reads as zero, and a write to it is ignored without being
refused.

=======  ================  ====  ============  ==========================================
Address  Name              Acc   Reset         Fields
=======  ================  ====  ============  ==========================================
0x000    ID                RO    0x5054524E    "PTRN"
0x001    VERSION           RO    0x00010000    major 31:16, minor 15:0
0x002    CONTROL           RW    0             0 run, 8 lane reset, 9 acc reset,
                                               10 core reset, 11 SRAM A reset,
                                               12 SRAM B reset, 13 quad-SPI reset
0x003    STATUS            RO    \-            0 lane clock present, 1 lanes relocking,
                                               7:2 lane framed, 13:8 lane barred,
                                               14 offset changed since read
0x004    LANE_ENABLE       RW    0x3F          5:0 lanes that close frames
0x005    FRAME_PERIOD      RW    16,000,000    29:0 P in ticks, at least 2^18
0x006    FRAME_ORIGIN      RW    0             29:0 O in engine time
0x007    ENGINE_TIME       RO    0             29:0 gate time, epoch resolution
0x008    TIME_OFFSET       RO    0             15:0 engine time offset in epochs
0x009    HAZARD_MIN_VALID  RW    41            6:0 least valid cells of a footprint
0x00A    SLOPE_LIMIT       RW    80            11:0 slope hazard limit
0x00B    ROUGH_LIMIT       RW    16            11:0 roughness hazard limit
0x00C    FIX_MIN_VALID     RW    2048          12:0 least valid template cells
0x00D    SEARCH_EXTENT     RW    193           7:0 vertical offsets searched, 1 to 193
0x00E    IRQ_STATUS        W1C   0             0 frame_done, 1 frame incomplete,
                                               2 offset changed
0x00F    IRQ_ENABLE        RW    0             as IRQ_STATUS
0x010    LAST_FRAME        RO    0xFFFF        15:0 last frame with results complete
0x011    POSE_COMMIT       WO    \-            15:0 frame number of the staged table
0x012    POSE_STATUS       RO    0xFFFF0000    0 accepted, 1 refused, 31:16 last decided
0x020    FIX_FRAME         RO    0             15:0 frame, 23:16 reason, 31:24 flags
0x021    FIX_OFFSET        RO    0             7:0 u0, 15:8 v0, 24:16 delta_u
0x022    FIX_DELTA_V       RO    0             8:0 delta_v
0x023    FIX_X             RO    0             fix_x, signed
0x024    FIX_Y             RO    0             fix_y, signed
0x025    FIX_SCORE_LOW     RO    0             score 31:0
0x026    FIX_SCORE_HIGH    RO    0             score 55:32
0x027    FIX_VALID_CELLS   RO    0             12:0 N
0x028    FRAME_FLAGS       RO    0             flags of the last frame
0x040    COUNTERS          RO    0             0x040 + n, see below
0x100    POSE_STAGING      RW    none          0x100 + n, see below
=======  ================  ====  ============  ==========================================

Frames are decided only while CONTROL bit 0 (run) is set. Frames that are
already decided when it is cleared still close and are reported. Once they
have closed the gate stops, and when run is set again the first frame that it
decides is the first that can still be decided in time. If run is set again
before they have closed, the gate goes on with the next frame in sequence and
decides it at once if its decision time has passed.

STATUS bits 13:8 show a lane as barred from a reset of the acc or lane domain,
or a loss of the lane clock, until the first frame decided after the lane's
first real marker is the oldest open frame.

LANE_ENABLE selects the lanes whose markers close frames and move the gate
time and the reference timebase, and whose bar flags a frame incomplete. The
returns of every lane are classified alike, whether it is enabled or not.

POSE_STATUS bits 31:16 are copied from the acc domain. A read that the
register file takes within four core clocks of leaving the board reset
returns zero in them.

Fix flags (FIX_FRAME bits 31:24): 0 border, 3 frame incomplete. Bits 1, 2
and 4 to 7 read as zero.

Counters saturate at 2^32 - 1 and are cleared by the board reset:

======  =================================
Offset  Counter
======  =================================
0-5     returns accepted, lane 0 to 5
6-11    slot errors, lane 0 to 5
12-17   marker failures, lane 0 to 5
18-23   synthetic markers, lane 0 to 5
24      returns dropped late
25      returns dropped out of range
26      returns dropped, no table
27      returns dropped, outside the table
28      returns dropped, outside the grid
29      returns dropped, no return
30      returns dropped, bank held
31      returns dropped, lane barred
32      merge FIFO overflows
33      frames closed
34      offset changes
======  =================================

Pose staging, written before POSE_COMMIT:

==============  =====================================================
Offset          Field
==============  =====================================================
0x00            29:0 t0
0x01            4:0 spacing_log2, 11:8 count
0x02            31 tile, 25:16 window_y, 9:0 window_x
0x10 + 16 i     sample i: T x, T y, T z (32 bits), then R row-major in
                nine words (17:0), i from 0 to 7
==============  =====================================================

The staging registers are not reset. Each holds what was last written to it
and is undefined until its first write.

SRAM memory maps
----------------

SRAM A holds two DEM tile slots. Sample (row, column) of slot ``q`` is at
word ``q * 2^20 + row * 1024 + column`` in bits 15:0.

SRAM B holds a ring of 16 result slots of 2^17 words. Frame ``k`` uses slot
``k mod 16`` at base ``(k mod 16) * 2^17``:

============  ===============  ================================================
Offset        Words            Contents
============  ===============  ================================================
0x00000       16,384           archived grid, cell ``y * 128 + x``:
                               17 valid, 16 saturated, 15:0 elevation
0x04000       3 x 14,400       hazard map, footprint ``fy * 120 + fx`` at
                               ``3 * index``: word 0 and word 1 as in the
                               specification, word 2 reserved for the step
                               height and not written
0x10000       32               frame record, below
============  ===============  ================================================

Frame record (16 bits per word):

=====  =================================
Word   Field
=====  =================================
0      frame number
1      frame flags
2-3    returns accepted (low word first)
4-5    returns dropped
6      valid cells
7      saturated cells
8      fix reason (7:0), fix flags (15:8)
9      u0 (7:0), v0 (15:8)
10     delta_u, signed
11     delta_v, signed
12-13  fix_x, low word first
14-15  fix_y
16-19  score, low word first
20     N
21     window_x
22     window_y
23     tile
=====  =================================

With fix reason 5, words 9 to 20 and the registers FIX_OFFSET to
FIX_VALID_CELLS carry no meaning, N (word 20 and FIX_VALID_CELLS) among them.

Requests that meet
------------------

==============================================  ================================================
Case                                            Outcome
==============================================  ================================================
host tile write against a fix, same slot        refused from the fix's frame start, just after
                                                the close, until the fix has read its last DEM
                                                row. A write before then is taken, also for a
                                                frame that is decided and not closed, and the
                                                fix reads the new data. A later write does not
                                                reach the fix
host write and any read of one SRAM word        served in grant order, a read granted later
                                                returns the new data
host read of a result slot being written        order free per word, the word as it is at grant
pose commit for an open or decided frame        refused, POSE_STATUS bit 1
pose staging write or read during a commit      taken, and the commit keeps the table as it
                                                stood at its POSE_COMMIT write
pose commit while earlier commits wait          taken and offered to the gate in order,
                                                POSE_STATUS answers the newest commit
pose commit while four commits wait, which      taken in place of the oldest commit not yet
only a long acc or core reset makes             offered to the gate, which is never answered
(specification, Pose commit)
pose commit racing the decision                 the decision samples the slot once, a commit
                                                seen after it is refused
register write to a unit in reset               registers accept it, the unit sees the value
                                                when it leaves reset
memory access to an SRAM in reset               refused
two frames' returns to one cell                 never, each frame has its own bank
two returns of one frame to one cell            merged exactly, order free
register request and a register file reset      answered once, as refused, and nothing is
                                                written
register request and a quad-SPI reset           no request is made or lost, and the cut
                                                transaction is refused
FIX_FRAME to FRAME_FLAGS burst and a report     the words can come from two frames. The host
                                                reads FIX_FRAME again after the burst and
                                                repeats the burst until the two agree
==============================================  ================================================
