.. ===========================================================================
.. specification.rst : micro-architecture, floorplan and derived sizes
.. ===========================================================================

=====================================
Bharani-SVD specification
=====================================

Bharani-SVD decodes Arrow string-view arrays into offset-encoded strings.
Views arrive two per cycle on a 256-bit stream. Inline strings (12 bytes or
less) are taken from the view itself. Long strings are read from a staging
memory that a DMA stream fills, through four gather banks, and come back
through a reorder buffer. A byte packer writes the string bytes in view order
to a 256-bit output stream, and a running prefix sum writes two int32 offsets
per cycle to a 64-bit stream. The block runs at 1.0 GHz in ASAP7 and is built
with OpenROAD-flow-scripts.

What is seen at the ports and registers is given in the interface
specification, and the partition ports with the chunk, slot and batch-end
rules in the partition interfaces document. This document gives the design
behind them, its physical plan and the derivation of its main sizes. It
describes revision A. Section 9 gives the two changes of revision B.

The RTL of revision A is frozen at commit 7eab373, which set the scan chains
to fifteen and tied the low offset keep bits at the top. A later change under
``rtl/`` needs a reason from a report, a review finding or a failing test,
and its run record gives that reason.

1 Design
========

The block has two levels. The table lists them with the names that the
sign-off limits use.

===========  ===============  ==========================  ========================  ===========  ===========
Level        Module           Instances                   Macros                    Cells        Utilization
===========  ===============  ==========================  ========================  ===========  ===========
top          ``svd_top``      1                           none of its own           11,000 own   not set
partition    ``gather_bank``  ``u_bank0`` to ``u_bank3``  4 ``fakeram_256x128``     19,000 each  52%
partition    ``decode_pack``  ``u_decode_pack``           4 ``fakeregfile_128x64``  25,000       46%
===========  ===============  ==========================  ========================  ===========  ===========

The cell counts are the customer's estimates. The first synthesis of each
level counted the cells in the next table, buffers included. The bank stays
far below its estimate even at the largest allowed queue depth, as the
storage count of the design review predicted, so ``BANK_QUEUE_DEPTH`` is 24
and the estimate is corrected to the measured count. ``decode_pack`` is about
three times its estimate, mostly in the 48 receive-buffer entries of 136 bits
and the 8-beat view buffer that the throughput needs, so its estimate is
corrected too. Nothing was padded and no function was cut.

===============  ===========  ==========================  ===========================
Level            Estimate     First synthesis             Corrected estimate
===============  ===========  ==========================  ===========================
``gather_bank``  19,000       9,165 (queue depth 16)      16,000 (depth 24)
``decode_pack``  25,000       95,157                      76,000 (wide buffers gated)
``svd_top`` own  11,000       17,094                      17,000
===============  ===========  ==========================  ===========================

Gating the wide buffer entries of ``decode_pack`` with clock gates removed
their hold multiplexers (95,157 to 76,073 cells). The corrected whole is
about 4 x 16,000 + 76,000 + 17,000 = 157,000 cells before the clock tree and
repair, and the block holds 20 macros. ``gather_bank`` is hardened once and
placed four times, two of them mirrored. Utilization is the placed
standard-cell area (tree and repair buffers and taps included, fill and decap
excluded) divided by the core area less the macro outlines, read on the final
layout.

2 Data flow and pipeline
========================

2.1 Units
---------

The units are listed in the order in which data passes them.

==================  ===============  ==========================================================
Unit                Level            Function
==================  ===============  ==========================================================
view ingress        top              Captures each view beat next to the south pins, looks up
                                     ``BASE``\ *h* for both views and passes the beat with its
                                     bases to ``decode_pack``. Holds the view input credits.
view parser         ``decode_pack``  Splits a beat into its two views. Forms each long view's
                                     staging address and chunk count and reserves its sequence
                                     numbers in view order. Feeds the order queue and the lane
                                     dispatch queue.
running offset      ``decode_pack``  Emits each view's end offset. The pair sum
                                     *len*\ :sub:`A` + *len*\ :sub:`B` is formed one stage
                                     ahead, so the loop holds one 32-bit two-input adder and
                                     its register.
request generator   ``decode_pack``  Three lanes, each cutting its own string into chunks and
                                     issuing one chunk a cycle with its slot. Holds one
                                     request credit for each bank queue entry.
request crossbar    top              One register stage. Steers each lane's chunk to bank
                                     *addr*\ [14:13] and sends the batch-end marker to all four
                                     banks.
gather bank         ``gather_bank``  Queues ``BANK_QUEUE_DEPTH`` requests, serves one a cycle,
                                     reads lines *L* and *L*\ +1, aligns the chunk and returns
                                     16 bytes with the slot. Answers the batch-end marker.
receive buffers     ``decode_pack``  One per bank and slot parity, ``BANK_RETURN_DEPTH``
                                     entries deep, credited to the bank.
reorder buffer      ``decode_pack``  256 slots in four two-port macros. Writes one even and one
                                     odd line a cycle and releases up to two lines a cycle in
                                     slot order.
byte packer         ``decode_pack``  Merges inline strings and released chunks in view order
                                     into 32-byte beats, over at least two pipeline stages.
output skid         ``decode_pack``  One buffer behind each registered output ``tready``.
DMA ingress         top              Captures DMA beats next to the north pins, counts beats in
                                     the batch, broadcasts them to the banks and owns the half
                                     states.
APB block           top              ``ID`` and the APB interface in the ``apb_clk`` domain. The
                                     base tables, buffer counts, ``STATUS`` and counters are in
                                     the ``clk`` domain, reached through a toggle handshake.
==================  ===============  ==========================================================

The base table is held in flip-flops, two tables of 64 entries of 15 bits, one
per half. Each table row is written through a clock gate.

2.2 Same-line merge
-------------------

The same-line merge is the bank scheduler's power saving. A bank keeps the
line pair that it read last, with its half, line number and a valid bit. A
queued request whose two lines are both held is served from those registers
with no SRAM read, and the scheduler prefers the oldest such request over the
oldest request overall. A merge passes the same pipeline stages as a read, so
the latency below holds for both. Because a stream of merges can hold back an
older request indefinitely in revision A, revision B adds the age rule of
section 9.1.

2.3 Latency budget
------------------

A conflict-free line must reach the packer within 14 cycles of its request.
The request cycle is the one in which the chunk stands in the lane's output
register, which drives the lane ports of ``decode_pack`` with no logic
between. The line has arrived when it stands in the packer's input register.
A line is conflict-free when two conditions hold in its request cycle. No
other lane presents a request, and every chunk requested before it has been
returned by its bank, has had its receive entry credited back and has passed
the packer's input register. No bank then holds a request in its queue or
read pipeline, and the line's reorder slot is the next to be released. The
planned stages are listed below, one register per cycle.

