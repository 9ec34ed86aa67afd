.. ===========================================================================
.. interface.rst : ports, registers and behaviour at the block boundary
.. ===========================================================================

=======================================
Bharani-SVD interface specification
=======================================

Bharani-SVD decodes Arrow string-view arrays into offset-encoded strings. A
host writes string data into a staging memory over a DMA stream, then sends
the views of a batch on the view stream. For each view the block emits its
end offset on the offset stream and its string bytes on the data stream, in
view order. This document gives everything that can be observed at the ports
and registers of ``svd_top``. It applies to revision A unless a paragraph is
marked as revision B.

1 Ports
=======

1.1 Port list
-------------

The table lists every port of ``svd_top``. Bit 0 of every vector is its least
significant bit, and byte *k* of a stream word is ``tdata[8k+7:8k]``.

=================  =====  =======  ===============================================
Port               Dir    Width    Function
=================  =====  =======  ===============================================
clk                in     1        Core clock, 1.0 GHz
rst_n              in     1        Core reset, active low, asynchronous
apb_clk            in     1        APB clock, 100 MHz, asynchronous to ``clk``
apb_rst_n          in     1        APB reset, active low, asynchronous
view_tvalid        in     1        View stream beat valid
view_tready        out    1        View stream beat accepted
view_tdata         in     256      Two views: view A in bits 127:0, view B in 255:128
view_tkeep         in     32       ``32'hFFFF_FFFF`` (two views) or ``32'h0000_FFFF`` (view A only)
view_tlast         in     1        Last beat of a view batch
dma_tvalid         in     1        DMA stream beat valid
dma_tready         out    1        DMA stream beat accepted
dma_tdata          in     256      32 bytes of staging data
dma_tlast          in     1        Last beat of a DMA batch
data_tvalid        out    1        Data stream beat valid
data_tready        in     1        Data stream beat accepted
data_tdata         out    256      Up to 32 string bytes, packed from byte 0
data_tkeep         out    32       Valid bytes, contiguous from byte 0
data_tlast         out    1        Last beat of a view batch
offs_tvalid        out    1        Offset stream beat valid
offs_tready        in     1        Offset stream beat accepted
offs_tdata         out    64       End offsets: view A in bits 31:0, view B in 63:32
offs_tkeep         out    8        ``8'hFF`` (two offsets) or ``8'h0F`` (one)
offs_tlast         out    1        Last beat of a view batch
apb_psel           in     1        APB select
apb_penable        in     1        APB enable
apb_pwrite         in     1        APB write
apb_paddr          in     12       APB byte address; bits 1:0 are ignored
apb_pwdata         in     32       APB write data
apb_prdata         out    32       APB read data
apb_pready         out    1        APB ready
apb_pslverr        out    1        APB error
scan_en            in     1        Scan shift enable, 0 in functional mode
scan_mode          in     1        Scan test mode, 0 in functional mode
scan_in            in     15       Scan chain inputs
scan_out           out    15       Scan chain outputs
=================  =====  =======  ===============================================

All four streams follow AXI4-Stream. A beat transfers on a rising edge of
``clk`` at which both ``tvalid`` and ``tready`` are 1. A source keeps
``tvalid`` and its payload stable until the beat transfers. The block never
lowers ``data_tvalid`` or ``offs_tvalid`` before the beat has transferred,
except by ``rst_n``.

1.2 Timing budgets
------------------

Port delays are counted from the mean arrival of ``clk`` at the registers
behind the port. The outside logic may take the budgets below of each cycle.

=====================  ==========  ==========  =================================
Ports                  Input       Output      Clock
=====================  ==========  ==========  =================================
``view_*``             400 ps      400 ps      ``clk``
``dma_*``              550 ps      550 ps      ``clk``
``data_*``             450 ps      450 ps      ``clk``
``offs_*``             450 ps      450 ps      ``clk``
``apb_p*``             5 ns        5 ns        ``apb_clk``
=====================  ==========  ==========  =================================

``view_tdata`` and ``dma_tdata`` go straight into a register, and
``view_tkeep`` through a 32-input AND. The handshake inputs pass logic
before their first register (depth in cells of the synthesized netlists of
the release run rel-2):

- ``dma_tvalid`` and ``dma_tlast``: the acceptance (an AND with the
  registered ``dma_tready``), the 11-bit beat count, the batch state, the
  half pointer and the half-state select into the registered ``dma_tready``,
  up to 5 cells; ``dma_tvalid`` also drives the enable of the DMA beat
  registers' clock gate through the acceptance.
