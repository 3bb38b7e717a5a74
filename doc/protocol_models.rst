Protocol models
===============

Two Murphi models check the ordering rules of the memories ahead of their RTL.
``protocol/memory_order.m`` works at message level. It covers the SRAM
controllers with their clients and the hand-off of the grid banks between the
accumulator and the finisher. ``protocol/accumulator_pipeline.m`` works clock
by clock on the grid accumulator's read-modify-write pipeline and the
finisher's pass over a closed bank. Both are checked with rumur (Debian
package ``rumur``), and the generated verifier is compiled with
``cc -O2 -mcx16``.

Every model is explored exhaustively from its start states. A rule that meets
a message its state does not expect raises an error, and so does a failed
invariant, a liveness property that cannot be reached again, or a state with
no way forward (rumur's deadlock check).

Running the models
------------------

``protocol/run.sh`` builds and runs every ``protocol/*.m``, or the models
named on its command line, and prints one line per model with its state count.
It exits non-zero on any error, deadlock, liveness violation, time-out or
missing tool. Verifiers, generated C and logs go to ``build/protocol/``.

=======================  ==================  ================================
Variable                 Default             Use
=======================  ==================  ================================
``PROTOCOL_TIME_LIMIT``  300                 seconds allowed for one model
``PROTOCOL_THREADS``     2                   rumur verifier threads
``PROTOCOL_BUILD``       ``build/protocol``  output folder
=======================  ==================  ================================

``pytest tests/protocol`` runs the runner on both models. It then builds a
seeded-bad copy of a model for every row of the table in Seeded-bad copies,
runs it with one thread, and requires it to fail on the stated check. Each
case table under Testbench cases must equal the counterexample that its copy
produces, so the tables cannot drift from the models. The runner itself is
also made to fail once each on a seeded error, a time-out, a missing model and
a missing rumur.

Results
-------

=========================  ==========  ===========  ========
Model                      States      Rules fired  Time
=========================  ==========  ===========  ========
``memory_order``           6,255,144   24,839,298   138 s
``accumulator_pipeline``   2,276,896   17,061,856   168 s
=========================  ==========  ===========  ========

Both verifiers ran with two threads. ``protocol/run.sh`` took 5 min 21 s for
both, compiles included, and ``pytest tests/protocol`` took 11 min 44 s for
its 75 tests, all of which passed. The machine was shared with other builds
during these runs, and the pipeline model's time is over half of its
five-minute limit.

The seeded-bad copies run with one thread, and rumur then explores breadth
first, so every counterexample below is a shortest one.

Message model
-------------

``memory_order.m`` holds three parts: SRAM A, SRAM B and the grid banks. Each
part has its own start states and every rule is guarded by the part, so the
parts never run together and the state count is their sum, not their product.
State that a part does not use stays undefined.

SRAM ports
~~~~~~~~~~

One controller is modelled per part, with the arbiter, a two-deep SRAM
pipeline, the capture register and the transfer stage. A client's requests
cross into the SRAM clock through its own FIFO. The crossing is not modelled
in detail. Instead every client step may fall between any two SRAM clocks,
which covers every crossing delay.

Each SRAM clock does the following, in this order:

#. The transfer stage hands its read word to the client.
#. The capture register moves to the transfer stage.
#. The beat issued two clocks earlier has its data phase. A write changes the
   word. A read is compared with the word as it stood at its grant and goes
   to the capture register.
#. The pipeline shifts by one.
#. With no burst active, the arbiter grants a waiting client, host first. The
   first beat of the burst is issued in the same clock, so bursts follow each
   other without an idle cycle.

=====================  ==================  ==================================
Item                   Model               Design
=====================  ==================  ==================================
words of SRAM A        2                   2 tile slots of 2^20 words
words of SRAM B        3                   result slots of 2^17 words
burst length           1 or 2              1 to 16
address to data        2 clocks            2 clocks
host request FIFO      1 burst request     set by the RTL
strip request FIFO     2 entries           set by the RTL
host return FIFO       2 words             at least one 16-word burst
word values            0 to 2              18 bits
=====================  ==================  ==================================

Word 0 of SRAM A is a word of tile slot 0 and word 1 a word of slot 1. Words 0
and 1 of SRAM B are archive words of one result slot and word 2 is its fix
record. Every write adds one to the word modulo 3. At most two writes are in
flight, so a read that misses either of them returns a different value.

==========  =========================================  ===========================
SRAM        Client                                     Requests
==========  =========================================  ===========================
A           host                                       reads and writes, any word
A           strip reads of the correlator              fix begin, 1-word reads of
                                                       the fix's slot, fix end
B           host                                       reads, any word
B           archive and map writes of the result       writes, words 0 and 1
            writer
B           fix record write                           writes, word 2
==========  =========================================  ===========================

Checks:

=================================================  ==================================================
Check                                              Property
=================================================  ==================================================
read data differ from grant order                  a read returns the word as it stood at its grant
read data returned out of request order            a client's read words come back in request order
read data for a client with no read outstanding    read data reach only a client that waits for them
return fifo overflow                               read data never meet a full host return FIFO
tile changed under a running fix                   every strip read of one fix sees the same tile
host waits less than one burst                     other clients' beats while the host could go are
                                                   fewer than one burst
idle sram holds the granted writes                 with the pipeline empty, every word holds the
                                                   last write granted to it
refused write reaches the status byte              a refused write stays in the sticky bit until a
                                                   status byte showing it is sent
waiting request is granted once the host takes     no request waits on anything but read data that
its data                                           the host will take, so the controller cannot
                                                   deadlock
=================================================  ==================================================

Grid bank hand-off
~~~~~~~~~~~~~~~~~~

The banks part has two banks of two cells. A cell holds the number of returns
written to it, modulo 3. The accumulator pipeline is three stages deep and the
read-modify-write is one step in its last stage, because the pipeline model
covers the merge. The design writes in its fifth stage, and the pipeline
model checks the hand-off at that depth. Every acc clock may bring a return to the oldest open frame
or to the next one, a frame close, and a finisher stall from SRAM B's
backpressure. A return for a bank that is not open to its frame is dropped.
Late and out-of-range returns are dropped at the gate and look like an idle
clock, so they are not modelled.

A bank is writing, closed, finishing or clearing. A close turns the oldest
frame's bank to closed. The finisher takes the banks in close order, and it
takes a closed bank only when no return of that bank is left in the pipeline.
It reads and clears one cell per clock, checks the cell, and releases the bank
after the last cell. The bank then takes the frame two ahead.

An acc-domain reset keeps only the block RAM and the frame counter, so the
start states are every reset: every bank content and every oldest frame. Both
banks are then cleared, two cells per clock with both ports writing, before
the gate opens.

Checks:

==================================================  ==================================================
Check                                               Property
==================================================  ==================================================
accumulator wrote a bank the finisher holds         the accumulator never writes a finishing bank
return accepted into a bank that holds another      a bank takes returns of one frame only
frame
finisher saw other returns than its frame's         every cell the finisher reads holds exactly the
                                                    accepted returns of its frame
bank holds exactly its frame's accepted returns     in every state, each cell plus the returns still
                                                    in the pipeline equals the accepted returns, so
                                                    a released or reset bank is empty
frames finished out of close order                  the finisher ends frames in close order
banks return to writing (liveness)                  from every state both banks can return to
                                                    writing with the finisher idle
deadlock                                            every state has a step that changes it
==================================================  ==================================================

What the message model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Resets of the SRAM and quad-SPI domains, with the refusal of a cut burst.
  Only the acc-domain reset is modelled.
* The FIFO pointer logic of the crossings, which is replaced by free
  interleaving.
* The quad-SPI transaction itself. The status byte is two steps, shown and
  sent, and the host takes read words in any later step.
* Data values beyond three per word, the map's word layout, and writes of the
  host to SRAM B, which the interface does not have.
* The host's wait is counted in beats. The dummy clock count is derived in the
  interface document from the same bound.
* Frame flags. The drop of a return for a held bank is modelled, the
  ``bank_held`` flag that goes with it is not.
* A close is not offered for a bank that already has a frame waiting behind
  the finisher, which at the real frame period would need the finisher to
  fall more than two frames behind.

Pipeline model
--------------

``accumulator_pipeline.m`` has one rule per acc clock edge. Its inputs at each
edge are an optional return (bank, cell, elevation), a close of the oldest
frame and a finisher stall. Each bank is a block RAM whose port A reads, with
the data one clock after the address and no output register, and whose port
B writes from a register. The read word is registered in the fabric before
the merge uses it. Every write, of the accumulator or of the finisher, is
loaded into the port B register of its bank at one edge and reaches the RAM
at the next. A read issued at the edge where port B writes the same word
returns an unknown word, and neither the merge nor the finisher may use it.

=====  ====================================================================
Stage  At the edge that ends it
=====  ====================================================================
A      the return's address is sampled by port A
B      the read word arrives and is registered into C
C      the merge. The old value is taken from stage D if D holds the same
       bank and cell, else from stage E, else from stage F, else from stage
       G, else from the registered read. The new value is registered into D.
D      the word is loaded into the port B register of its bank
E      the port B register. The word is written through port B.
F      holds the word written at the previous edge
G      holds the word written two edges before, for one clock only
=====  ====================================================================

A return that follows another to the same cell by one to four clocks reads
the RAM before that write, or at the edge of it, so it takes the word from
stage D, E, F or G. From five clocks on the read is current. The design
compares stage B with stages C, D, E and F and registers the choice. One
clock later that choice names the same word as the model's comparison of
stage C with stages D, E, F and G.

A cell is empty (count 0, sum 0), valid, or saturated (count 0, sum all ones).
A return to a valid cell at the highest count saturates it, and a saturated
cell stays saturated until cleared.

The finisher takes the first closed bank once stages A to D hold no return of
it. The write in stage E at that edge is the last one to the bank. From the
next clock on, at every edge where it is not stalled, the finisher reads the
next cell on port A and loads into the port B register the clear of the cell
that it read at the previous such edge, taking that cell's word as it does
so. The clear reaches the RAM at the next edge, stalled or not. A stall holds
the port A output. The bank is opened again at the edge that loads the last
clear, and a return for it can enter stage A from the next clock on, so its
read comes one clock after the last clear is written. The design makes its
first read eight clocks later than the model, once the frame record has
settled, so the model's first read is the earliest one.

In the design port A reads on every clock, and the finisher keeps the word of
its last read in a fabric register over a stall, which is what the model's
held port A output stands for. Each of the five block columns of a bank has
its own port A select register, which follows the finisher's ownership of the
bank one clock late. The finisher's first read comes eight clocks after the
hand-off and a return reaches port A two clocks after the release, so the
delay is never seen. The model does not contain the select. The unit
testbench checks on every clock that no return is read while a column
selects the finisher, that no finisher read is made while a column selects
stage A, and that the clear select of every column equals the clear.

=====================  ==================  ==================================
Item                   Model               Design
=====================  ==================  ==================================
banks                  2                   2
cells per bank         2                   16,384
count                  2 bits, 0 to 3      12 bits
elevation              1 or 2, 2 bits      16 bits
sum                    4 bits, 15 is all   28 bits
                       ones
=====================  ==================  ==================================

The sum keeps the width of the count plus the elevation, as in the design, so
all ones is never a real sum. Data are kept for one cell, chosen by the start
state, and every other cell carries its address only. The start states cover
every cell, so every cell is checked in some run. A merge that takes another
cell's data into the tracked cell is an error. The returns of the other cells
carry no elevation, and their writes leave the pipeline after stage D,
because only a write of the tracked cell can be merged into it and port
ownership is checked in stage D. A return to the other bank is offered only
at the tracked cell's address. A return to another address of that bank
takes the same steps and can never meet the tracked cell in a merge, while
the one at the tracked address is the return that a bank compare must tell
apart. Without this last cut the model has 3,771,760 states and took 297 s,
at the five-minute limit. Keeping the other cells' writes up to stage E as
well gave about 7.7 million states, and that run was stopped in its liveness
check after 4 min 43 s.

Checks:

====================================================  ==============================================
Check                                                 Property
====================================================  ==============================================
idle grid equals the reference                        with stages A to E and the finisher's clear
                                                      register empty, the tracked cell equals the
                                                      exact total of the returns sent to it,
                                                      saturation applied to the total
merge took the data of another cell                   the merge uses only the tracked cell's own word
merge took a word read while port b wrote it          the merge never uses a read that met a write
                                                      of the same word
finisher read differs from the reference              the finisher reads the exact total
port a of a held bank used by the accumulator         the finisher has port A of its bank alone
port b of a held bank used by the accumulator         no write of the accumulator is loaded into the
                                                      port B register of the finisher's bank
every closed bank is released (liveness)              from every state both banks can be open again
====================================================  ==============================================

What the pipeline model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Widths: saturation comes at the fourth return instead of the 4096th.
* The frame gate. Any open bank can receive a return, and a close always
  closes the oldest frame's bank.
* Resets and the bank clear after them, which the message model covers.
* Data of the cells other than the tracked one, their writes after stage D,
  and returns to the other bank at another address than the tracked one, as
  described above.
* The port A select registers of the block columns, which follow the
  finisher's ownership of a bank one clock late. The unit testbench checks
  them on every clock.
* The finisher's wait for the frame record after the hand-off, and the divider
  and FIFO behind its read. A stall stands for every clock on which the pass
  waits.

Decisions for the specification
-------------------------------

The specification and the interface document do not state the rules below.
The models were written to them and checked with them, so the RTL must follow
them.

#. Host reads and host writes of one SRAM pass through one request FIFO in
   the host's order, so a host read after a host write to the same word
   returns the new data.
#. The arbiter decides only at burst boundaries. A client granted keeps the
   SRAM for its whole burst, the host is granted first at the next boundary,
   and other clients are served in any order (round robin satisfies the
   model).
#. Read data have no ready, so a host read burst is granted only when the host
   return FIFO has room for every word of it, counting the words still in the
   SRAM pipeline, capture and transfer stages.
#. The lock that refuses host writes into a running fix's tile slot is set
   and cleared by fix-begin and fix-end markers that the correlator puts into
   its strip request FIFO, in order with its reads, and that the controller
   acts on when it takes them from the FIFO. Keyed on the correlator's
   fix-running level instead, a host write granted between the last strip read
   request and its grant changes the tile under the fix (case
   ``lock_from_fix_running_level``). The client interface of the
   specification has no field for the markers and needs one, or an equal
   rule.
#. The refusal is made per word when the word is issued. The refused word's
   clock passes with the bus idle and the rest of the burst goes on.
#. A refusal that arrives while a status byte showing the refused bit is
   being sent sets the bit again after that byte, so it is shown in a later
   status byte.
#. Strip read data go to the strip buffer, which always has room for the rows
   it requested, so strip reads are granted without a credit check.
#. The finisher takes closed banks in close order, never the first closed bank
   it finds.
#. A frame that closes while its bank is still held by the finisher has had
   every return dropped. It closes empty, flagged ``bank_held``, and the
   finisher passes the cleared bank for it in its turn, so frames leave the
   finisher in close order and the bank returns to writing only after that.
#. A return accepted in the clock of its frame's close belongs to that frame.
   The finisher takes the bank once stages A to D hold no return of it, and
   its first access can come one clock after the hand-off.
#. The read of port A is registered before the merge, so the merge is in the
   third stage. Port B is driven only from registers, one set per block
   column, so the merged word is loaded into them in the fourth stage and
   written in the fifth.
#. A block RAM read at the edge where the other port writes the same word is
   taken to return an unknown word. The finisher therefore loads the clear of
   a cell one advancing edge after its read, and the merge never uses such a
   read.
#. The merge takes the old value from stage D first, then stage E, then stage
   F, then stage G, then the registered read, and compares both bank and
   cell. Stage G holds a word only in the second clock after its write, and
   covers a return that is read at the edge of that write.
#. The bank is released at the edge that loads its last clear into the port B
   register. That clear is written at the next edge, one clock before a
   return of the next frame can be read.
#. Saturation is decided on the merged old value, so a cell saturates on its
   4096th return however closely the returns follow each other.

Seeded-bad copies
-----------------

Each row is one text change to a model. The test suite applies it, runs the
copy and requires the stated check to fail first. Every check of the models
appears in the last column at least once.

.. list-table::
   :header-rows: 1

   * - Copy
     - Change
     - Fails on
   * - ``host_not_first``
     - the arbiter may grant any waiting client
     - host waits less than one burst
   * - ``read_without_return_room``
     - a host read is granted without room in the return FIFO
     - return fifo overflow
   * - ``return_room_off_by_one``
     - a host read needs one word more room than it has words
     - waiting request is granted once the host takes its data
   * - ``lock_from_fix_running_level``
     - the refusal lock follows the correlator's fix-running level
     - tile changed under a running fix
   * - ``write_data_one_clock_early``
     - write data are driven one clock after the address
     - read data differ from grant order
   * - ``write_enable_never_asserted``
     - the write never reaches the SRAM
     - idle sram holds the granted writes
   * - ``burst_address_not_advanced``
     - the burst address does not advance
     - read data returned out of request order
   * - ``strip_data_routed_to_host``
     - strip read data are routed to the host
     - read data for a client with no read outstanding
   * - ``refusal_not_recorded``
     - a refusal does not set the sticky bit
     - refused write reaches the status byte
   * - ``status_clear_drops_late_refusal``
     - a status byte clears the sticky bit whatever arrived while it was sent
     - refused write reaches the status byte
   * - ``handoff_ignores_pipeline``
     - the finisher takes a closed bank at once
     - finisher saw other returns than its frame's
   * - ``handoff_ignores_write_stage``
     - the hand-off ignores the write stage
     - accumulator wrote a bank the finisher holds
   * - ``handoff_waits_for_other_bank``
     - the finisher waits for the other bank to be writing
     - deadlock
   * - ``release_keeps_bank_closed``
     - a finished bank stays closed
     - banks return to writing (liveness)
   * - ``held_bank_not_dropped``
     - returns for a held bank are accepted
     - return accepted into a bank that holds another frame
   * - ``finisher_takes_any_closed_bank``
     - the finisher takes the lowest closed bank
     - frames finished out of close order
   * - ``no_clear_after_reset``
     - the gate opens after reset without the clear
     - bank holds exactly its frame's accepted returns
   * - ``deferred_close_lost``
     - a frame closed while its bank is held is forgotten
     - return accepted into a bank that holds another frame
   * - ``finisher_does_not_clear``
     - the finisher leaves the cell as it was
     - bank holds exactly its frame's accepted returns
   * - ``no_d_bypass``
     - no bypass from stage D
     - idle grid equals the reference
   * - ``no_e_bypass``
     - no bypass from stage E
     - idle grid equals the reference
   * - ``no_f_bypass``
     - no bypass from stage F
     - idle grid equals the reference
   * - ``no_g_bypass``
     - no bypass from stage G
     - merge took a word read while port b wrote it
   * - ``e_before_d``
     - stage E is tried before stage D
     - idle grid equals the reference
   * - ``f_before_e``
     - stage F is tried before stage E
     - idle grid equals the reference
   * - ``g_before_f``
     - stage G is tried before stage F
     - idle grid equals the reference
   * - ``bank_not_compared``
     - the bypass compares the cell only
     - merge took the data of another cell
   * - ``saturation_stored_as_empty``
     - a saturating cell is stored as empty
     - idle grid equals the reference
   * - ``handoff_ignores_stage_b``
     - the hand-off ignores stage B
     - port b of a held bank used by the accumulator
   * - ``handoff_ignores_stage_c``
     - the hand-off ignores stage C
     - port b of a held bank used by the accumulator
   * - ``handoff_ignores_stage_d``
     - the hand-off ignores stage D
     - finisher read differs from the reference
   * - ``return_accepted_for_held_bank``
     - returns are accepted for a finishing bank
     - port a of a held bank used by the accumulator
   * - ``finisher_clears_read_address``
     - the finisher loads the clear of the cell that port A reads at the same
       edge
     - idle grid equals the reference
   * - ``bank_never_released``
     - the finisher closes the bank again instead of releasing it
     - every closed bank is released (liveness)

Testbench cases
---------------

Each counterexample is kept as a testbench case. A case lists the inputs, step
by step, on which the seeded-bad copy fails. The RTL must pass it with the
outcome that its first sentence states.

In the pipeline cases a clock is an acc clock, and a return is a grid write
(bank, cell, elevation) at the accumulator input. Cells 0 and 1 stand for any
two cells of a bank, and elevations 1 and 2 for any two elevations. A close is
the close of the oldest frame, and a stall holds the finisher for that clock.
The design's finisher waits only on the cell FIFO, so the unit testbench
replays a stall as an idle clock and stalls the cell stream at random instead.

In the SRAM cases a ``sram clock`` step is one clock of the controller and the
other steps are client actions that happen between two clocks. ``grant to``
names the client the arbiter chose where it had a choice. In the bank cases an
``acc clock`` step is one acc clock with the inputs given. A reset case starts
from the given returns left in bank 0 cells 0 and 1 and bank 1 cells 0 and 1,
and the given oldest frame.

Pipeline cases
~~~~~~~~~~~~~~

Case ``no_d_bypass``
^^^^^^^^^^^^^^^^^^^^

Two returns to one cell on consecutive clocks. The cell ends with count 2 and
the sum of both elevations. The counterexample tracked cell 0, 0.

   =====  =======  =====  =====
   Clock  Return   Close  Stall
   =====  =======  =====  =====
   1      0, 0, 1  no     no
   2      0, 0, 1  no     no
   3      none     no     no
   4      none     no     no
   5      none     no     no
   6      none     no     no
   7      none     no     no
   =====  =======  =====  =====

Case ``no_e_bypass``
^^^^^^^^^^^^^^^^^^^^

Two returns to one cell on clocks 1 and 3. The cell ends with count 2 and the
sum of both elevations. The counterexample tracked cell 0, 0.

   =====  =======  =====  =====
   Clock  Return   Close  Stall
   =====  =======  =====  =====
   1      0, 0, 1  no     no
   2      none     no     no
   3      0, 0, 1  no     no
   4      none     no     no
   5      none     no     no
   6      none     no     no
   7      none     no     no
   8      none     no     no
   =====  =======  =====  =====

Case ``no_f_bypass``
^^^^^^^^^^^^^^^^^^^^

Two returns to one cell on clocks 1 and 4, so the second reads the RAM one
clock before the first is written. The cell ends with count 2 and the sum of
both elevations. The counterexample tracked cell 0, 0.

   =====  =======  =====  =====
   Clock  Return   Close  Stall
   =====  =======  =====  =====
   1      0, 0, 1  no     no
   2      none     no     no
   3      none     no     no
   4      0, 0, 1  no     no
   5      none     no     no
   6      none     no     no
   7      none     no     no
   8      none     no     no
   9      none     no     no
   =====  =======  =====  =====

Case ``no_g_bypass``
^^^^^^^^^^^^^^^^^^^^

Two returns to one cell on clocks 1 and 5, so the second is read at the edge
that writes the first. The cell ends with count 2 and the sum of both
elevations. The counterexample tracked cell 0, 0.

   =====  =======  =====  =====
   Clock  Return   Close  Stall
   =====  =======  =====  =====
   1      0, 0, 1  no     no
   2      none     no     no
   3      none     no     no
   4      none     no     no
   5      0, 0, 1  no     no
   6      none     no     no
   7      none     no     no
   8      none     no     no
   =====  =======  =====  =====

Case ``e_before_d``
^^^^^^^^^^^^^^^^^^^

Three returns to one cell on consecutive clocks, so stages D and E hold the
cell together. The cell ends with count 3. The counterexample tracked cell 0,
0.

   =====  =======  =====  =====
   Clock  Return   Close  Stall
   =====  =======  =====  =====
   1      0, 0, 1  no     no
   2      0, 0, 1  no     no
   3      0, 0, 1  no     no
   4      none     no     no
   5      none     no     no
   6      none     no     no
   7      none     no     no
   8      none     no     no
   =====  =======  =====  =====

Case ``f_before_e``
^^^^^^^^^^^^^^^^^^^

Returns to one cell on clocks 1, 2 and 4, so stages E and F hold the cell
together. The cell ends with count 3. The counterexample tracked cell 0, 0.

   =====  =======  =====  =====
   Clock  Return   Close  Stall
   =====  =======  =====  =====
   1      0, 0, 1  no     no
   2      0, 0, 1  no     no
   3      none     no     no
   4      0, 0, 1  no     no
   5      none     no     no
   6      none     no     no
   7      none     no     no
   8      none     no     no
   9      none     no     no
   =====  =======  =====  =====

Case ``g_before_f``
^^^^^^^^^^^^^^^^^^^

Returns to one cell on clocks 1, 2 and 5, so stages F and G hold the cell
together. The cell ends with count 3. The counterexample tracked cell 0, 0.

   =====  =======  =====  =====
   Clock  Return   Close  Stall
   =====  =======  =====  =====
   1      0, 0, 1  no     no
   2      0, 0, 1  no     no
   3      none     no     no
   4      none     no     no
   5      0, 0, 1  no     no
   6      none     no     no
   7      none     no     no
   8      none     no     no
   9      none     no     no
   10     none     no     no
   =====  =======  =====  =====

Case ``bank_not_compared``
^^^^^^^^^^^^^^^^^^^^^^^^^^

Returns to the same cell of the two banks on consecutive clocks. Each bank's
cell ends with count 1. The counterexample tracked cell 0, 0.

   =====  =======  =====  =====
   Clock  Return   Close  Stall
   =====  =======  =====  =====
   1      1, 0, 1  no     no
   2      0, 0, 1  no     no
   3      none     no     no
   4      none     no     no
   5      none     no     no
   =====  =======  =====  =====

Case ``saturation_stored_as_empty``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Returns to one cell until it saturates. At full width the case needs 4096
returns, and the cell must read count 0 and sum all ones. The counterexample
tracked cell 0, 0.

   =====  =======  =====  =====
   Clock  Return   Close  Stall
   =====  =======  =====  =====
   1      0, 0, 1  no     no
   2      0, 0, 1  no     no
   3      0, 0, 1  no     no
   4      0, 0, 1  no     no
   5      none     no     no
   6      none     no     no
   7      none     no     no
   8      none     no     no
   9      none     no     no
   =====  =======  =====  =====

Case ``handoff_ignores_stage_b``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A close one clock after the frame's last return. The write of that return
completes before the finisher uses the bank's ports. The counterexample tracked
cell 0, 0.

   =====  =======  =====  =====
   Clock  Return   Close  Stall
   =====  =======  =====  =====
   1      0, 0, 1  no     no
   2      none     yes    no
   3      none     no     no
   4      none     no     no
   5      none     no     no
   =====  =======  =====  =====

Case ``handoff_ignores_stage_c``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A close two clocks after the frame's last return. The write of that return
completes before the finisher uses the bank's ports. The counterexample tracked
cell 0, 0.

   =====  =======  =====  =====
   Clock  Return   Close  Stall
   =====  =======  =====  =====
   1      0, 0, 1  no     no
   2      none     no     no
   3      none     yes    no
   4      none     no     no
   5      none     no     no
   =====  =======  =====  =====

Case ``handoff_ignores_stage_d``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A close three clocks after the frame's last return. The write of that return
reaches the RAM before the finisher's first read. The counterexample tracked
cell 0, 0.

   =====  =======  =====  =====
   Clock  Return   Close  Stall
   =====  =======  =====  =====
   1      0, 0, 1  no     no
   2      none     no     no
   3      none     no     no
   4      none     yes    no
   5      none     no     no
   6      none     no     no
   7      none     no     no
   =====  =======  =====  =====

Case ``return_accepted_for_held_bank``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A return for a bank that the finisher holds. The return never reaches stage A.
The counterexample tracked cell 0, 0.

   =====  =======  =====  =====
   Clock  Return   Close  Stall
   =====  =======  =====  =====
   1      none     yes    no
   2      none     no     no
   3      0, 0, 1  no     no
   4      none     no     no
   =====  =======  =====  =====

Case ``finisher_clears_read_address``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A pass over a frame with one return, with the finisher stalled after the clear
of the first cell is loaded. Each cell is cleared after its word is taken, and
the bank is empty after the pass. The counterexample tracked cell 0, 0.

   =====  =======  =====  =====
   Clock  Return   Close  Stall
   =====  =======  =====  =====
   1      0, 0, 1  no     no
   2      none     no     no
   3      none     no     no
   4      none     no     no
   5      none     yes    no
   6      none     no     no
   7      none     no     no
   8      none     no     no
   9      none     no     yes
   =====  =======  =====  =====

Case ``bank_never_released``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A close followed by the finisher's pass. The bank is open again after its last
cell is cleared. The counterexample tracked cell 1, 0.

   =====  =======  =====  =====
   Clock  Return   Close  Stall
   =====  =======  =====  =====
   1      1, 0, 2  no     no
   2      1, 0, 2  no     no
   3      none     no     no
   4      none     no     no
   5      1, 0, 2  no     no
   6      1, 1, 1  no     no
   7      1, 1, 1  yes    no
   8      none     no     no
   9      1, 0, 1  yes    no
   =====  =======  =====  =====

SRAM cases
~~~~~~~~~~

Case ``host_not_first``
^^^^^^^^^^^^^^^^^^^^^^^

A host read waits while an archive burst is requested. The host is granted
first.

   ====  ==============================
   Step  Event
   ====  ==============================
   0     start, SRAM B
   1     host read, word 0, 1 word
   2     archive write, word 0, 2 words
   3     sram clock, grant to archive
   4     sram clock
   ====  ==============================

Case ``read_without_return_room``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A second host read while the first read's word is still in the return FIFO. It
is granted only when the FIFO has room for both its words.

   ====  ==========================
   Step  Event
   ====  ==========================
   0     start, SRAM A
   1     host read, word 0, 1 word
   2     sram clock
   3     host read, word 0, 2 words
   4-9   sram clock
   ====  ==========================

Case ``return_room_off_by_one``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A host read as long as the return FIFO into an empty FIFO. It is granted at
once.

   ====  ==========================
   Step  Event
   ====  ==========================
   0     start, SRAM A
   1     host read, word 0, 2 words
   ====  ==========================

Case ``lock_from_fix_running_level``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A host write to the running fix's slot after the fix's last strip read request
and before its grant. The write is refused, the sticky bit is set, and the
strip read returns the old word.

   ====  ==========================
   Step  Event
   ====  ==========================
   0     start, SRAM A
   1     fix begins on slot 0
   2     sram clock, grant to strip
   3     strip read
   4     sram clock, grant to strip
   5     host write, word 0, 1 word
   6     strip read
   7     fix ends
   8     sram clock
   9     sram clock, grant to strip
   ====  ==========================

Case ``write_data_one_clock_early``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A host read and then a host write of one word on consecutive clocks. The read
returns the old word.

   ====  ==========================
   Step  Event
   ====  ==========================
   0     start, SRAM A
   1     host read, word 0, 1 word
   2     sram clock
   3     host write, word 0, 1 word
   4-5   sram clock
   ====  ==========================

Case ``write_enable_never_asserted``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A single host write. The word holds the new data once the pipeline is empty.

   ====  ==========================
   Step  Event
   ====  ==========================
   0     start, SRAM A
   1     host write, word 0, 1 word
   2-4   sram clock
   ====  ==========================

Case ``burst_address_not_advanced``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A two-word host read. Words 0 and 1 come back in that order.

   ====  ==========================
   Step  Event
   ====  ==========================
   0     start, SRAM A
   1     host read, word 0, 2 words
   2-7   sram clock
   ====  ==========================

Case ``strip_data_routed_to_host``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A strip read with no host read outstanding. Its data go to the strip buffer
only.

   ====  ==========================
   Step  Event
   ====  ==========================
   0     start, SRAM A
   1     fix begins on slot 0
   2     sram clock, grant to strip
   3     strip read
   4     sram clock, grant to strip
   5-8   sram clock
   ====  ==========================

Case ``refusal_not_recorded``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A host write to the running fix's slot. It is refused and the next status byte
shows the refused bit.

   ====  ==========================
   Step  Event
   ====  ==========================
   0     start, SRAM A
   1     fix begins on slot 0
   2     sram clock, grant to strip
   3     host write, word 0, 1 word
   4     sram clock
   ====  ==========================

Case ``status_clear_drops_late_refusal``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A second refusal while a status byte that shows the refused bit is being sent.
The bit is still set in the following status byte.

   ====  ==========================
   Step  Event
   ====  ==========================
   0     start, SRAM A
   1     fix begins on slot 0
   2     sram clock, grant to strip
   3     host write, word 0, 1 word
   4     sram clock
   5     host write, word 0, 1 word
   6     status byte shows refused
   7     sram clock
   8     status byte sent
   ====  ==========================

Grid bank cases
~~~~~~~~~~~~~~~

Case ``handoff_ignores_pipeline``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A return in the clock of its frame's close. The finisher reads it in that
frame.

   ====  ====================================================
   Step  Event
   ====  ====================================================
   0     reset with cells 0 0 0 0, oldest frame 0
   1     acc clock
   2     acc clock, return to the oldest frame, cell 0, close
   3-4   acc clock
   ====  ====================================================

Case ``handoff_ignores_write_stage``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A close one clock after the frame's last return. The finisher starts only
after that return is written.

   ====  =============================================
   Step  Event
   ====  =============================================
   0     reset with cells 0 0 0 0, oldest frame 0
   1     acc clock
   2     acc clock, return to the oldest frame, cell 0
   3     acc clock, close
   4-5   acc clock
   ====  =============================================

Case ``handoff_waits_for_other_bank``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Frames close on four consecutive clocks, the last two while their banks are
held. The finisher passes all four in close order and both banks return to
writing.

   ====  ====================================================
   Step  Event
   ====  ====================================================
   0     reset with cells 0 0 0 0, oldest frame 0
   1     acc clock
   2     acc clock, return to the oldest frame, cell 0, close
   3-5   acc clock, close
   ====  ====================================================

Case ``release_keeps_bank_closed``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A frame closes after returns to both open frames. Its bank returns to writing
after the pass.

   ====  ==================================================
   Step  Event
   ====  ==================================================
   0     reset with cells 0 0 0 0, oldest frame 3
   1     acc clock
   2-3   acc clock, return to the oldest frame, cell 0
   4-5   acc clock, return to the oldest frame, cell 1
   6-7   acc clock, return to the next frame, cell 1
   8     acc clock, return to the next frame, cell 0
   9     acc clock, return to the next frame, cell 1, close
   10    acc clock, return to the oldest frame, cell 1
   ====  ==================================================

Case ``held_bank_not_dropped``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A return for frame k+2 while bank k is held. The return is dropped and frame
k+2 is flagged bank_held.

   ====  ===========================================
   Step  Event
   ====  ===========================================
   0     reset with cells 0 0 0 0, oldest frame 0
   1     acc clock
   2     acc clock, close
   3     acc clock, return to the next frame, cell 0
   ====  ===========================================

Case ``finisher_takes_any_closed_bank``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Two frames close on consecutive clocks. The finisher passes the older frame
first.

   ====  ====================================================
   Step  Event
   ====  ====================================================
   0     reset with cells 0 0 0 0, oldest frame 0
   1     acc clock
   2     acc clock, return to the oldest frame, cell 0, close
   3     acc clock, close
   4-6   acc clock
   ====  ====================================================

Case ``no_clear_after_reset``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

An acc-domain reset with returns left in a bank. Both banks are empty before
the first frame opens.

   ====  ========================================
   Step  Event
   ====  ========================================
   0     reset with cells 0 0 0 1, oldest frame 0
   ====  ========================================

Case ``deferred_close_lost``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Frames k, k+1 and k+2 close on consecutive clocks, k+2 while bank k is held.
Frame k+2 closes empty and is passed after frame k+1, before bank k takes
frame k+4.

   ====  ===========================================
   Step  Event
   ====  ===========================================
   0     reset with cells 0 0 0 0, oldest frame 0
   1     acc clock
   2-4   acc clock, close
   5     acc clock
   6     acc clock, return to the next frame, cell 0
   ====  ===========================================

Case ``finisher_does_not_clear``
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A pass over a frame with one return. The finisher leaves every cell of the
bank empty.

   ====  =============================================
   Step  Event
   ====  =============================================
   0     reset with cells 0 0 0 0, oldest frame 0
   1     acc clock
   2     acc clock, return to the oldest frame, cell 0
   3     acc clock
   4     acc clock, close
   5-6   acc clock
   ====  =============================================