=====  ===============  ===========================================================
Cycle  Level            Register holding the chunk or line
=====  ===============  ===========================================================
0      ``decode_pack``  lane output register (request cycle)
1      top              crossbar register
2      ``gather_bank``  bank input register
3      ``gather_bank``  SRAM address and enable register, after the scheduler pick
4      ``gather_bank``  SRAM output, 218 ps after the clock (typical view), 240 ps
                        after the 10% derate
5      ``gather_bank``  line registers, after the half select
6      ``gather_bank``  return register, after the aligner
7      ``decode_pack``  return input register
8      ``decode_pack``  receive buffer entry
9      ``decode_pack``  reorder write register, after the even and odd arbitration
10     ``decode_pack``  line stored in the macro, read issued by the release logic
11     ``decode_pack``  read data valid
12     ``decode_pack``  packer input register
=====  ===============  ===========================================================

The line arrives in cycle 12, which leaves two cycles of the 14. The read in
cycle 10 cannot be moved into cycle 9 because the two-port macro never reads
the address that it writes in the same cycle. The SRAM figure rests on the
kit's typical-only macro view and is an estimate.

The interface specification allows 40 cycles from a long view's beat to its
first data beat. The planned view path to the request cycle is nine cycles
(pin register, ingress output register with the base, ``decode_pack`` input
register, view buffer, two parser stages, dispatch queue, lane load, lane
output register). Twelve cycles to the packer, two packer stages and the
output register follow, giving 24 cycles and a margin of 16. The parser and
packer stage counts are planned figures. The measured value
(``first_data_latency_cycles`` of ``test=latency``) is recorded in runs/.

``test=latency`` also sends 16 batches of one long view each, with a string
of 13 to 16 bytes that is one chunk, two batches in each bank and half, each
into an idle block with both output streams ready. The testbench itself does
not time these lines. The project's own latency check
(``make check-latency``) compiles the testbench with a monitor bound to
``decode_pack`` and runs ``test=latency`` at RTL and on the final netlist of
every level. A run fails when a line takes more than 14 cycles, when fewer
than 16 lines are timed, when the simulator fails or when the monitor
prints no figure. The monitor is kept out of the sign-off testbench,
because the sign-off's bench rules refuse a testbench that reaches inside the
design, and the request cycle cannot be seen at the top's ports.

The worst line is printed as ``conflict_free_latency_cycles``. At RTL and on
the final netlists of ``decode_pack``, ``gather_bank`` and ``svd_top`` it is
11 cycles from every start, three below the bound, and the runs are recorded
in runs/. The synthesized netlists are not checked. Lines on lanes 1 and 2
are not timed, because the dispatcher hands a string to the lowest idle
lane, and no merged line is timed.

The monitor times the lines at the ports of ``decode_pack``, because a
flattened netlist keeps the partition's port names but none of its internal
names. The same monitor therefore serves the RTL and every netlist. The
request is seen on the lane ports. The arrival is taken from the data
stream: when the line is the only chunk of its batch and its view is the
batch's last, the batch's beat with ``data_tlast`` is first shown exactly
four cycles after the line stands in the packer's input register (the
packer's pair and stage registers, the beat queue and the output register).
If inline views followed the line in its batch, that beat would come later,
so the check can only overstate a latency. The conditions are read at the
same ports. In the request cycle no other lane shows a request, the returns
(``ret_valid``) and the credits (``ret_credit_even``, ``ret_credit_odd``) have
caught up with the earlier requests, every earlier batch has sent its beat
with ``data_tlast``, and no chunk has been requested since the last
batch-end marker. A line that another chunk follows before the marker is not
timed.

3 Memories and staging address map
==================================

3.1 Staging memory
------------------

The staging memory holds two halves of 32 KB. A half is addressed by a 15-bit
byte address *a*, which the table splits into its fields.

==========  ===============  =================================================
Field       Bits             Use
==========  ===============  =================================================
bank        *a*\ [14:13]     Gather bank, one 8 KB region of the half
line        *a*\ [12:4]      16-byte line *L* in the bank's region (512 lines)
sub-bank    *a*\ [4]         *L*\ [0], the macro that holds the line
row         *a*\ [12:5]      *L*\ [8:1], the macro row
byte        *a*\ [3:0]       Byte in the line, the aligner's shift
==========  ===============  =================================================

In a bank, each half is two ``fakeram_256x128`` sub-banks behind the
``svd_sram_sp_256x128`` wrapper. Lines *L* and *L*\ +1 always lie in different
sub-banks, so one cycle reads both. For an odd *L* the two rows differ by one.
At the last line of a region, *L*\ +1 wraps to row 0 of sub-bank 0. Its bytes
are read but not used, since no chunk crosses its region.

DMA beat *n* of a batch carries bytes 32\ *n* to 32\ *n*\ +31. It goes to bank
*n*\ [9:8] and writes row *n*\ [7:0] of both sub-banks of the write half, bits
127:0 to sub-bank 0 (line 2\ *n*\ [7:0]) and bits 255:128 to sub-bank 1. A bank
therefore takes one DMA beat in four while the batch streams, and its read
half is not the half being written (section 4).

3.2 Reorder buffer
------------------

The reorder buffer is four ``fakeregfile_128x64`` two-port macros behind the
``svd_sram_2p_128x64`` wrapper. Slot *s* lies at address *s*\ [7:1] of the even
pair (*s*\ [0] = 0) or of the odd pair, each 128-bit line split into a low and a
high 64-bit macro. The chunk byte count is not stored per slot. The packer
recomputes it in view order from the string's address and length.

3.3 Macro views
---------------

The kit's macro Liberty views are typical only (0.7 V, 25 C). Macro timing is
derated by 10% at all corners, and the figures that rest on it are marked as
estimates. The project writes the simulation models of both macros
(``rtl/macros/``), because the kit's model of the register file has the wrong
ports. Their memories start unknown, so a four-state simulation shows any use
of staging bytes that were never written.

4 Batches and staging halves
============================

4.1 Half ownership
------------------

View batch *i* and DMA batch *i* use half *i* mod 2. The states FREE, FILLING,
FULL and IN_USE and their transitions are those of the interface
specification, and the half control in the DMA ingress holds them. The rules
that follow keep a half's bytes and base table stable while any request of
its batch exists.

- Only a FULL half admits the first view of its batch, and admission makes it
  IN_USE. A batch with a long tail therefore keeps its half until its last
  read, however many short batches follow it.
- The batch-end marker follows the last chunk of its batch. The dispatcher
  sends it once all lanes are idle, so all chunks of the batch have been
  issued, and no lane takes a view of the next batch before the marker has
  gone. The marker passes the crossbar register with or after the last
  chunks and reaches the four banks together.