- ``view_tvalid`` and ``view_tlast``: the acceptance, the view credit count
  and its test for 0, the batch state, the half pointer and the half-state
  select into the registered ``view_tready``, up to 5 cells.
- ``offs_tready``: the load enable of the offset output registers and the
  offset queue's read pointer and count, up to 6 cells.
- ``data_tready``: its own register, and one gate into the register that
  counts data beats (``DATA_COUNT``).

``view_tready``, ``dma_tready`` and the ``offs_*`` outputs are driven from
registers (bits 3:0 of ``offs_tkeep`` are tied to 1). The ``data_*`` outputs
leave through a 2:1 selection between two beat registers, whose select is
the registered ``data_tready`` and the shown beat's valid register, up to 6
cells after the registers.

2 Data formats
==============

2.1 Views
---------

A view is 16 bytes in Arrow string-view layout. Bytes 3:0 hold the length
*len* as an unsigned 32-bit little-endian number.

- A view with *len* of 12 or less is inline. Bytes 4 to 3+*len* hold the
  string, and the remaining bytes are ignored.
- A view with *len* of 13 or more is long. Bytes 7:4 hold a prefix, which the
  block ignores, bytes 11:8 the buffer index *idx* and bytes 15:12 the offset
  *off*, both little-endian.

The string of a long view starts at the staging address

    *addr* = (``BASE``\ :sub:`h`\ [*idx*\ [5:0]] + *off*\ [14:0]) mod 32768

in the staging half *h* of its batch (section 3). Only bits 5:0 of *idx* and
bits 14:0 of *off* are used. Byte *k* of the string is staging byte
(*addr* + *k*) mod 32768 of that half, so a string may wrap from the end of
the half to its start.

A long view must have *len* of at most 32,768. In revision A a longer view
produces undefined bytes on the data stream, although its offset is still
correct. In revision B such a view is malformed (section 5.3).

2.2 View beats and batches
--------------------------

