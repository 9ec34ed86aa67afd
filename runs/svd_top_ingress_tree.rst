.. ===========================================================================
.. svd_top_ingress_tree.rst : clock of the top's stream port registers
.. ===========================================================================

=================================================================
svd_top: clock trees for the DMA and view port registers (top-21)
=================================================================

1 Starting point
================

top-20 misses hold at FF at 179 endpoints, nearly all port registers of
the DMA and view ingress, and port skew at SS by 111.5 ps at the same
registers (runs/svd_top_hold_repair.rst, section 4). The trials below
rebuilt the top from its placed database (top-19's) through the tree and
the CUGR global route in scratch copies of the scripts, on 3 threads, and
were judged on the global route's parasitics. None reached detailed
routing, and none is committed. top-21 is the committed scripts rebuilt
the same way, and it gave top-19's global-route figures exactly (setup
-753.8 ps at SS, hold -84.2 ps at FF).

2 Cause
=======

The registers are not offset as a block; each band is spread within
itself. The 256 ``bank_data`` registers arrive from -110.9 to +22.5 ps
against the port budgets' reference register at SS and from -60.2 to
+52.7 ps at FF. The beat clock gate (``u_dma_ingress/u_beat_gate``) stands
at the south edge at (153.5, 2.3) um, next to its enable logic, and 256 of
its 265 registers stand in the DMA band along the north edge at
y = 234 um, 232 um further north (281 um from the band's centre). The tree builder spans one H-tree over all
265 sinks (average sink wire 427.8 um), so the band's leaves hang from
long wires of unequal length, which wire buffers then split. A wire
buffer's delay hardly changes with the corner (``wire6251``: 74.6 ps at
FF, 79.0 ps at SS), while the reference register's clock runs through the
builder's own chain of 13 balancing buffers (``delaybuf_51_clk`` to
``delaybuf_63_clk``, 12.8 ps each at FF and 23.8 ps at SS)::

     reference, FF:  16.4  554.4 ^ u_base_table0/g_row[21].u_row_gate/u_icg/GCLK
     DMA, FF:        29.0  436.2 ^ u_dma_ingress/u_beat_gate/u_icg/GCLK
                     70.4  506.6 ^ clkbuf_0_u_dma_ingress/beat_clk/Y
                     35.5  592.6 ^ wire6252/Y (BUFx12f_ASAP7_75t_SL)
                     74.6  667.3 ^ wire6251/Y (BUFx16f_ASAP7_75t_SL)
                     46.5  713.8 ^ clkbuf_leaf_22_u_dma_ingress/beat_clk/Y

The view band (``u_view_ingress/beat_data``) is ungated, in the south
register tree, whose H-tree climbs the west side channel to y = 192 um
and comes back down, and it spreads from -51.3 to +32.0 ps at SS.

3 Trials
========

The main trial (top-21b) places one buffer among each stream's port
registers before the tree is built, at the mean of their clock pins, so
that each band becomes a single sink of the builder with a compact tree of
its own. The log names both::

    cts_prepare: clock_local_1 roots 256 view_tdata registers on clk at (139.8, 6.6)
    cts_prepare: clock_local_2 roots 256 dma_tdata registers on u_dma_ingress/beat_clk at (202.7, 234.4)

The table gives each trial against top-21, in picoseconds, the arrivals
from the reference register chosen on each build. Port skew is the
farthest port register from the mean arrival. The trials' own judging
script counts the endpoints below 0 differently from that of
runs/svd_top_return_detour.rst, which gives 299 and 415 for top-21's
route.

==========================  ================  ================  ================  ================
Figure                      top-21            top-21a, DMA      top-21b, DMA and  top-21c, top-21b
                            (committed)       root only         view roots        and a branch
                                                                                  trim
==========================  ================  ================  ================  ================
``bank_data`` at SS         -110.9 to +22.5   -3.7 to +11.0     -14.3 to +0.9     -27.6 to -13.8
``bank_data`` at FF         -60.2 to +52.7    +19.6 to +29.9    +12.5 to +23.0    +1.8 to +11.2
``beat_data`` at SS         -51.3 to +32.0    -57.7 to +26.1    -21.0 to -10.2    -35.0 to -24.3
``beat_data`` at FF         -30.0 to +43.9    -35.0 to +39.0    -11.3 to -2.5     -22.8 to -14.1
Port skew at SS             135.8             139.2             75.5              98.5
Setup at SS                 -753.8            -746.0            -886.2            -826.3
Endpoints below 0 at SS     288               304               197               394
Hold at FF                  -84.2             -78.7             -18.4             -16.2
Endpoints below 0 at FF     473               536               5                 73
Hold at SS                  -32.2             -63.1             +8.6              +26.4
==========================  ================  ================  ================  ================

top-21b almost clears hold at the global route (5 endpoints at FF against
473) and cuts the port skew by 44%, but its worst setup path at SS is 132 ps
worse, from the DMA band into ``u_bank1``'s ``dma_data`` pins, and the
port registers of the plain register trees (base tables, counters,
``u_reg_block``, the view ingress's other registers) move from at most
50 ps off the reference to 50 to 77 ps, because the whole tree's latency
drops by about 110 ps. The setup loss was not analysed. A likely reading
is that the band has lost its early leaves, which had given the detoured
DMA nets (runs/svd_top_return_detour.rst) part of their time.

Other forms did not help. Moving the beat clock gate to the middle of its
registers left the band 129 ps wide and made the gate's enable path miss
setup by 787 ps. A buffer distance of 60 um for the top alone left the
band from -120 to +58 ps at SS. Four repeaters on the trunk from the gate
to the band overcorrected it to -40 to -54 ps. top-21c added to top-21b
a delay ahead of each branch's plain register tree, counted from both
corners, which brought the other port registers within 13.3 ps but moved
the view band and the DMA ingress's control registers (up to 98.8 ps) and
left 73 hold misses at FF.

4 Not done
==========

No trial was routed in detail, repaired for hold on its routed wires or
signed off, so none of these figures is a sign-off figure. top-21b is the
candidate for the next rebuild of the top once its setup loss is
understood. Its change is about 60 lines in ``cts_prepare.tcl``, limited to
the top.

top-21b's setup loss came from the DMA beat nets that the global route sent
round ``decode_pack``. With the global route's layer adjustments changed,
the same tree lost nothing against the committed one (top-22-w6,
runs/svd_top_layer_adjustments.rst), and its change is now part of the
flow (top-22).