- A bank answers the marker once no request of that half is queued or in its
  read pipeline, and it clears the valid bits of its held lines of that half
  in the same cycle. The half becomes FREE when all four banks have answered.
  A batch with no long view sends its marker too and releases its half.
- Each half has a base table and buffer count. They are written only
  while the half is FREE or FILLING, so a batch reads the table that was
  loaded for it.

The DMA writes a half only while it is FREE or FILLING, and the reads of that
half's previous batch have all been made by then. Data and offset beats of a
released batch may still be in the packer.

4.2 Models
----------

The half protocol and the request, return and reorder flow are model-checked
with Rumur (``make model``). Both models check ownership, data, order and
deadlock.

``model/murphi/halves.m`` is the message model. It holds the half control,
the dispatcher and three lanes, the crossbar channels, the bank queues with
their read stage and held lines, and the batch-end answers. A message that a
state does not expect is an error. It runs at two banks instead of four, a
queue depth of 2, strings of one or two chunks and four batches whose numbers
wrap, with staging data represented by the number of the DMA batch that wrote
it. Bytes, addresses within a bank and the reorder slots are left out.

``model/murphi/pipeline.m`` is the cycle model of the request, return and
reorder path. It holds the lanes with the sequence window, the crossbar
register, the banks' queues and read pipelines, the receive buffers with their
credits and the reorder buffer, and it contains only the stalls and bypasses
that this specification states. Its reduced sizes and what it leaves out are
listed at the head of the model.

Each counterexample of a model becomes a bench test, and the design review
table names the tests that cover the modelled cases. The result of each model
run is recorded in runs/.

5 Clocks, resets and modes
==========================

5.1 Clocks and crossings
------------------------

``clk`` runs at 1.0 GHz and ``apb_clk`` at 100 MHz, with no phase relation.
The partitions have ``clk`` alone. All crossings are in the top's APB block.

- A write or read request crosses to ``clk`` as a toggle, with address, data
  and direction held stable until it is acknowledged.
- The acknowledge crosses back as a toggle, with read data and an error flag
  held stable. The error flag decides ``apb_pslverr``.
- Each toggle passes through ``svd_sync`` (two stages). The held buses are
  sampled only after their toggle has been synchronized.

Every path between the two clocks is bounded by a maximum delay of one core
period (1.0 ns). This keeps the held buses settled well before their toggle
is seen on the far side.

5.2 Resets
----------

``rst_n`` and ``apb_rst_n`` are asserted asynchronously at the pins. The
flip-flops have no reset pin, so both assertion and release pass through
``svd_reset_sync`` in their own domain, and the resets are synchronous inside.
The synchronized ``rst_n`` is registered once more at the input of each
partition. The synchronized APB reset is synchronized again into ``clk`` for
the APB handshake. The ``clk`` copy of the request toggle follows its
incoming toggle while the APB side is in reset, so the APB reset, which
clears the request toggle, creates no edge. The acknowledge toggle is never
reset: while the ``clk`` side is in reset it acknowledges each request with
the error flag set, so the APB side needs no copy of the core reset.

The minimum asserted length of each reset is 60 ns (interface specification,
section 6.2). The table shows what it covers.

===================================================  ==========  ============
Term                                                 ``rst_n``   ``apb_rst_n``
===================================================  ==========  ============
own synchronizer, two stages and one cycle of phase  3 ns        30 ns
partition reset register                             1 ns        none
synchronizer into the other domain                   none        3 ns
acknowledge in flight returning to the APB side      none        20 ns
two periods of the other clock                       20 ns       2 ns
total                                                24 ns       55 ns
===================================================  ==========  ============

One cycle of synchronous reset clears all control registers. Wide data
registers carry no reset, and their contents are ignored while the valid bits
are 0. ``dma_tready`` rises
at most 8 cycles after ``rst_n`` is released, against about 5 cycles for the
synchronizer, the partition register and the ready register. ``test=reset_core``,
``test=reset_apb`` and ``test=reset_both`` apply each reset at its minimum
length.

5.3 Modes
---------

The design has two timing modes, each with an SDC.

=========  ==============  ===============  ======================================
Mode       ``clk``         ``apb_clk``      Settings
=========  ==============  ===============  ======================================
func       1.0 GHz         100 MHz          ``scan_en`` = 0, ``scan_mode`` = 0
shift      100 MHz         100 MHz          ``scan_en`` = 1, ``scan_mode`` = 1,
                                            both clocks from the tester
=========  ==============  ===============  ======================================

Setup is timed at the slow corner (SS, 0.63 V, 100 C) and hold at the slow and
fast (FF, 0.77 V, 0 C) corners, with 30 ps of setup and 8 ps of hold
uncertainty and 5% OCV. The partitions are timed in both modes with ``clk``
alone.

6 Test
======

6.1 Scan
--------

Every flip-flop is a scan flip-flop of the kit's ``SDFH`` family, which has no
reset pin and an inverting output. Scan is inserted in the back end. The RTL
declares ``scan_en``, ``scan_mode``, ``scan_in`` and ``scan_out`` at each level
and ties ``scan_out`` to 0. The fifteen chains are allotted as follows, so
that no chain is much longer than the mean of about 1,800 flip-flops. The
back end cuts each level's flip-flops of one clock into chains of equal length
in a serpentine order over 20 um strips.

========  ================  ============================  ===========
Chains    Level             Flip-flops                    Length
========  ================  ============================  ===========
0, 1      top               ``clk`` domain                about 1,600
2         top               ``apb_clk`` domain            68
3 to 6    ``gather_bank``   bank *b* on chain *b*\ +3      about 1,800
7 to 14   ``decode_pack``   all                           about 2,000
========  ================  ============================  ===========

Each chain stays within one clock domain, and no chain ends on the first
stage of a synchronizer. Chains are stitched once the clock tree is built,
and flip-flops on one clock leaf follow each other, so that most shift hops
see no skew and need no hold buffer. Each chain starts at its end nearer its
``scan_in`` pin, which drives it through a buffer beside the pin. Every
``scan_out`` passes an AND with ``scan_en`` beside its pin, so that in
functional mode the port holds 0, as the RTL states. At the top the chains
of the partitions pass the same gate. Chain 2 holds the ``apb_clk`` registers,
so its ports are timed against ``apb_clk`` with the APB budget. In ``scan_mode`` the reset synchronizers are bypassed from
the pin, so the tester controls the resets directly. The scan step writes the
chain description (order, length and inversions), and a shift simulation
passes a pattern through each chain.

6.2 Clock gates
---------------

Clock gates are ``svd_clock_gate`` instances of ``ICGx1_ASAP7_75t_L`` with SE
on the level's ``scan_en``. They cover the base table rows, the bank queue
entries, the DMA beat registers and the event counters. ``scan_en`` at 1 opens
all gates, so all flip-flops shift in ``shift`` mode. The shift SDC holds
``scan_en`` at 1 on the flip-flops' SE pins rather than at the gates': with
SE held at 1 the kit's gate passes the clock only on an arc characterised for
the falling edge, so the registers behind it would be untimed. The gates'
SE pins take ``scan_en`` as a timed input.