A view beat carries two views (``view_tkeep`` all ones) or view A alone
(``view_tkeep = 32'h0000_FFFF``). Any other ``view_tkeep`` value is not
allowed. A beat with one view may occur anywhere in a batch. View A precedes
view B in view order. A view batch is the sequence of views up to and
including the beat with ``view_tlast`` set. A batch holds at least one view.

2.3 Offsets
-----------

Each view beat produces exactly one offset beat, in order. The offset of a
view is the sum, modulo 2\ :sup:`32`, of the *len* of every view of its batch
up to and including itself. The sum restarts at 0 with each batch, so the
first view's offset equals its *len*. Bits 31:0 of ``offs_tdata`` hold view
A's offset and bits 63:32 view B's. ``offs_tkeep`` is ``8'hFF`` for a beat of
two views and ``8'h0F`` for one, in which case bits 63:32 are 0.
``offs_tlast`` is set on the beat that corresponds to the view beat with
``view_tlast``.

2.4 Data
--------

The data stream carries the bytes of every string of a batch in view order,
with no gaps, 32 bytes to a beat. Byte 0 of the first beat of a batch is byte
0 of the batch's first non-empty string. Every beat but the last of a batch
holds 32 bytes (``data_tkeep`` all ones). Every batch ends with exactly one
beat with ``data_tlast`` set, which holds the remaining 0 to 31 bytes of the
batch, contiguous from byte 0. When the batch's byte count is a multiple of
32, zero included, this last beat holds no bytes (``data_tkeep`` = 0). Bytes
outside ``data_tkeep`` are 0.

3 Staging memory and batches
============================

3.1 Staging halves
------------------

The staging memory holds two halves of 32 KB. Beat *n* of a DMA batch (from 0)
writes staging bytes 32\ *n* to 32\ *n*\ +31 of its half, byte *k* of the beat
to byte 32\ *n*\ +\ *k*. A DMA batch ends with the beat that has
``dma_tlast`` set. A batch of more than 1,024 beats writes its first 1,024
beats and drops the rest. Every dropped beat sets
``STATUS.DMA_OVERFLOW``. Bytes that a batch
does not write keep their earlier contents. After reset the staging contents
are undefined.

DMA batch *i* and view batch *i*, counted from 0 after reset, both use half
*i* mod 2. Each half is in one of four states, shown in ``STATUS``.

=====  ========  ============================================================
Code   State     Meaning
=====  ========  ============================================================
0      FREE      No batch owns the half. Its base table and buffer count can be written.
1      FILLING   A DMA batch has started writing it.
2      FULL      Its DMA batch is complete and no view of its batch has been accepted.
3      IN_USE    Views of its batch are being accepted or decoded.
=====  ========  ============================================================

The transitions are the following.

- Reset makes both halves FREE. The first DMA batch and the first view batch
  use half 0.
- The first beat of a DMA batch makes its half FILLING, and the beat with
  ``dma_tlast`` makes it FULL.
- ``dma_tready`` is 0 while the half of the next DMA batch is not FREE, and
  while ``rst_n`` holds the core in reset. Once a DMA batch has started,
  ``dma_tready`` stays 1 until its last beat has transferred.
- The first beat of a view batch is accepted only while the batch's half is
  FULL, and its acceptance makes the half IN_USE.
- A half in use becomes FREE once every view of its batch has been accepted
  and every staging read of the batch has been made. A batch with no long
  view releases its half too. Data and offset beats of the batch may still be
  on their way out at that time. A half becomes FREE no later than the
  cycle in which the beat with ``data_tlast`` of its batch transfers.

3.2 Ownership rules
-------------------

The rules that follow hold wherever two requests meet on one resource.

=========================================  =================================================
Case                                       Outcome
=========================================  =================================================
Two views read the same staging line       Each view receives its own bytes, in view order.
                                           The order in which the block reads the line is free.
Several long strings in one gather bank    The order of service inside the bank is free. The
                                           output is in view order.
Two banks return lines of one slot parity  The order in which the reorder buffer takes them is
                                           free. The output is in view order.
A half is released while reads are queued  Cannot happen. The release follows the last read of
                                           the batch, and the DMA writes the half only after it.
A view batch arrives for a half that is    Its first beat waits, ``view_tready`` = 0, until the
FILLING or still IN_USE                    half is FULL.
APB write to the base table or buffer      Refused with ``apb_pslverr`` = 1 and no effect while
count of a half that is FULL or IN_USE     the half is FULL or IN_USE. Accepted while FREE or
                                           FILLING, and seen by every view of the half's next
                                           batch.
Hardware sets a sticky status bit in the   The bit is 1 afterwards: setting wins over clearing.
cycle that an APB write clears it
=========================================  =================================================

Software loads a half's base table and buffer count while ``STATUS`` shows the
half FREE, before it starts the DMA batch for that half.

4 Throughput and latency
========================

With ``data_tready`` and ``offs_tready`` held at 1, the block sustains the
rates below in steady state, within a batch.

- Inline views: two views a cycle (2,000 views per 1,000 cycles), with
  ``view_tready`` at 1 in every cycle.
- Long strings: at least 31,700 data bytes per 1,000 cycles when string
  lengths are drawn evenly from the multiples of 16 bytes from 64 to 1,024,
  the strings start at any byte, none crosses an 8 KB boundary of the
  staging half, consecutive strings lie in different 8 KB regions, and the
  regions are drawn evenly, so that each gather bank serves about a quarter
  of the bytes. The target of 32 bytes a cycle (32,000 bytes per 1,000
  cycles) is missed.

One bank serves one chunk a cycle. Traffic that loads one bank with much more
than a quarter of the bytes runs below 32 bytes a cycle once that bank's
backlog exceeds what the 256-slot reorder window can hide.

Other traffic runs at lower rates. A long view whose staging region no other
string uses produces its first data beat at most 40 cycles after the view beat
has transferred, when the block was idle and the batch's half FULL before.

In revision B each gather bank also bounds the wait of its oldest queued line
request. Once a request has been the oldest of its bank for 16 cycles, the
bank serves no other request until it has served that one, which it does in
the first cycle in which a return credit of the request's slot parity is free.
Requests for the line pair that the bank holds, which revision A prefers to
every other request, then wait too. While return credits are free, strings
that read one line pair can therefore delay the line of an older string of
the same bank by at most 16 (*k* + 1) cycles, where *k* is the number of
older requests still queued in that bank. Two lines of one
view beat that reach the bank together are delayed by at most 16 and 32
cycles. The delay is measured against the same views without the later
strings of that line pair.

5 Registers
===========

5.1 Register map
----------------

Registers are 32 bits wide. Reads of unused bits return 0, and writes to them
are ignored. An access to an address that the table does not list completes
with ``apb_pslverr`` = 1, has no effect and reads 0. A write to a read-only
register has no effect and completes without error. The offsets below are
byte addresses on ``apb_paddr``.

==============  ===============  ======  =========  =============================================
Offset          Name             Access  Reset      Content
==============  ===============  ======  =========  =============================================
0x000           ID               RO      see text   Block identifier
0x004           STATUS           RO/W1C  0          Staging state and sticky errors (5.2)
0x008           BUF_COUNT0       RW      64         Bits 6:0: loaded buffer count of half 0
0x00C           BUF_COUNT1       RW      64         Bits 6:0: loaded buffer count of half 1
0x010           VIEW_COUNT       RO      0          Views accepted
0x014           LONG_COUNT       RO      0          Long views accepted
0x018           BATCH_COUNT      RO      0          View batches accepted (beats with ``view_tlast``)
0x01C           DMA_COUNT        RO      0          DMA beats written into staging (dropped beats excluded)
0x020           DATA_COUNT       RO      0          Data beats transferred, the empty last beats included
0x100 - 0x1FC   BASE0[0..63]     RW      0          Bits 14:0: base address of buffer *idx* in half 0
0x200 - 0x2FC   BASE1[0..63]     RW      0          Bits 14:0: base address of buffer *idx* in half 1
==============  ===============  ======  =========  =============================================

``ID`` reads ``32'h5356_0001`` in revision A and ``32'h5356_0002`` in revision
B. The counters count modulo 2\ :sup:`32`. ``BASE``\ *h*\ [*idx*] lies at
offset 0x100 × (*h* + 1) + 4 × *idx*. A write of ``BUF_COUNT``\ *h* or
``BASE``\ *h* is refused while half *h* is FULL or IN_USE (section 3.2).
``BUF_COUNT`` takes values 0 to 64, and a written value above 64 is stored as
written. It is used only by revision B.

5.2 STATUS
----------

The ``STATUS`` fields follow.

=======  ==================  ======  ===============================================
Bits     Field               Access  Content
=======  ==================  ======  ===============================================
1:0      HALF0_STATE         RO      State of half 0, coded as in section 3.1
3:2      HALF1_STATE         RO      State of half 1
8        DMA_OVERFLOW        W1C     A DMA batch exceeded 1,024 beats
9        MALFORMED           W1C     Revision B: a malformed view was seen. Reads 0 in revision A
16       VIEW_HALF           RO      Half of the next or current view batch
17       DMA_HALF            RO      Half of the next or current DMA batch
=======  ==================  ======  ===============================================

5.3 Revision B: malformed views
-------------------------------

In revision B a long view is malformed when its *idx* is not below
``BUF_COUNT``\ *h* of its half, or its *len* exceeds 32,768. A malformed view
is treated as a view of length 0: its offset adds 0, it contributes no bytes,
and no staging read is made for it. ``STATUS.MALFORMED`` is set. A
malformed view counts in ``VIEW_COUNT`` but not in ``LONG_COUNT``.

The rules below follow from the check, which compares the whole view fields
with the stored register values.

- *idx* is compared in all its 32 bits. With ``BUF_COUNT`` at 64 or less, a
  long view with any bit of *idx* above bit 5 set is malformed, although the
  base lookup uses bits 5:0 alone.
- ``BUF_COUNT`` is compared as stored, so a value above 64 makes each *idx*
  from 64 up to ``BUF_COUNT`` - 1 well formed, and such a view reads
  ``BASE``\ *h*\ [*idx*\ [5:0]]. With ``BUF_COUNT`` at 0 every long view is
  malformed.
- A *len* of exactly 32,768 is well formed.
- Only the views that a beat carries are checked. View B of a beat with
  ``view_tkeep = 32'h0000_FFFF`` never sets ``STATUS.MALFORMED``.
- A batch whose long views are all malformed makes no staging read and
  releases its half like a batch with no long view.

``STATUS.MALFORMED`` stays 1 across batches until a write to ``STATUS`` with
bit 9 set clears it. Bit 8 of the same write clears ``DMA_OVERFLOW``, and each
bit clears its own flag alone. A malformed view in the cycle of the clearing
write leaves the flag at 1 (section 3.2). ``rst_n`` clears the flag, and
``apb_rst_n`` leaves it. In revision A the bit reads 0 and a write to it has no
effect.

5.4 APB transfers
-----------------

The APB port follows APB3 with wait states. Every register but ``ID`` lies in
the ``clk`` domain, so an access to it takes several ``apb_clk`` cycles, with
``apb_pready`` held at 0 until it completes. ``ID`` completes in the access
phase. An ``ID`` access whose setup phase lies in the ``apb_clk`` cycle in
which ``apb_rst_n`` rises, or in one of the three after it, may take wait
states.
``apb_prdata`` is valid in the cycle with ``apb_pready`` = 1 of a read. It is
0 for an access to an unlisted address, and undefined for an access refused
during a core reset.

``STATUS`` and the counters show an event at the ports at most 8 ``clk``
cycles after the beat that caused it has transferred: a read whose setup
phase is sampled 8 or more ``clk`` cycles after the beat shows the event.

A write to a ``clk``-domain register takes effect in the ``clk`` cycle in
which a read with the same timing against ``apb_clk`` samples the register.
An event that such a read would not yet show is therefore not cleared by the
write, and an event that it would show is. This is the cycle that section
5.3 calls the cycle of the clearing write.

6 Clocks and resets
===================

6.1 Clocks
----------

``clk`` runs at 1.0 GHz and ``apb_clk`` at 100 MHz, with no phase relation.
Both run while either reset is asserted. In scan shift (``scan_en`` and
``scan_mode`` at 1) both are driven at 100 MHz by the tester.

6.2 Resets
----------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. The table gives each reset's minimum asserted length, which
covers its synchronizer, the registered reset at each partition, the APB
handshake and two periods of the other clock.

=============  ===========  ======================================================
Reset          Minimum      Effect
=============  ===========  ======================================================
``rst_n``      60 ns        Resets the ``clk`` logic: both halves FREE, half
                            pointers 0, all queues and pipelines empty, base tables,
                            buffer counts, counters and ``STATUS`` to their reset
                            values. Output streams restart at a batch boundary.
``apb_rst_n``  60 ns        Resets the APB side only. Decoding, the ``clk``
                            registers and the streams are not affected.
=============  ===========  ======================================================

From at most 8 ``clk`` cycles after ``rst_n`` falls until the ``clk`` logic
has left reset:

- ``view_tready``, ``dma_tready``, ``data_tvalid`` and ``offs_tvalid`` are 0,
  so no stream accepts or sends a beat.
- An APB access to any register but ``ID`` completes with ``apb_pslverr`` = 1
  and has no effect. ``ID`` reads normally.

Beats that transfer before the streams stop are ordinary beats of their
streams, and input beats taken then are lost with the reset.

``dma_tready`` rises at most 8 ``clk`` cycles after ``rst_n`` rises. A beat
offered in the first cycle with ``dma_tready`` at 1 is accepted, and an APB
access that starts in the first ``apb_clk`` cycle after either reset's release
completes normally.

From at most 3 ``apb_clk`` cycles after ``apb_rst_n`` falls until it rises,
``apb_pready`` and ``apb_pslverr`` are 0 and no APB access is taken. An access in progress when ``apb_rst_n`` is asserted
is abandoned. If the ``clk`` side had already taken it, a write takes effect
once and a read has no effect, and neither is taken again after the reset.
No reset of one side alone causes the other side to take an access twice or
to take one that was not sent.

7 Scan
======

In ``shift`` mode ``scan_mode`` and ``scan_en`` are 1 and every flip-flop
lies on one of fifteen chains from ``scan_in[c]`` to ``scan_out[c]``. Chains
0 to 2 hold the top level's own flip-flops, chains 3 to 6 the gather banks'
(bank *b* on chain *b*\ +3) and chains 7 to 14 those of the decode-and-pack
partition. Every chain stays within one clock
domain. The chains invert: the flip-flops have an inverting output, so
``scan_out`` presents each loaded bit inverted after an odd number of
inversions along its chain, as the chain's description in the implementation
gives. In functional mode both scan inputs are 0.

While ``scan_mode`` is 1 each reset acts directly from its pin and bypasses
its synchronizer. With ``scan_en`` at 0 the block otherwise works as in
functional mode, with both clocks at 100 MHz from the tester, and the reset
bounds of section 6.2 still hold. This capture is not timed as a mode of its
own.
