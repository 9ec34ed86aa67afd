.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

=====================================
Bharani-SVD integration notes
=====================================

Bharani-SVD is delivered as a hard block, ``svd_top``, with four
``gather_bank`` partitions and one ``decode_pack`` partition inside it. The
accelerator carries two instances, one per query pipeline, built from the
same views. ``make handoff`` writes the views from the final layouts that
the flow builds; in the release run of make signoff (rel-1) these were
top-rel1, gb-rel1 and dp-rel1. The top's outline is 393.984 x 263.520 um
(103,823 um², 1.50:1, specification, section 8.2). The pin spans below are
those of both top-22d's LEF, the layout of record before rel-1, and
top-rel1's (``pin_spans.py`` gives the same table for both); the M7
reservations were measured on top-22d, and top-rel1's abstract has the
same 65 reservations with no wire inside them; the drop and clock figures
are rel-1's. The latest release run, rel-2, rebuilt the bank unchanged
(gb-rel2), ``decode_pack`` as dp-8 (dp-rel2) and the top on their views
(top-rel2, which keeps the same 65 reservations free and the same IR drop,
1.971%); its clock tables were not measured (runs/release_run_2.rst). The
LEF that ``make handoff-A`` writes gives the pins that count.
Both revisions are delivered. Revision A is the design at netlist freeze
and revision B adds the two late changes (section 9); its top views are
built on the top's revision B layout with the bank's revision B views.

1 Pins
======

Every signal pin lies on the die edge. The table gives the pins of the
top-22d layout by edge, with their span along the edge measured from the
south-west corner, as ``flow/scripts/pin_spans.py`` writes it from the LEF
of ``make handoff-A``.

=====  ======================================  ====  ======  ==============
Edge   Ports                                   Pins  Layers  Span (um)
=====  ======================================  ====  ======  ==============
south  ``view_*``                              291   M5      123.5 to 169.5
south  ``offs_*``                              75    M5      197.0 to 204.1
south  ``data_*``                              291   M5      217.6 to 270.5
north  ``dma_*``                               259   M5      114.3 to 254.2
north  ``clk``, ``rst_n``                      2     M5      283.3, 194.0
west   ``apb_p*``, ``apb_clk``, ``apb_rst_n``  83    M4, M6  5.3 to 30.2
east   ``scan_*``                              32    M4, M6  2.0 to 30.2
=====  ======================================  ====  ======  ==============

The view and output streams come from the adjacent query engine on the
south side, and the DMA stream from the far side of the die on the north
side. A mirrored placement of the second instance swaps the west and east
edges. ``VDD`` and ``VSS`` are pins on the M9 straps (section 3).

2 Layers and the reserved M7 tracks
===================================

The block routes signals on M1 to M7, and M8 and M9 carry its supply mesh.
A third of the M7 tracks over the whole outline is left to the chip's host
buses. The block holds 32 of every 96 M7 tracks (2.048 um of every
6.144 um) free, repeating from the west edge across the die and running its
full height. In the top-22d layout and its LEF, 65 columns of M7 stay
open: 64 of 2.112 um, each a reservation and the next track, which the
floorplan keeps free so that no via pad reaches into a reservation, and
0.768 um at the east edge, where the die cuts the 65th reservation; 135.936
um of its 393.984 um width in all. In the top's LEF, M1 to M6, M8 and M9 are obstructed over
the whole outline, and M7 everywhere but on the reserved tracks, where the
chip may route north to south. No wire or via of top-22d reaches into a
reserved track (the floorplan check on the routed layout); where one did,
as 32 via pads of an earlier layout did, the LEF would obstruct it too. The
chip routes no other signal over the block.

3 Power mesh and IR drop
========================

The chip feeds ``VDD`` and ``VSS`` at its bumps, one bump of each rail every
50 um over the whole outline. Each bump position has two M9 straps of
2 um, 5.2 um apart under the pad, and the M8 straps repeat every 10 um for
each rail, so that no current runs more than 5 um along an M7 strap. The
block's IR analysis places its sources at the bumps.

