.. ===========================================================================
.. partitions.rst : partition interfaces and internal rules
.. ===========================================================================

=====================================
Bharani-SVD partition interfaces
=====================================

The block has two levels. ``svd_top`` holds the view ingress with the base
tables, the DMA ingress with the staging-half control, the request crossbar
and the APB block. It instantiates four ``gather_bank`` partitions
(``u_bank0`` to ``u_bank3``) and one ``decode_pack`` partition
(``u_decode_pack``). Every partition port is registered inside the partition,
at both ends. Handshakes that cross a partition boundary use credits.

1 Common rules
==============

1.1 Parameters and constants
----------------------------

The values below are set in ``svd_pkg`` and never overridden per instance.

=====================  =======  ================================================
Name                   Value    Meaning
=====================  =======  ================================================
BANK_QUEUE_DEPTH       24       Request queue entries in each gather bank (8 to 24)
BANK_RETURN_DEPTH      6        Receive buffer entries per bank and slot parity
VIEW_BUFFER_DEPTH      8        View beats buffered at the decode-and-pack input
LANES                  3        Request generator lanes
SEQ_BITS               13       Width of a chunk sequence number
SLOT_BITS              8        Width of a reorder slot number (256 slots)
=====================  =======  ================================================

1.2 Chunks and slots
--------------------

A long string at staging address *a* with length *len* is cut into chunks in
order. Each chunk holds min(16, bytes left, bytes to the end of the 8 KB
region of its first byte). The number of chunks is therefore

    *seg* = min(*len*, 8192 − *a*\ [12:0]),
    *chunks* = ⌈*seg* / 16⌉ + ⌈(*len* − *seg*) / 16⌉.

Every chunk lies in one 8 KB region, that is one gather bank, and in at most
two consecutive 16-byte lines of it. The request for a chunk carries the
staging address of its first byte and its reorder slot.

Chunks receive consecutive sequence numbers, 13 bits wide, in view order,
from 0 after reset. The reorder slot of a chunk is bits 7:0 of its sequence
number. A chunk may be issued only while its sequence number is less than 256
ahead of the release pointer (the sequence number of the next chunk to leave
the reorder buffer), computed modulo 8192. A 32 KB string has at most 2,049
chunks. The other two lanes can each hold such a string ahead of a lane's next
one, so a lane can lead the release pointer by at most 256 + 2 x 2,049 = 4,354
chunks, well inside the 13-bit range.

1.3 Batch end
-------------

The request generator sends a batch-end marker for half *h* once every chunk
of that batch has been issued by every lane. No lane issues a chunk of the
next batch before the marker has been sent. The marker passes the crossbar
register in the same cycle as, or after, the last chunks of its batch, and
reaches all four banks together. A bank answers the marker with one
``end_done`` pulse once it holds no request of half *h*, neither queued nor in
its read pipeline, and clears the valid bits of its held lines of half *h* in
the same cycle. The half control at the top frees half *h* when all four banks
have answered.

2 gather_bank
=============

2.1 Ports
---------

The table lists the ports of ``gather_bank``.

==================  =====  =====  =============================================
Port                Dir    Width  Function
==================  =====  =====  =============================================
clk                 in     1      Core clock
rst_n               in     1      Synchronized core reset from the top, active low
scan_en             in     1      Scan shift enable
scan_mode           in     1      Scan test mode
scan_in             in     1      Scan chain input
scan_out            out    1      Scan chain output
dma_valid           in     1      DMA beat for this bank
dma_half            in     1      Half that the beat writes
dma_row             in     8      Row, bits 7:0 of the beat number
dma_data            in     256    Beat data: bits 127:0 to sub-bank 0, 255:128 to sub-bank 1
req_valid           in     2      Enqueue port valid, ports 0 and 1
req_half            in     2      Half of each request
req_addr            in     26     13-bit bank-local address of each request (port *p* in bits 13\ *p*\ +12:13\ *p*)
req_slot            in     16     Reorder slot of each request (port *p* in bits 8\ *p*\ +7:8\ *p*)
req_end_valid       in     1      Batch-end marker
req_end_half        in     1      Half of the marker
req_credit          out    1      One pulse for each request removed from the queue
ret_valid           out    1      Returned chunk valid
ret_slot            out    8      Reorder slot of the returned chunk
ret_data            out    128    16 bytes starting at the request's address
ret_credit_even     in     1      One pulse for each even-slot receive entry freed
ret_credit_odd      in     1      One pulse for each odd-slot receive entry freed
end_done            out    1      Batch-end marker answered
end_done_half       out    1      Half of the answered marker
==================  =====  =====  =============================================

