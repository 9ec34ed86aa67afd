.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

=====================================
Bharani-SVD integration notes
=====================================

Bharani-SVD is delivered as a hard block, ``svd_top``, with four
``gather_bank`` partitions and one ``decode_pack`` partition inside it. The
accelerator carries two instances, one per query pipeline, built from the same
views. The block's outline is 393.984 x 272.700 um, derived from the partitions'
synthesized sizes in the specification, section 8.2. The LEF gives the final
outline. Both
revisions are delivered. Revision A is the design at netlist freeze and
revision B adds the two late changes. ``ID`` tells them apart.

1 Hand-off views
================

The views are built by make from the final databases of each revision. They
are written under build/ and are not committed. The table lists them.

============  ================================  ==================================================
View          Levels                            Variants
============  ================================  ==================================================
GDS           ``svd_top`` with the partitions   revision A and B
LEF abstract  ``svd_top``, ``gather_bank``,     revision A and B
              ``decode_pack``
Liberty       ``svd_top``, ``gather_bank``,     SS 0.63 V 100 C and FF 0.77 V 0 C, revision A and B
              ``decode_pack``
netlist       ``svd_top``, ``gather_bank``,     final Verilog netlist, revision A and B
              ``decode_pack``
SPEF          ``svd_top``, ``gather_bank``,     maximum RC (with SS) and minimum RC (with FF),
              ``decode_pack``                   revision A and B
SDC           ``svd_top``, ``gather_bank``,     modes ``func`` and ``shift``
              ``decode_pack``
============  ================================  ==================================================

The Liberty models carry the arcs between the ports and the registers next to
them, since every stream port and every partition port is registered. No arc
passes through a macro, so the models do not rest on the macros' typical-only
timing. The timing inside the block does, and its slack figures are
estimates. The scan step writes a chain description (order, length and
inversions of each chain), which is delivered with the netlist.

2 Clocks and resets
===================

The table gives the clocks and resets that the chip must supply.

=============  ======================  ==========================================
Pin            Rate or length          Notes
=============  ======================  ==========================================
``clk``        1.0 GHz, 100 MHz in     Runs during every reset
               ``shift``
``apb_clk``    100 MHz                 Asynchronous to ``clk``. Runs during every
                                       reset
``rst_n``      at least 60 ns low      Asserted asynchronously, released through
                                       the block's own synchronizer
``apb_rst_n``  at least 60 ns low      Asserted asynchronously, released through
                                       the block's own synchronizer
=============  ======================  ==========================================

Either reset can be applied alone. ``rst_n`` alone stops the four streams,
which restart at a batch boundary, and APB accesses to ``clk``-domain
registers end with ``apb_pslverr`` during it. ``apb_rst_n`` alone leaves
decoding running. The effects are given in the interface specification,
section 6.2. The block needs no reset sequencing between the two.

The block's Liberty gives its clock insertion delay at ``clk``. The port
budgets count from the mean arrival of ``clk`` at the registers behind the
ports, so the chip's clock tree balances to that point.

3 Port budgets and environment
==============================

The port budgets are those of the interface specification, section 1.2. The
block's own timing assumes that each input is driven by a
``BUFx2_ASAP7_75t_R`` and that each output drives 4 fF. The outside logic must
stay within its share of each budget, including its routing to the block's
pins. Every stream input is captured next to its pin and every stream output
leaves from a register.

4 Placement, pins and the M7 reservation
========================================

The pins lie on the edges that the table gives.

=====  ==================================================  =====================
Edge   Pins                                                Layers
=====  ==================================================  =====================
south  ``view_*``, ``data_*``, ``offs_*``                   M5, centre
north  ``dma_*``, ``clk``, ``rst_n``                       M5, centre
west   ``apb_p*``, ``apb_clk``, ``apb_rst_n``              M4 and M6, south end
east   ``scan_*``                                          M4 and M6, south end
=====  ==================================================  =====================

The view and output streams come from the adjacent query engine on the south
side, and the DMA stream from the far side of the die on the north side. A
mirrored placement of the second instance swaps the west and east edges.