The static IR drop limit of 3% per rail is the block's own, measured from
the bumps down. The top's mesh takes 2.0% of it and each partition 1.0%,
since their drops add. The chip's drop above the bumps is outside this
budget. The analysis takes each ``fakeram_256x128`` at 3 mW and each
``fakeregfile_128x64`` at 1.5 mW, with the logic at the activity of the
bench's sustained workload. The table gives the results of the final
layouts.

===============  =====  ====================================  =====
Level            Share  Result                                Run
===============  =====  ====================================  =====
``svd_top``      2.0%   ``VSS`` 1.971%, ``VDD`` 1.819%, pass  top-rel1
``gather_bank``  1.0%   ``VSS`` 0.554%, pass                  gb-rel1
``decode_pack``  1.0%   ``VSS`` 0.482%, pass                  dp-rel1
===============  =====  ====================================  =====

4 Clocks and resets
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

The Liberty views are written with the clocks propagated and no source
latency, so each clock-to-output arc and each setup and hold check contains
the level's own clock insertion delay from its ``clk`` pin. Each view also
gives the shortest and longest clock path from that pin to a register. The
chip's tree balances to the ``clk`` pin of ``svd_top``. The table gives the
rising paths of the views that make signoff wrote in the release run
(rel-1: gb-rel1, dp-rel1 and top-rel1).

===============  ===================  ===================  ===================
Level            slow (ps)            typical (ps)         fast (ps)
===============  ===================  ===================  ===================
``gather_bank``  178.4 to 295.4       136.3 to 231.7       112.6 to 199.4
``decode_pack``  237.5 to 375.1       183.3 to 307.9       150.3 to 271.2
``svd_top``      415.7 to 580.0       308.2 to 449.9       248.9 to 381.2
===============  ===================  ===================  ===================

The top's longest paths in this table are not the longest clock paths of
the layout. A probe (runs/trials/fast_view_clock_paths.tcl) timed top-rel1
through the same hand-off views, one corner a session as views.tcl does,
and wrote the model again from that session, with the same figures as the
view. Its arrivals, in ps:

=====================================  =======  =======  =======  =======
Clock arrival                          SS mean  SS max   FF mean  FF max
=====================================  =======  =======  =======  =======
Every register clock pin of the top    812.2    903.1    495.2    578.0
Registers capturing from input ports   743.2    876.0    467.2    555.8
Partition clock pins                   443.1    609.0    265.4    400.3
The model's max_clock_tree_path                 580.0             381.2
=====================================  =======  =======  =======  =======

For the partition clock pins, the mean columns give the least arrival,
not a mean. The model's longest path lies among the partitions' clock pins
at both corners, below the longest arrival at the top's own registers by
323 ps at SS and 197 ps at FF, and below even the mean arrival at the
registers that capture from the input ports. On top-22d the same probe gave
a model figure of 953.7 ps at SS, between that layout's input-capture
maximum (917.7 ps) and its register maximum (1,001.4 ps), and 390.3 ps at
FF, below its input-capture mean (486.8 ps). Why the writer of the timing
model gives these figures was not found. Until it is, take the top's
longest clock path from the probe's table (903.1 ps at SS and 578.0 ps at
FF for rel-1), not from the view.

The DMA ingress's control registers are clocked apart from the reference
of the port budgets, which the sign-off reports as a port skew of 79.7 ps
(top-rel2; top-rel1: 69.3 ps; signoff/pending).

5 Port budgets and environment
==============================

The port budgets are those of the interface specification, section 1.2.
They count from the mean arrival of ``clk`` at the registers behind the
ports, and the hand-off SDC names one such register as each port's
reference pin. The block's own timing assumes that each input is driven by
a ``BUFx2_ASAP7_75t_R`` and that each output drives 4 fF. The Liberty views
carry no driving cell, so the chip's own drivers time the inputs. The
outside logic must stay within its share of each budget, including its
routing to the block's pins. The stream data inputs go straight into
registers, but ``view_tvalid``, ``view_tlast``, ``dma_tvalid`` and
``dma_tlast`` pass up to 5 cells and ``offs_tready`` up to 6 before their
first registers, and ``dma_tvalid`` drives the enable of the DMA beat clock
gate; the ``data_*`` outputs leave through up to 6 cells of a 2:1
selection between two registers (the interface specification, section 1.2,
gives each port).

