.. ===========================================================================
.. clock_tree_and_routing.rst : first clock trees and routes of the partitions
.. ===========================================================================

==============================================================
Partitions: clock tree, scan and first routes (gb-6 to dp-5)
==============================================================

1 Clock tree and shift hold in the bank
=======================================

The first tree in the bank (gb-6) was built with the chains already stitched
in a serpentine over 20 um strips, the SRAM clock pins on the nearest leaf and
the RTL's ``ICGx1`` gates. Hold repair after the tree then inserted 2,260
buffers into a spine that was already short of vertical tracks::

    [INFO RSZ-0032] Inserted 2260 hold buffers.
    worst slack max -50.80
    worst slack min -8.08

A count of what each hold buffer drives gave 749 on ``SI`` pins (shift hops
between flip-flops on different leaves), 318 on SRAM ``wd_in`` pins, 639
ahead of other gates and 642 in chains of hold buffers. Three changes
followed, one run each.

* gb-7: chains are stitched after the tree, and flip-flops on one leaf follow
  each other. Each SRAM clock pin takes the net that feeds its leaf buffer, so
  the SRAM is clocked one buffer ahead of the flip-flops that write it.
* gb-8: clock gates become ``ICGx4`` before the tree. Behind ``ICGx1`` the
  builder added a buffer level to each gated group and clocked the gate that
  much earlier, which the enable paths lost.

The table gives the figures after the tree and its repair, at the slow corner
for setup and both corners for hold, from each run's ``4_1_cts`` log.

=====  ===========  ============  ==========  ========  ========  =========
Run    Setup skew   Hold buffers  On ``SI``   WNS       Hold WNS  Cells
=====  ===========  ============  ==========  ========  ========  =========
gb-6   191.6 ps     2,260         749         -50.8 ps  -8.1 ps   19,000
gb-7   199.7 ps     1,421         not count.  -27.9 ps  -3.4 ps   not kept
gb-8   166.7 ps     1,205         28          -32.6 ps  +8.8 ps   18,942
=====  ===========  ============  ==========  ========  ========  =========

The setup skew is the clock gates' enable check: the gates are clocked at
about 170 ps and the flip-flops that compute the enables at about 300 ps.
Most of the remaining hold buffers sit on the inputs. ``dma_data_q`` is
behind the DMA clock gate, and at the fast corner it is clocked 35 ps after
the mean arrival that the input budget counts from (246 ps against 211 ps),
so each of the 256 bits needed about three buffers. The same gated branch is
early at the slow corner, so the gate and the buffer tree scale differently
between corners. This is also the registers-behind-ports skew that sign-off
judges, and it is not solved.

2 Global routing of the bank
============================

gb-8 did not route globally. After 30 rounds of rip-up the overflow stood
between 8,000 and 10,000 and was still not falling, against 436 after
placement in gb-5::

    congestion-5.rpt    10331
    congestion-15.rpt    9795
    congestion-25.rpt    8118

Almost all of it is vertical (8,150 of 8,678 in one report). It lies over the
whole width of the bank, the macro columns included, in two bands: 70 to 120
um, where the read data of the upper SRAMs and the low DMA word cross, and
150 to 170 um, below the DMA pins on the north edge, where the input hold
buffers stand. Above the SRAMs only M5 runs vertically, since their
obstructions cover M1 to M4. Global routing now goes on with overflow left
(``flow/route.mk``), so that detailed routing shows whether the real tracks
suffice. Probes that removed the chains or the hold buffers were started to
separate the causes, but they ran without the report option and gave no
figures.