2.2 Behaviour
-------------

- Memory. Four ``svd_sram_sp_256x128`` macros: half *h*, sub-bank *s*. Line
  *l* of the bank's 8 KB region lies in sub-bank *l*\ [0], row *l*\ [8:1]. A
  DMA beat of row *r* writes row *r* of both sub-banks of its half.
- Queue. ``BANK_QUEUE_DEPTH`` entries, up to two enqueues a cycle, one
  dequeue a cycle from any entry. The generator holds one credit for each
  entry, so the queue never overflows.
- Return credits. The bank holds ``BANK_RETURN_DEPTH`` credits for each slot
  parity. A request is eligible only while a credit of its slot's parity is
  free, and its pick takes the credit.
- Scheduler. Of the eligible requests, the oldest whose two lines are both
  held (same half, same line pair, valid) is served from the held lines with
  no SRAM read. Otherwise the oldest eligible request is served by reading
  line *L* = *addr*\ [12:4] and *L*\ +1 from the two sub-banks of its half.
  The choice is a one-hot select of the queue entry, so that a head-of-queue
  override can replace it.
- Held lines. The bank keeps the last line pair that it read, with its half,
  line number and a valid bit. Reset and the answer to a batch-end marker of
  that half clear the valid bit.
- Aligner. The 32 bytes of lines *L* and *L*\ +1 are shifted down by
  *addr*\ [3:0] bytes, and the low 16 bytes are returned with the slot.
- Every request is returned exactly once, with its slot.

3 decode_pack
=============

3.1 Ports
---------

The table lists the ports of ``decode_pack``.

==================  =====  =====  =============================================
Port                Dir    Width  Function
==================  =====  =====  =============================================
clk                 in     1      Core clock
rst_n               in     1      Synchronized core reset from the top, active low
scan_en             in     1      Scan shift enable
scan_mode           in     1      Scan test mode
scan_in             in     8      Scan chain inputs
scan_out            out    8      Scan chain outputs
view_valid          in     1      View beat from the view ingress
view_data           in     256    The two views as received (revision B: malformed lengths replaced by 0)
view_two            in     1      1: both views valid, 0: view A only
view_last           in     1      Last beat of the batch
view_half           in     1      Staging half of the batch
view_base_a         in     15     ``BASE`` entry for view A's buffer index
view_base_b         in     15     ``BASE`` entry for view B's buffer index
view_credit         out    1      One pulse for each view beat taken from the input buffer
lane_valid          out    3      Chunk request of each lane
lane_addr           out    45     15-bit staging address of each lane (lane *n* in bits 15\ *n*\ +14:15\ *n*)
lane_slot           out    24     Reorder slot of each lane
lane_half           out    3      Half of each lane's request
end_valid           out    1      Batch-end marker
end_half            out    1      Half of the marker
bank_credit         in     4      Request credit pulse from each bank
ret_valid           in     4      Returned chunk from each bank
ret_slot            in     32     Slot of each returned chunk (bank *b* in bits 8\ *b*\ +7:8\ *b*)
ret_data            in     512    Data of each returned chunk (bank *b* in bits 128\ *b*\ +127:128\ *b*)
ret_credit_even     out    4      Even receive entry freed, one bit for each bank
ret_credit_odd      out    4      Odd receive entry freed, one bit for each bank
data_tvalid         out    1      Data stream, as at the top
data_tready         in     1
data_tdata          out    256
data_tkeep          out    32
data_tlast          out    1
offs_tvalid         out    1      Offset stream, as at the top
offs_tready         in     1
offs_tdata          out    64
offs_tkeep          out    8
offs_tlast          out    1
==================  =====  =====  =============================================