6 Scan
======

Scan uses fifteen chains between ``scan_in[14:0]`` and ``scan_out[14:0]``.
Shift runs with ``scan_en`` and ``scan_mode`` at 1 and both clocks at
100 MHz from the tester. In functional mode ``scan_en`` and ``scan_mode``
must be 0. Each chain stays within one clock domain, and every hop inverts,
as the chain description of each level gives. In ``scan_mode`` both reset
synchronizers are bypassed, so ``rst_n`` and ``apb_rst_n`` act directly. The
table gives the chains of the final layouts.

========  ================  ===========  ===========
Chains    Level             Clock        Length
========  ================  ===========  ===========
0, 1      ``svd_top``       ``clk``      1,598 each
2         ``svd_top``       ``apb_clk``  68
3 to 6    ``gather_bank``   ``clk``      1,813 each
7 to 14   ``decode_pack``   ``clk``      2,017 to 2,018
========  ================  ===========  ===========

7 Hand-off views
================

``make handoff`` writes the views of both revisions from their final
databases, under ``build/flow/handoff/A`` and ``build/flow/handoff/B``, one
folder per level. They are not committed. Revision A is taken from the
flow's final databases, and revision B from those of its ECO. ``decode_pack``
has no revision B change, so revision B carries revision A's files for it,
and revision B's top is timed and streamed with the bank's revision B views.
The table lists the files of each level.

=========================  ========================================================
File                       Content
=========================  ========================================================
``LEVEL.gds``              Final layout. The top's holds its partitions' layouts
``LEVEL.lef``              Abstract. The top's leaves the reserved M7 tracks open
``LEVEL_CORNER.lib``       Timing model of one corner, one OpenROAD session each
``LEVEL.v``                Final netlist. The top's names the partitions as cells
``LEVEL.spef``             Parasitics of the final layout
``LEVEL.MODE.sdc``         Constraints of mode ``func`` or ``shift``
``LEVEL.scan_chains.txt``  Chain description: clock, length, first and last flop
=========================  ========================================================

The timing models are written from the committed functional SDC without its
driving cells, since ``write_timing_model`` folds a driver into every arc,
with the scan controls left free, so that the models keep the shift arcs.
Each corner is written in a session of its own, because with several
corners loaded every view gets the slow corner's clock-to-output, which
hides hold misses at the chip. The table gives the corners.

========  ==========================  =======  ===========  =========================
Corner    Cell libraries              Voltage  Temperature  Checks at the chip
========  ==========================  =======  ===========  =========================
slow      ASAP7 SS                    0.63 V   100 C        setup and hold
typical   ASAP7 TT                    0.70 V   25 C         not timed by the block
fast      ASAP7 FF                    0.77 V   0 C          hold
========  ==========================  =======  ===========  =========================

One SPEF serves every corner. The kit has a single set of extraction rules,
and the flow extracts each final layout once with it. The sign-off extracts
a file for each of its corners SS, TT and FF with the same rules, and they
are identical. The corners differ only in their cell libraries, and the SPEF
carries no corner-specific resistance or capacitance.