7 Floorplan and physical plan
=============================

7.1 Placement
-------------

Two banks stand on each side of a centre column, one above the other, with
``decode_pack`` at the foot of the column and the crossbar band above it.
All four banks have their pin edge to the north. The west banks are mirrored
(MY) and the east banks stand in R0, so that every bank's request and return
corner faces the column. An upper bank's pins face the north strip, and a
lower bank's pins face the channel under the upper bank. ``decode_pack``
stands with its return pins level with that channel. The top's own logic is
held in the band above ``decode_pack``, the north strip over the column
(DMA ingress, crossbar and half state, next to the DMA pins and the lane
pins of ``decode_pack``) and the south strip (view ingress and base tables
under ``decode_pack``, the APB block, register block and counters at the
west end, next to the APB pins). No layer that a west-east net needs
crosses a partition, so only these regions join the two halves. The sketch
shows the outline of section 8.2, not to scale, with each bank's request and
return corner marked by an asterisk.

.. code-block:: text

    north: DMA, clk and rst_n (over the column)
    +-----------------------------------------------------------------+
    | north strip: upper banks' traffic | DMA ingress, crossbar |     |
    |                   +-------------------------+                   |
    +--------------+    |      crossbar band      |    +--------------+
    | bank0 (MY)  *|    +-------------------------+    |*  bank2 (R0) |
    |              |    |                         |    |              |
    +--------------+    |                         |    +--------------+
    |   channel  ->  returns  <-   decode_pack  ->  returns  <-  channel |
    +--------------+    |                         |    +--------------+
    | bank1 (MY)  *|    |                         |    |*  bank3 (R0) |
    |              |    |                         |    |              |
    +--------------+    +-------------------------+    +--------------+
    | south strip: APB block  | view ingress, base tables |           |
    +-----------------------------------------------------------------+
    south: views, data, offsets (under decode_pack)   west: APB   east: scan

The first form of this floorplan flipped the upper banks north to south, so
that both banks of a side faced one channel of 11.88 um. Their returns,
requests and DMA stubs then met in that channel, and the global route after
the tree overflowed by about 54,000 at its mouths and over the banks beside
them (top-13, runs/svd_top_third_route.rst).

Each bank holds its four macros in a row along its south edge, with a band
along the north edge for the DMA entry and the logic that spans both
sub-banks. The table lists the macros from west to east in the bank's own
frame.

========  ====  ========  ===========  =========
Position  Half  Sub-bank  Orientation  Pins face
========  ====  ========  ===========  =========
1 (west)  0     0         MY           east
2         1     0         R0           west
3         0     1         MY           east
4 (east)  1     1         R0           west
========  ====  ========  ===========  =========

The two halves of a sub-bank face each other across a channel of their own,
20.2 um between the macro edges at the present size (section 8.1). A channel
therefore carries only its sub-bank's addresses, write data and read data,
and the half select of that read data. The two pairs stand back to back at
mid-width, because a gap between them left a sliver of rows that the supply
grid could not reach. Each macro has its signal pins on its west edge on M4.
In the macro's own frame the read data lie from 0 to 36.6 um, the write data
from 39.2 to 75.8 um and the address, enables and clock from 78.4 to
83.6 um. The macros are not flipped north to south, so the clock and
control pins are at the north end, next to the band. With the macros
flipped, the flip-flop
nearest each clock pin was far from the registers that drive the write data,
and hold after the tree started at -125.6 ps (gb-20).

In ``decode_pack`` the even macro pair stands in the north-west corner and the
odd pair in the north-east corner, the low word below the high word, with
their pins facing the centre. The receive buffers, parser and request
generator lie between them, and the byte packer and output skid buffers lie
along the south edge, next to the output pins.

Rows stop 2.16 um from a macro's sides and 1.08 um from its ends. Beyond the
keep-out in front of each macro's pin edge, a soft blockage 1.08 um wide
keeps global placement out, which leaves room for the hold buffers that the
macro inputs need. Each macro's pin edge must face a channel at least two
keep-outs plus 2 um wide (6.32 um), measured to the next macro level with it
or to the core edge. Each core stands 1.08 um inside its die edge, so the
outer rails keep their vias to the straps. Outlines snap to the placement
grid (0.054 um sites, 0.270 um rows).

7.2 Pins
--------

Partition pins on a north or south edge are on M5, and on M3 too where
``decode_pack`` has no macro behind its edge. Those on a west or east edge
are on M6. M5 and M6 pass over the macros, which block M1 to M4 only. The
pin counts per edge are derived in section 8.3.

- ``gather_bank``: every port is on the north edge, over the band. The
  request, return and batch-end ports take the west end, from the corner to
  34% of the die width, above half 0 of sub-bank 0 and the channel where the
  returned lines are formed. The DMA beat takes the rest of the edge, and the
  clock, reset and scan ports stand within 4 um of its middle.
- ``decode_pack``: view, data and offset pins along the south edge. Lane,
  marker and request credit pins on the north edge between the macro pairs,
  with the clock, reset and scan pins at its middle. The returns of
  ``u_bank0`` and ``u_bank1`` on the west edge and those of ``u_bank2`` and
  ``u_bank3`` on the east edge, spread over the edge below the macros.
- ``svd_top``: the views are on M5 along the south edge under the west half
  of ``decode_pack``, and the data and offsets under its east half. DMA,
  ``clk`` and ``rst_n`` are on M5 along the north edge over the column
  (``decode_pack`` and its side channels). APB with ``apb_clk`` and
  ``apb_rst_n`` is on M4 and M6 along the west edge of the south strip, and
  scan on M4 and M6 along the east edge of the south strip.

With the request, return and batch-end ports on the bank's west edge, behind
a macro, their wires crossed the macro on M5 and M6, and the bank's global
route after the tree overflowed by 5,799 in two rounds (gb-23). With every
port on the north edge it overflowed by 1,103 in two rounds (gb-24).

7.3 Layers and the M7 reservation
---------------------------------

Partitions route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry
the top's power mesh. The chip reserves a third of the M7 tracks over the
whole outline for its host buses. The top holds 32 of every 96 M7 tracks
(2.048 um of every 6.144 um) free with routing obstructions, repeating from
the west edge across the whole die width and running its full height. Each
obstruction also covers the next track to the east, whose centre lies only
16 nm beyond the reserved tracks, because the router put M6-M7 via pads on
it 11 nm into the reservation (32 shapes in top-12). Where the die edge cuts
the last period short, its obstruction runs to the edge, so that the share
stays at least a third (34.5% of the die width on the present die). The
top's LEF carries the same obstructions. The top's M7 straps stand in
the other two thirds of the tracks. The top has no pins on M7, and the
floorplan check refuses a signal pin or wire in the reserved tracks and M7
obstructions that cover less than a third of the die width.