A third of the M7 tracks over the whole outline is left to the chip's host
buses. It is held as 32 of every 96 M7 tracks, repeating across the whole
width of the block and running its full height. The LEF shows them
as M7 obstructions that the block does not use, and the chip may route
north-south on those tracks. The chip routes no other signal over the block.
M8 and M9 carry the block's power mesh.

5 Power hook-up and IR drop
===========================

``VDD`` and ``VSS`` are pins on the block's M9 straps. The chip feeds them at
its bumps, one bump of each rail every 50 um over the whole outline. The
block's IR analysis places its sources there.

The static IR drop limit of 3% per rail is the block's own, measured from the
bumps down. The top's mesh takes 2.0% of it and each partition 1.0%, since
their drops add. The chip's drop above the bumps is outside this budget. The
analysis takes each ``fakeram_256x128`` at 3 mW and each
``fakeregfile_128x64`` at 1.5 mW (54 mW for the 20 macros), with the logic at
the activity of the bench's sustained workload. The block's total power and
the drop of each rail at each level are recorded in runs/.

6 Scan
======

Scan uses fifteen chains between ``scan_in[14:0]`` and ``scan_out[14:0]``.
Shift runs with ``scan_en`` and ``scan_mode`` at 1 and both clocks at 100 MHz
from the tester. In functional mode ``scan_en`` and ``scan_mode`` must be 0.
Each chain stays within one clock domain (chain 2 is the ``apb_clk`` chain),
and each chain inverts as its description gives. In ``scan_mode`` both reset
synchronizers are bypassed, so ``rst_n`` and ``apb_rst_n`` act directly.

7 Software programming sequence
===============================

View batch *i* and DMA batch *i* use staging half *i* mod 2, and each half has
its own base table and buffer count. A batch is run as follows.

1. After ``rst_n`` has been released, read ``STATUS`` until it completes
   without ``apb_pslverr``. Both halves read FREE, and ``DMA_HALF`` and
   ``VIEW_HALF`` read 0.
2. For the half *h* that ``DMA_HALF`` shows, while ``STATUS`` shows it FREE,
   write ``BASE``\ *h*\ [*idx*] for each buffer that the batch uses and
   ``BUF_COUNT``\ *h*.
3. Start the DMA batch for half *h*, at most 1,024 beats with ``dma_tlast``
   on the last.
4. Send the view batch for half *h*. Its first beat waits until the half is
   FULL.
5. Load and fill the other half in the same way while half *h* decodes. Its
   DMA batch waits until that half is FREE.
6. Check ``STATUS.DMA_OVERFLOW``, and in revision B ``STATUS.MALFORMED``, and
   clear them by writing 1.

A write to the table or buffer count of a FULL or IN_USE half ends with
``apb_pslverr`` and has no effect, so software should check the response. The
table keeps its contents from batch to batch, so a half whose bases do not
change needs no reload. Every view batch needs a DMA batch of at least one
beat before it, since only a FULL half admits views. In revision A the buffer
count is stored but unused, and a view longer than 32,768 bytes gives
undefined data bytes.

8 What is not verified
======================

The items below were not verified, or rest on estimates.

- Macro timing rests on the kit's typical-only macro views, derated by 10%.
  No slow or fast macro views exist, so the block's internal slack is an
  estimate. The macro simulation models are the project's own.
- Static IR drop is analysed at the workload's activity. Dynamic drop and
  electromigration are not analysed.
- Scan is checked by a shift simulation through every chain. No test patterns
  are generated, and capture with ``scan_mode`` at 1 is not timed as a mode of
  its own.
- The clock-domain crossings are checked for their structure and delay bound.
  No metastability failure rate is computed.
- The 14-cycle request-to-packer latency is checked by the stage count of the
  RTL. Only the 40-cycle view-to-data figure is measured by a run.
- The fairness bound of revision B (16 and 32 cycles) is measured at the
  top's ports by the bench and at one bank's ports by ``make
  check-fairness``, on RTL only.
- Timing is signed off at SS (setup and hold) and FF (hold). The typical
  corner is not timed.
- DRC and LVS accept no class of error beyond those that a stock block in the
  kit shows. The flow's own LVS target does not run as installed.
- The use of the reserved M7 tracks by the chip's buses is not checked beyond
  the obstructions in the LEF.

The README states whether each revision is signed off, and runs/ holds the
figures of the final runs.