Each SDC is the committed constraint file of its mode, read on the final
layout with the tree built and written out again by ``write_sdc``. It
therefore needs none of the implementation's scripts, and names each port
budget's reference register. The functional SDC holds ``scan_en`` and
``scan_mode`` at 0. The shift SDC holds ``scan_mode`` at 1 at its port and
``scan_en`` at 1 on the SE pin of every scan flip-flop (and, at the top, on
each partition's ``scan_en`` pin), one command per pin. It leaves the clock
gates' SE pins free and times ``scan_en`` into them as an input: a kit clock
gate whose SE is held at 1 passes only the falling clock edge in its timing
views, which would leave every register behind a gate unclocked in shift
mode.

8 Figures that rest on the macros' typical views
================================================

The kit's macro Liberty views are typical only (0.7 V, 25 C). The block's
SDCs derate them by 10% at every corner. No Liberty arc of the block passes
through a macro, because every port is registered, so the timing models
do not rest on them. The figures below do, and are estimates:

- the slack of every path into or out of a macro inside ``gather_bank`` and
  ``decode_pack``, at every corner;
- the hold margin of the macro inputs, for which the clock tree is built.

The macros' power is not taken from their views. It is set at 3 mW and
1.5 mW for each macro, so the static IR drop of every level is an estimate
as well.

9 Revisions A and B
===================

Revision B is revision A with the two late changes of the specification,
section 9, applied as an ECO on the routed databases. The clock tree, the
macros, the outer pins and the power grid are frozen, so both revisions
have the same outline, pins and mesh, and their LEFs differ at most in
obstructions. Their GDS, netlists, SPEF and Liberty views differ. The
table gives what differs at the ports and registers.

==================================  ===========================  ==========================================
Item                                Revision A                   Revision B
==================================  ===========================  ==========================================
``ID``                              ``32'h5356_0001``            ``32'h5356_0002``
``STATUS.MALFORMED`` (bit 9)        reads 0, writes ignored      set by a malformed view, cleared by
                                                                 writing 1
``BUF_COUNT0``, ``BUF_COUNT1``      stored, not used             bound the buffer index of a long view
Long view over 32,768 bytes         undefined data bytes         taken as length 0, sets ``MALFORMED``
Oldest queued request of a bank     waits behind every request   served before any other request once it
                                    for the held line pair       has been the oldest for 16 cycles
==================================  ===========================  ==========================================

The malformed-view rules and the fairness bound are given in the interface
specification, sections 4 and 5.3. Software that supports both revisions
reads ``ID`` first.

10 Software programming sequence
================================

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
beat before it, since only a FULL half admits views.

11 What is not verified
=======================

The items below were not verified, or rest on estimates.

- Only ``decode_pack`` is signed off, in both revisions: its run dp-rel3
  ended in SIGNOFF PASS under the sign-off configuration of ac4966f,
  before the short-edge deck joined it (runs/release_run_3.rst); no whole
  sign-off run under the present configuration exists. Its DRC rests on
  the sign-off's check of a sample of 61 of its 304 windows (no marker)
  and on the short-edge deck over the whole GDS (no gap); the flow's deck
  over every window was not completed. The bank and the top of either
  revision are not signed off; their misses stand in the sign-off's
  pending list, and the README gives them.
- Macro timing rests on the kit's typical-only macro views (section 8). The
  macro simulation models are the project's own.
- Static IR drop is analysed at the workload's activity. Dynamic drop and
  electromigration are not analysed.
- Scan is checked by a shift simulation through every chain. No test
  patterns are generated, and capture with ``scan_mode`` at 1 is not timed
  as a mode of its own.
- The clock-domain crossings are checked for their structure and delay
  bound. No metastability failure rate is computed.
- The fairness bound of revision B (16 and 32 cycles) is measured by the
  bench at the top's ports and by ``make check-fairness`` at one bank's
  ports, on RTL only.
- Timing is signed off at SS (setup and hold) and FF (hold). The typical
  views are delivered but not timed.
- The top's LVS does not complete on the build machine, and the partitions'
  LVS and the flat timing check stand in for it.
- The sign-off's DRC runs the flow's deck on a sample of windows of a
  large die, and that deck drops M1 to M3 gaps under 18 nm that end at a
  short edge. The project's deck for those gaps runs on the whole GDS at
  every level, and ``make check-drc-whole`` runs the flow's deck over
  every window; no whole-die figure of the flow's deck exists for
  ``decode_pack`` or the top (runs/drc_whole_die.rst). The top's GDS has
  69 M3 gaps under 18 nm along ``decode_pack``'s north edge.
- The use of the reserved M7 tracks by the chip's buses is not checked
  beyond the obstructions in the LEF.