7.4 Power grid
--------------

Partitions carry M1 and M2 rails and M5 and M6 straps, with supply pins on M6.
Macro supply pins are on M4 and are strapped from M5. The top's own cells in
the strips and channels get the same rails and straps. The top's mesh on M8
and M9 is fed at the chip's bumps, one of each rail every 50 um, and reaches
the partitions' M6 supply pins through M7 straps in the free tracks. The M9
straps follow the bumps, 50 um apart for each rail, and the M8 straps repeat
every 10 um for each rail, so that no current runs more than 5 um along an
M7 strap. With M8 at the bumps' pitch the drop reached 4.58% (top-9). Each
M9 position holds two straps of 2 um, the widest that M9 allows, 5.2 um
apart under the bump's pad. A single strap of 1.6 um left a drop of 2.25%
at ``decode_pack`` (top-10). The
shares of the static IR drop are derived in section 8.6.

7.5 Clock trees and threshold voltages
--------------------------------------

Each level has one ``clk`` tree, built from ``BUFx12`` and ``BUFx8`` cells
with its trunks estimated on M5. SRAM clock pins are taken off the net before
the tree is built and then joined to the net that feeds the leaf buffer of
the nearest flip-flop, one buffer ahead of the registers. This gives the
SRAM inputs time for their 50 ps hold requirement and the read data the same
time for setup. Clock gates are ``ICGx4`` in the layout, so that a gate
drives its group of flip-flops without a buffer level of its own.

The tree builder centres its first levels on the middle of the sinks, which
at the top lies over ``decode_pack``, and a trunk between buffers in the two
side channels then detours round it (the clock reached ``u_bank2`` 1,438 ps
after the pin in top-11). The top's clock pin therefore feeds four branch
buffers placed by hand: one in the north strip for the top's registers
there and ``decode_pack``, one in the south strip for its registers there,
and one at the foot of each side channel for that side's two banks. The
builder builds each branch's tree alone. Once it is built, delay buffers
ahead of each early branch bring it within 15 ps of the latest at the slow
corner, where a branch's lateness is the mean clock arrival at its
registers, and for the banks the arrival at their clock pins plus the
midpoint of the minimum and maximum clock tree paths of their views. Port budgets count from the
mean arrival of ``clk`` at the registers behind the port. Once the tree is
built, each port register more than 25 ps from that mean moves to the leaf
of a register within 10 ps of it, behind the same clock gate and at most
20 um away. A move of 72 um gave the bank its clock slew of 281.5 ps
(gb-27).

At the top, the 256 port registers of each stream's data (``dma_tdata``
behind the DMA beat clock gate, ``view_tdata`` on the plain tree) first get
a local root: a ``BUFx16f`` placed at the mean of their clock pins and
joined to their clock net, so that the builder takes each band as one sink
with a tree of its own instead of spanning it with the rest. The DMA band
stands 232 um north of its clock gate, and without the local roots its
registers arrived over a spread of 133 ps at the slow corner
(runs/svd_top_ingress_tree.rst).

The table gives the targets of each tree at the slow corner.

===============  ===============================  ================================
Level            Insertion delay                  Registers behind ports
===============  ===============================  ================================
``gather_bank``  at most 350 ps                   within 30 ps of their mean
``decode_pack``  at most 400 ps                   within 30 ps of their mean
top              the partitions' insertion delay  within 30 ps of the partitions'
===============  ===============================  ================================

Synthesis maps to LVT first (flip-flops and
clock buffers), with RVT and SLVT allowed. SLVT stays at or below 28% of the
cells at each level.

8 Sizes and margins
===================

8.1 Cell area and partition areas
---------------------------------

Until the first synthesis, cell area is taken as 0.10 um² per placed cell on
average. This is an estimate. It assumes one scan flip-flop (``SDFHx1``,
0.365 um²) in ten cells and 0.07 um² for the others, a typical figure for the
kit's two-input gates (0.058 to 0.087 um²) and ``BUFx2`` (0.073 um²). The
synthesized areas replace it, and the results are recorded in runs/.

Utilization excludes the macro outlines, so a partition's core area is its
placed cell area divided by its utilization plus its macro area. Each
``fakeram_256x128`` is 16.72 x 84 um (1,404.5 um²) and each
``fakeregfile_128x64`` 8.36 x 33.6 um (280.9 um²). The placed area is the
synthesized cell area times a growth factor, measured on the partitions
after global routing, for the scan flip-flops, taps, port and repair
buffers, the clock tree and the hold buffers. A partition's height is set by
its floorplan, and its width follows from the core area, rounded up to four
placement sites. The die adds 1.08 um on each side of the core. The table
gives the resulting outlines.

===============  ===========  ==========  ============  ==================  ==================
Level            Utilization  Macro area  Core area     Core (um)           Die (um)
===============  ===========  ==========  ============  ==================  ==================
``gather_bank``  52%          5,618 um²   9,971 um²     107.352 x 92.880    109.512 x 95.040
``decode_pack``  46%          1,124 um²   27,766 um²    149.040 x 186.300   151.200 x 188.460
top (own)        not set      none        102,406 um²   391.824 x 261.360   393.984 x 263.520
===============  ===========  ==========  ============  ==================  ==================

A bank is one macro high plus the band along its north edge, 84 + 8.88 =
92.88 um, which is a whole number of rows (344). The synthesized netlist
(queue depth 24) has 1,998.8 um² of cells, and the growth factor of 1.13
gives a placed estimate of 2,258.6 um². The core area is
2,258.6 / 0.52 + 5,617.9 = 9,961 um², so the width is 9,961 / 92.88 =
107.25 um, which rounds up to 107.352 um at four sites. The four macros take
66.88 um of the width, and each sub-bank's channel is
(107.352 - 66.88) / 2 = 20.2 um between macro edges, or 15.9 um of rows
inside the keep-outs. When the synthesized area changes, the height stays
and the channels take up the change in width.

``decode_pack`` came to about three times its estimate at its first
synthesis and needed about 25,500 um² of core (dp-1). Its height is set at
186.30 um to keep the die near 3:2 (section 8.2), and its width follows from
the area. With the growth factor of 1.18, measured after its tree and
routing, the core is 149.04 um wide (dp-5).

At the first synthesis, ``BANK_QUEUE_DEPTH`` (planned 16, allowed 8 to 24) is set to
bring ``gather_bank`` nearest its 19,000 cells. If a level is still far from
its estimate, the estimate in this document is corrected and the outlines are
derived again. Nothing is padded and no function is cut.