gb-9 repeated the bank with its upper SRAMs moved onto the M4 tracks
(section 3). Its tree came out as in gb-8 (setup skew 170.5 ps, 1,199 hold
buffers, -30.1 ps setup and +6.1 ps hold), and its first global route was
still in its rounds of rip-up after 70 minutes, when it was stopped. A
RUDY estimate of the tree's database (``runs/gather_bank_rudy.png``) shows
the whole spine saturated from the DMA pins down to the lower SRAMs. The
spine holds the bank's logic at 52% between two columns of SRAMs whose
obstructions cover M1 to M4, so the vertical wires of the 256-bit DMA word,
the upper SRAMs' read data and the queue share M3 in 20 um and M5 across the
bank. The remaining fix is a floorplan with a horizontal spine (the SRAMs
turned to face it in two rows), which changes the bank's outline and the top
floorplan, and has not been tried.

3 Detailed routing of decode_pack
=================================

decode_pack routed globally with no overflow (dp-4, slack +0.2 ps setup and
+9.8 ps hold after the post-route repair, 86,557 cells). Detailed routing then
stopped after 16 minutes at 20% of the first pass::

    [ERROR DRT-0255] Maze Route cannot find path of net u_back/u_reorder/even_rdata\[15\]
    in worker of routeBox ( 7980 119700 ) ( 11970 123690 ).

Every failing net ended on a register-file pin. The macros' pins are 24 nm
wide at the 48 nm M4 pitch, and ``place_macro -exact`` had put all 840 of
them in decode_pack, and those of the two upper SRAMs in the bank, between
M4 tracks. ``flow/scripts/macros.tcl`` now moves each macro by less than one
pitch, down where that overlaps nothing and up otherwise, so that every pin
lies on a track. A check on the floorplan databases found every pin on its
track afterwards.

4 decode_pack size
==================

decode_pack's standard-cell utilization rose from 47.3% after placement to
50.0% after the tree and 51.8% after global routing, against a target of 46%
within two points. Most of the growth is its 5,434 hold buffers. The growth
factor in ``flow/scripts/plan.tcl``, which sizes the core from the
synthesized area, now counts the tree and hold repair (1.08 to 1.18), and the
core grows from 137.0 to 149.0 um wide (dp-5). After global routing dp-5 stands at
47.3% with no overflow, -0.9 ps of setup slack and +9.9 ps of hold slack,
with 86,302 cells. Its detailed routing ended its first round with 21,131
markers. Later rounds left 12,359, 5,986 and about 2,600, and the router
ended clean after 3 hours 14 minutes on 8 threads::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The pins placed on the M4 tracks thus cured the DRT-0255 stop. The flow's
final report on the extracted layout, with both corners in one session,
gives::

    wns max -12.24
    tns max -19.34
    setup violation count 7
    hold violation count 1          (-0.01 ps)

These are the flow's figures, not sign-off's, which has not yet run on this
layout. The worst path runs from a receive-buffer index register to the
even write data register, through the arbitration that was already the
critical path at placement. Fill, the final report and the GDS followed, and
the routed layout is pictured in ``runs/decode_pack_routed.png``. The bank stayed within its
tolerance (53.6% after the tree), so its factor is unchanged.

5 First tree of the top on earlier views
========================================

The top was taken through its tree and global routing once (top-3), on views
written before the partitions were routed: the bank's from its tree and
decode_pack's from its global routing, both with estimated parasitics and the
old decode_pack outline. The run was stopped in the repair after global
routing, and its figures only show what the top's own flow does.

* Placement: worst setup slack -227.4 ps, against +9.9 ps in top-2. The new
  views carry each partition's clock insertion delay in their arcs, which
  the top's ideal clock does not offset before its tree.
* Tree: the builder balanced the top's flip-flops against the partitions'
  insertion delay. The top's own registers are clocked at about 810 ps, and
  the pin of ``u_decode_pack`` at 434 ps. After the tree's repair the worst
  setup slack was -848.1 ps and hold +9.6 ps, with 5,042 hold buffers.
* Global routing overflowed on the top layers, where the top's wires cross
  the partitions::

      M6   usage 11.17%   Total Overflow 17345
      M7   usage 16.30%   Total Overflow 70295

Neither the cause of the -848 ps paths nor the overflow was found in this
session. The top has not been routed, and it must be built again on the
partitions' final views.