3.2 Behaviour
-------------

- View input. A buffer of ``VIEW_BUFFER_DEPTH`` beats. The view ingress holds
  one credit for each entry.
- View parser. Splits each beat into its views, forms *addr* =
  (*base* + *off*\ [14:0]) mod 32768 and the chunk count of each long view,
  and reserves the sequence numbers of its chunks in view order. Every view
  enters the order queue, every long view the lane dispatch queue, and each
  batch end enters the dispatch queue as a marker.
- Running offset. Adds each beat's pair sum to the batch total, one beat a
  cycle, and drives the offset stream.
- Request generator. Three lanes. The dispatch queue hands the next long view
  to a free lane, in order. A lane issues one chunk a cycle while its bank has
  a credit, the sequence window allows it (section 1.2) and no more than two
  requests go to one bank in the cycle. The older lane wins a bank. At a
  batch-end marker the dispatcher waits until every lane is idle, then sends
  the marker.
- Receive buffers. One buffer of ``BANK_RETURN_DEPTH`` entries for each bank
  and slot parity, credited to the bank.
- Reorder buffer. Four ``svd_sram_2p_128x64`` macros: even slots in one pair,
  odd slots in the other, each line split into low and high 64-bit halves,
  slot *s* at address *s*\ [7:1]. Each cycle at most one even and one odd
  line are written. Of the receive buffers' heads, the line nearest the
  release pointer is written first, so that the bank feeding the output is
  not held back by its return credits. Lines are released strictly in slot
  order, up to two a cycle.
- Byte packer. Takes the order queue and the released chunks in view order,
  recomputes each chunk's byte count from the string's address and length,
  and merges inline strings and chunks into 32-byte beats over at least two
  pipeline stages, with the last-beat rule of the interface specification.
- Output skid buffers. ``data_tready`` and ``offs_tready`` are registered at
  the partition input, so each output has a skid buffer as deep as its ready
  loop and no beat is lost or repeated.

4 Top level
===========

- View ingress. Registers each view beat next to the south pins, looks up
  ``BASE``\ *h* for both views' *idx*\ [5:0] and passes the beat to
  ``decode_pack``. It holds the credits of the view input buffer.
  ``view_tready`` is 1 while a credit is free, the core is out of reset and
  the batch's half is FULL (first beat) or IN_USE (later beats).
- DMA ingress and half control. Registers each DMA beat next to the north
  pins, counts beats within the batch, writes the beat to bank *n*\ [9:8]
  and owns the half states.
- Request crossbar. One register stage. Lane *n*'s request goes to bank
  *addr*\ [14:13], on the bank's port 0 for the lowest-numbered lane that
  targets it in the cycle and port 1 for the next. The marker goes to all
  four banks.
- APB block. ``ID`` and the APB interface in the ``apb_clk`` domain, all
  other registers in the ``clk`` domain. Each access crosses by a toggle
  handshake: the request toggle with a held address, data and direction goes
  to ``clk``, the acknowledge toggle with held read data and an error flag
  comes back. While either reset is active each receiving copy follows its
  incoming toggle, so no reset creates an edge. While the ``clk`` side is in
  reset it acknowledges every request with the error flag set.
- Resets. ``svd_reset_sync`` synchronizes each reset in its own domain and is
  bypassed from the pin in ``scan_mode``. The synchronized APB reset is
  synchronized again into ``clk`` for the handshake. The APB side needs no
  copy of the core reset, because the ``clk`` side answers every request,
  with the error flag while it is in reset. The synchronized ``rst_n`` is
  registered again at each partition's input.
- Wrappers. Every SRAM is instantiated through ``svd_sram_sp_256x128`` or
  ``svd_sram_2p_128x64``, every clock gate through ``svd_clock_gate`` and
  every synchronizer through ``svd_sync``.