8.2 Outline and aspect ratio
----------------------------

The top's outline follows from the partitions' outlines. Each side of the
centre column stacks two banks with a channel between them, and the column
holds ``decode_pack``, lifted so that the mean height of its return pins
(100.30 um in its own frame) is level with the middle of that channel, and
the crossbar band above it. The channels and the crossbar band are 10.8 um.
The two strips grow until the die is 3:2 but are never lower than
30.24 um. The width is rounded up to four sites and the heights to whole
rows.

- The lift is 95.04 + 10.8 / 2 - 100.30 = 0.14 um, or 0.27 um in rows.
- The column is max(2 x 95.04 + 10.8, 0.27 + 188.46 + 10.8) = max(200.88,
  199.53) = 200.88 um high, so the bank stacks set it.
- The width is 2 x 109.512 + 151.2 + 2 x 10.8 = 391.824 um.
- Each strip is max(30.24, (391.824 / 1.5 - 200.88) / 2) = max(30.24, 30.17)
  = 30.24 um high.
- The core is 391.824 x (200.88 + 2 x 30.24) = 391.824 x 261.360 um, and the
  die 393.984 x 263.520 um (103,823 um², against the outline goal of
  115,000 um²).

The die is 1.50:1. The band above ``decode_pack`` is 12.15 um high, and
it opens into the north strip over the column. The CI floorplan check holds
the ratio, the utilization and the channel from each partition to its
neighbours to the east and to the north.

8.3 Pin counts per edge
-----------------------

The pin counts follow from the port widths of the partition interfaces
document. The table gives the kit's track pitches and the pin densities at one
pin every second track.

======  =====================  ==========  ================
Layer   Track pitch            Direction   Pins per um
======  =====================  ==========  ================
M2      7 tracks per 0.270 um  horizontal  13.0
M3      0.036 um               vertical    13.9
M4      0.048 um               horizontal  10.4
M5      0.048 um               vertical    10.4
M6      0.064 um               horizontal  7.8
M7      0.064 um               vertical    7.8
======  =====================  ==========  ================

The pitches are those of the kit's technology LEF and track definitions.

``gather_bank`` has 462 pins, all on M5 on the north edge of its 109.5 um
die. The table counts them by band in the block's own frame (R0), measured
from the west corner. The clock, reset and scan band lies among the DMA pins.

================  ==============  =====  ===============================  ===========
Band              Span (um)       Pins   Ports                            Edge needed
================  ==============  =====  ===============================  ===========
west end          2.0 to 37.2     190    requests and marker 51,          18 um
                                         returns 139
DMA, two groups   38.3 to 52.0,   266    ``dma_*``                        26 um
                  74.0 to 88.3
middle            50.8 to 58.8    6      clock, reset and scan            1 um
================  ==============  =====  ===============================  ===========

``decode_pack`` has 1,314 pins. The table counts them by edge.

======  =====  ============================================================  ======  ============
Edge    Pins   Ports                                                         Layer   Edge needed
======  =====  ============================================================  ======  ============
south   657    ``view_*`` and ``view_credit`` 291, ``data_*`` 291,           M3, M5  63 of 147 um
               ``offs_*`` 75
north   101    ``lane_*`` 75, ``end_*`` 2, ``bank_credit`` 4, clock, reset   M3, M5  10 of 128 um
               and scan 20
west    278    returns of ``u_bank0`` and ``u_bank1``                        M6      36 of 116 um
east    278    returns of ``u_bank2`` and ``u_bank3``                        M6      36 of 116 um
======  =====  ============================================================  ======  ============

The north band lies between the macro pairs and the side bands below the
macros. At its present width the south edge holds the stream pins at one pin
every second M5 track with room to spare.

``svd_top`` has 1,033 pins. The table counts them by edge.

======  =====  ============================================================  ===========  ============
Edge    Pins   Ports                                                         Layers       Edge needed
======  =====  ============================================================  ===========  ============
south   657    ``view_*`` 291, ``data_*`` 291, ``offs_*`` 75                 M5           63 of 147 um
north   261    ``dma_*`` 259, ``clk``, ``rst_n``                             M5           25 of 173 um
west    83     ``apb_p*`` 81, ``apb_clk``, ``apb_rst_n``                     M4, M6       5 of 29 um
east    32     ``scan_*``                                                    M4, M6       2 of 29 um
======  =====  ============================================================  ===========  ============

The top places no pins on M7, so none lies in the reserved tracks.

8.4 Routing budget of the top
-----------------------------

The partitions block M1 to M6, and the top routes over them only on M7,
which runs north to south. A net between the west and east halves can
therefore cross the die only in the band above ``decode_pack`` and the
north strip, or in the south strip, and every bus is planned in a region
whose tracks run its way. The global router keeps 70% of the M2 tracks and
85% of the others (layer adjustments 0.30 and 0.15), and the M7 reservation
leaves two thirds of the M7 tracks everywhere. The budget counts with those
shares. The top's own global route keeps only M2's share for pin access
and takes every track above it, since with 15% off M3 to M7 the router
sent single return and DMA nets round ``decode_pack`` through channels
that the count shows not full (runs/svd_top_layer_adjustments.rst). The table gives the tracks
per um of each direction that remain.

===================  ===========================  ===========================
Direction            Layers                       Tracks per um after the cut
===================  ===========================  ===========================
east-west            M2, M4, M6                   18.1 + 17.7 + 13.3 = 49.1
north-south          M3, M5, free M7              23.6 + 17.7 + 8.8 = 50.1
over a partition     free M7, north-south         8.8
===================  ===========================  ===========================

The table gives the regions that the buses cross, with their size and
tracks. The straps take 19 of every 128 free M7 tracks over a partition.

=======================================  =============  ===========  ===============
Region                                   Size (um)      Direction    Tracks
=======================================  =============  ===========  ===============
side channel, bank stack to decode_pack  10.8 wide      north-south  541
channel between a side's banks           10.8 high      east-west    530
over an upper bank                       109.5 wide     north-south  820 (M7)
north strip                              30.24 high     east-west    1,485
south strip                              30.24 high     east-west    1,485
=======================================  =============  ===========  ===============

The table gives each bus, its route and the share of the tracks that it
uses in the fullest region on its way. Signal counts are per side of the
column where the bus splits.

======================================  =======  =======================================  ================
Bus                                     Signals  Route                                    Fullest region
======================================  =======  =======================================  ================
DMA beat to the upper bank              266      north strip from the column to the       north strip, 31%
                                                 bank's DMA pins                          with the upper
                                                                                          bank's traffic
DMA beat to the lower bank              266      north strip, then over the upper bank    over the DMA
                                                 on M7 into the channel under it          pins, 71%
Upper bank's requests and markers       51       north strip                              north strip
Upper bank's returns                    139      north strip to the side channel, down    side channel,
                                                 it to the return pins                    35% with the
                                                                                          lower requests
Lower bank's requests and markers       51       down the side channel, along the         channel, 36%
                                                 channel under the upper bank             with returns
Lower bank's returns                    139      along that channel, across the side      channel, 36%
                                                 channel to the return pins               with requests
Lane requests, credits and markers      81       north edge of ``decode_pack`` into the   band, 1%
                                                 band
Views and bases                         322      south pins, view ingress, south edge of  south strip
                                                 ``decode_pack``
Data and offsets                        366      south edge of ``decode_pack`` to the     south strip
                                                 south pins
Clock                                   1        branches placed by hand (section 7.5)    none
======================================  =======  =======================================  ================

The bank's DMA pins stand in two groups of about 14 um, so over each group
the beat needs 90% of the free M7 tracks, and 127% over the east banks,
whose groups fall on fewer free tracks. The rest takes the side channel and
the channel under the upper bank. Spreading the DMA pins over the bank's
edge would remove this, but it changes the bank's pins.

A DMA net to both banks of both sides leaves the DMA ingress once and
splits into a west and an east branch at the side channels' feet, where a
buffer drives each side's banks, so that no net of the top's own is
estimated over ``decode_pack``. The clock follows the same plan (section
7.5). The overflow of the top's global route is recorded in runs/.

8.5 Boundary timing budgets
---------------------------

Every partition input but ``offs_tready`` of ``decode_pack`` reaches its
register through at most one gate (the synchronous reset), and every output
but the ``data_*`` outputs of ``decode_pack`` leaves a register through at
most two (an inverter or a buffer). ``offs_tready`` passes up to 6 cells to
the offset output registers, and the ``data_*`` outputs up to 6 cells of a
2:1 selection between two registers (cells of the synthesized netlists of
the release run rel-2). Each SDC gives
600 ps of input and output delay. With 30 ps of setup uncertainty, the part of
a port path inside the partition may take 370 ps. The top's ports have the
budgets of the interface specification, section 1.2. The table gives what is
left inside the block in each case.

============================================  =======  ===============================
Path                                          Outside  Inside, less 30 ps uncertainty
============================================  =======  ===============================
partition input or output port                600 ps   370 ps
``view_*`` in, ``view_tready`` out            400 ps   570 ps
``dma_*`` in, ``dma_tready`` out              550 ps   420 ps
``data_*`` and ``offs_*`` out, ``tready`` in  450 ps   520 ps
``apb_p*`` in and out (``apb_clk``)           5 ns     4.97 ns
============================================  =======  ===============================

The two partition budgets of one boundary path do not add up by themselves.
A path from a bank's return register to the return input register of
``decode_pack`` takes the bank's inside part, the route across the top and
the inside part of ``decode_pack``, and the flat sum must fit in one period
less the uncertainty. Since both ends are registers next to the pins, each
inside part is a flip-flop and a buffer, and the route takes the rest. The
longest routes are the DMA beat's to a lower bank, about 270 um from the
DMA ingress along the north strip and over the upper bank to the far end of
the bank's DMA pins, and an upper bank's returns, about 150 um down the side
channel (estimate). The flat timing script sums each boundary path
over the final layouts of all levels at both corners, and its result is
recorded in runs/.

The data and offset outputs leave ``decode_pack`` from its output registers,
the data outputs through their 2:1 selection, and cross the south strip to
the pins, so their 520 ps covers the partition's inside part and the strip
route together. ``data_tready`` goes from its pin to a register of
``decode_pack`` and through one gate to the top's data beat counter, and
``offs_tready`` through up to 6 cells of ``decode_pack`` to the load enable
of the offset output registers, so its 520 ps holds that logic too. At the
top's own inputs, ``view_tvalid``, ``view_tlast``, ``dma_tvalid`` and
``dma_tlast`` pass up to 5 cells of the ingress control before their first
registers and the DMA beat clock gate's enable (interface specification,
section 1.2), inside the 570 ps and 420 ps of the table.

8.6 IR drop shares
------------------

The static IR drop limit of 3% per rail is shared between the levels, since
their drops add. The top takes 2.0% from the bumps to the partitions' M6
supply pins, and each partition 1.0% from its M6 pins to its cells and macro
pins. Each ``fakeram_256x128`` is taken at 3 mW and each
``fakeregfile_128x64`` at 1.5 mW. The table gives the shares at the slow
corner's 0.63 V.

===============  =====  =======  ===========  =============  ==================
Level            Share  Drop     Macro power  Macro current  Resistance ceiling
===============  =====  =======  ===========  =============  ==================
top              2.0%   12.6 mV  54 mW        85.7 mA        by bump (see text)
``gather_bank``  1.0%   6.3 mV   12 mW        19.0 mA        0.33 ohm
``decode_pack``  1.0%   6.3 mV   6 mW         9.5 mA         0.66 ohm
===============  =====  =======  ===========  =============  ==================

The resistance ceiling is the drop divided by the macro current, from a
partition's M6 pins to its farthest macro supply pin. It is an upper bound,
because the logic current at the workload's activity adds to the macros'.
For the top, no point of the die lies more than 35 um from a bump of each
rail, and about 40 bumps of each rail share the 85.7 mA of macro current. The
logic power comes from the workload run of the bench, and the power and the
drop of each rail at each level are recorded in runs/.

8.7 Reorder window and sequence numbers
---------------------------------------

The reorder buffer has 256 slots, and a chunk's slot is bits 7:0 of its 13-bit
sequence number. A chunk may issue only while its sequence number is less
than 256 ahead of the release pointer, so no two chunks in flight share a
slot, however long their string.

The window is much wider than what the pipeline holds. The request credits
bound the chunks between a lane and a bank's pick to 24 per bank
(``BANK_QUEUE_DEPTH``), and the return credits bound those between the pick
and the reorder write to 12 per bank, so at most 4 x (24 + 12) + 3 = 147
chunks are on their way. The other 109 slots hold lines that wait behind a late one before the window stops
issue. At full rate a conflict-free chunk needs about 24 slots (two chunks a
cycle for 12 cycles).

A long string of at most 32,768 bytes has at most 2,049 chunks. Only the
first region boundary that it meets can cut a chunk short, since each later
chunk starts on a 16-byte line. Each lane holds one string, and the lanes take
strings in view order. Every string older than the oldest string that a lane
holds has been issued in full, inside the window, so the oldest held string
starts at most 256 chunks ahead of the release pointer. A string between two
held strings that no lane holds has also been issued in full. The newest held
string therefore starts at most 256 + 2 x 2,049 = 4,354 chunks ahead. The
window compare works modulo 8,192, which holds this lead. A 12-bit number
(4,096) would not.

8.8 Credit loops
----------------

A credit loop that carries one transfer a cycle needs as many credits as the
loop has cycles. Three loops cross a partition boundary, and the table gives
their planned lengths.

==================  ===========  ==========  =============  ==================================
Loop                Credits      Loop        Rate needed    Margin
==================  ===========  ==========  =============  ==================================
view input          8            6 cycles    1 beat/cycle   2 credits
request, per bank   24           6 cycles    1 chunk/cycle  18 entries of queueing
return, per bank    6 per        8 cycles    0.5 chunk per  2 credits, or a loop of 12 cycles
and parity          parity                   cycle
==================  ===========  ==========  =============  ==================================

The view loop runs from a beat's acceptance at the pin, through the pin
register, the ingress output register, the ``decode_pack`` input register and
the view buffer, to the credit pulse in ``decode_pack``'s output register,
which the ingress counts into the registered ``view_tready``. The eight
credits of ``VIEW_BUFFER_DEPTH`` cover its six cycles with two to spare, so
the loop keeps one beat a cycle with up to two more stages; a ninth cycle
needs a ninth buffer entry, or the inline rate falls to 8/9 of two views a
cycle.

The return loop runs from the bank's pick, which takes the credit, through
the read pipeline, the return register, the ``decode_pack`` input register and
the receive buffer, to the credit pulse from ``decode_pack`` and the bank's
credit input register. The chunks of one string alternate slot parity, so a
bank serving one chunk a cycle needs half a chunk a cycle of each parity, or
four credits on an eight-cycle loop. ``BANK_RETURN_DEPTH`` = 6 keeps full rate
on a loop of up to 12 cycles, and lets a bank return six chunks of one parity
in a row while the reorder buffer writes the other banks' lines of that
parity.

The output ``tready`` loops hold two registers, the ``tready`` input register
and the output register, so each output stream has two beats of buffering
and loses no beat when the sink lowers ``tready``.

8.9 Throughput ceilings
-----------------------

The table gives each unit's ceiling against the targets of two views a cycle
for inline strings and 32 bytes a cycle for long strings.

========================  ===============================  ===============================
Unit                      Ceiling                          Against the target
========================  ===============================  ===============================
view port and parser      one beat (two views) a cycle     equal to the inline target
running offset            one beat a cycle                 equal to the inline target
view credits              one beat a cycle (8.8)           equal to the inline target
data port and packer      32 bytes a cycle                 equal to the long target
inline bytes              2 x 12 = 24 bytes a cycle        below the data port
request generator         3 lanes x 16 = 48 bytes a cycle  1.5 times the long target
gather banks              4 x 16 = 64 bytes a cycle        2 times the long target
reorder write             one even and one odd line        equal to the long target
                          (32 bytes) a cycle
reorder release           two lines (32 bytes) a cycle     equal to the long target
========================  ===============================  ===============================

The long-string target needs every chunk to carry 16 bytes and no write
slot to be lost. The interface specification's measurement conditions do
not ensure the second: the reorder write rate equals the output rate, so a
write slot lost to a short imbalance between the banks is never made up.
Under those conditions the block gives at least 31,700 bytes per 1,000
cycles (the bench's workload run gives 32,000, 31,710 and 31,879 at seeds 1
to 3), and the target of 32,000 is missed. Two lanes would give 32 bytes a cycle of issue, with no
room for the cycle a lane spends taking its next string or for a lane held by
a full bank. The third lane gives that room. Random lengths and offsets run
below the ceiling. The bench prints ``long_random_bytes_per_kcycle`` beside
the two target figures, and all three are recorded in runs/.

9 Late changes (revision B)
===========================

9.1 Bank fairness
-----------------

In each bank, a 5-bit counter counts the cycles for which the oldest queued
request has been the oldest. When it reaches 16 the oldest request wins over
merges and younger requests. From then on the scheduler picks that request
and no other, in the first cycle in which a return credit of its parity is
free. The count restarts at 0 when the oldest request is picked, which the
scheduler sees as a pick equal to the oldest entry's one-hot. That pick
settles late in the cycle, so it is registered, and the next oldest request
counts from 0 in the cycle after the pick, as it would without the register.

The age is the time that a request has spent as the oldest, which one counter
can hold. While return credits are free, the oldest request is picked 16
cycles after it became the oldest, behind any stream of merges. The
second-oldest of two requests that enter together becomes the oldest in the
cycle in which the first is picked, and is picked 16 cycles after that, so
32 cycles after the pair became the oldest if that cycle of the first pick
is not counted, and 33 if it is. A request with *k* older requests ahead of
it can therefore wait up to 17\ *k* + 16 cycles. Once the count has
reached 16, the scheduler masks every candidate other than the oldest where
its candidates enter, ahead of the parity winners, the merge search and the
credit cases, which stay as in revision A. The oldest candidate is found,
as in revision A, among all valid candidates. An aged request has been the
oldest, in one queue entry, for at least 15 cycles, so the mask takes the
oldest of the previous cycle from 26 flip-flops, and the search for the
oldest stays off the path into the pick. The mask leaves the oldest request
the only one that the pick can see, so a merge with it serves it too. The
change is 32 flip-flops, one mask gate for each of the 26 candidates, the
count and the test whether the pick equals the oldest entry. It acts on the
scheduler's inputs alone, so it can be added to the routed bank by an ECO of
about 140 cells (section 9.3). Two
runs measure the bounds of 16 and 32 cycles: the top-level bench's
``merges`` run in revision B, and ``make check-fairness``, which drives a
merge stream at the ports of one bank and refuses revision A (160 cycles).

9.2 Malformed views
-------------------

In the view ingress, a long view whose buffer index is not below
``BUF_COUNT``\ *h* of its half, or whose length exceeds 32,768, is passed on
with its length replaced by 0 and sets ``STATUS.MALFORMED``. A length of 0 makes
the view inline and empty. It then adds 0 to the offset, contributes no bytes
and causes no staging read, with no change to ``decode_pack``. The check
sits in the ingress stage that already selects the base. It compares the
32-bit index against the 7-bit count and the length against 32,768 for both
views, and clears the two length fields. ``ID`` changes to ``32'h5356_0002``.
Revision A holds ``BUF_COUNT`` as a register already and reserves bit 9 of
``STATUS``. The change is about 150 cells (estimate), more than the customer's
80 gates, because each 32-bit length field is cleared by 32 gates.

9.3 Limits of the changes
-------------------------

Both changes are applied after netlist freeze as scripts on the routed
databases, with the RTL change as a patch in eco/ that make applies to a
copy. The clock tree, the macros, the block's outer pins and the power grid
stay frozen, and at most 300 cells are added or moved per level. New
flip-flops join existing clock leaves and scan chains. Each change is proved
equivalent to its patched RTL and signed off again, and the cell counts of
both changes are recorded in runs/. Revision B is revision A with both
changes.
