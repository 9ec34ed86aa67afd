.. ===========================================================================
.. svd_top_return_detour.rst : the top's setup miss and a repair trial
.. ===========================================================================

===================================================================
svd_top: the return and DMA nets that miss setup (top-20g, top-20w)
===================================================================

1 The worst path
================

top-20's sign-off misses setup at SS by 641.6 ps, from ``u_bank0``'s
return line to ``decode_pack``. One unbuffered top-level net takes most of
the cycle:

::

                    0.0937    0.0270    0.6829 ^ u_bank0/clk (gather_bank)
     1  131.8090    0.7654    0.5774    1.2603 ^ u_bank0/ret_data[66] (gather_bank)
                    2.8031    0.9390    2.1993 ^ u_decode_pack/ret_data[66] (decode_pack)
                                       -0.6416   slack (VIOLATED)

The 66 endpoints that miss in the flow's timing of top-20 (routed wires,
slow corner) were grouped by their largest single net delay. Most of them
are one such net.

===========================================  =========  ==================
Largest net on the path                      Endpoints  Net delay
===========================================  =========  ==================
``u_bank0`` returns and ``u_bank1``'s        5          610 to 939 ps
credit to ``decode_pack``
DMA beat to ``u_bank1``, ``u_bank2`` and     22         32 to 1,037 ps
``u_bank3``
``dma_tvalid`` into the DMA ingress logic    21         under 5 ps
scan inputs to the partitions                8          48 to 208 ps
others                                       10         under 7 ps
===========================================  =========  ==================

The paths from ``dma_tvalid`` miss on their logic within the port's input
budget (worst -369.8 ps at the enable of the beat clock gate), not on a
wire.

2 Cause
=======

The global route sends the net round ``decode_pack``. The pin of
``u_bank0`` is on its north edge at (78.2, 232.2) um and the pin of
``decode_pack`` on its west edge at (121.4, 121.0) um, 154 um apart. The
route guides of top-19's global route, which top-20 kept, run east along
the north strip to x = 275.9 um, down the east side channel to
y = 30.2 um, west along the south strip and up the west side channel to
the pin, about 665 um. ``ret_slot[5]`` takes the same way. The guides of
``ret_data[66]``::

    78.09 246.81 275.88 247.38 M4
    275.31 30.21 275.88 247.38 M3
    115.71 30.21 275.88 30.78 M4
    115.71 30.21 116.28 121.41 M3

The flow repairs setup only on placement's Steiner estimates, after
placement (``place_repair.tcl``) and after the tree (``cts_finish.tcl``),
and those draw this net straight down the west side channel.
No stage after it sees the detour: the top's global-route stage routes
without repair, and the eco stage swaps thresholds and repairs hold. The
table gives the same tree (top-19's) at its global route under both
estimates.

===========================  ==================  ==================
Figure                       Placement estimate  Global-route estimate
===========================  ==================  ==================
``ret_data[66]`` load        31.1 fF             122.9 fF
``ret_data[66]`` net delay   65.9 ps             885.3 ps
Setup at SS                  -401.7 ps (37)      -753.8 ps (299)
Hold at FF                   -170.2 ps (783)     -84.2 ps (415)
===========================  ==================  ==================

The west side channel is not full by the budget's count (specification,
section 8.4). At y = 150, 180 and 210 um, between x = 110 and 122 um, the
guides hold 334 to 339 boxes on M3, M5 and M7, against 541 tracks that the
budget gives the channel. Why the global router still chose the detour for
these nets was not found.

3 Trial: repair at the global route (top-20g)
=============================================

top-20g loaded top-20's global route (``5_1_grt.odb``) in a session of its
own, estimated parasitics from the route and ran the resizer on them, as
the stock global-route stage does. ``repair_design`` stopped after about
half of the nets, because one of the router's nets does not reach all its
pins::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_counters/long_count\[31\]$_SDFF_PN0_/QN' and net 'u_counters/_0161_'
    at grid (33345, 19095): found route to 3 pins, expected 4

``repair_timing -setup`` alone ran 620 passes and then stopped on the
congestion of its own incremental route (GRT-0232), having inserted 65
buffers and resized 255 cells::

       Iter   | Removed | Resized | Inserted | ... |    WNS   |   EnTNS    |  Viol  |  Worst
          0*  |       0 |       0 |        0 | ... | -753.764 |   -27707.7 |    299 | u_bank3/dma_data[199]
        620*  |      18 |     255 |       65 | ... | -657.759 |   -18625.8 |    299 | u_decode_pack/ret_data[66]

The DMA nets improved, but the worst path did not move from -657.8 ps.
The resizer judges its buffers on the net's Steiner tree, which is still
154 um long. Why it put no buffer on this net was not examined. After the
stage's own incremental route the figures were as follows.

===========================  ==============  ==============
Figure (global-route est.)   top-20          top-20g
===========================  ==============  ==============
Setup at SS                  -753.8 ps       -657.8 ps
Endpoints below 0 at SS      299             282
Setup TNS                    -27.7 ns        -18.6 ns
Hold at FF                   -84.2 ps        -84.2 ps
Instances at the route       25,983          26,031
===========================  ==============  ==============

The trial was not kept. Repair does not reach the cause, which is the
route of the return and DMA nets.

4 Trial: buffers on every long wire (top-20w)
=============================================

top-20w forced buffers on the same global route: ``repair_design
-max_wire_length 100`` on placement estimates (every net whose Steiner
tree is longer than 100 um is cut), then legalization and the router's
incremental route of the changed nets. It found 1,077 long wires and 219
slew misses and inserted 1,926 buffers. The cut nets of ``ret_data[66]``
now run down the west side channel (21.2 and 11.6 fF), and the path meets
setup with 203.4 ps to spare::

     6.7   37.9  495.8 1211.7 v u_bank0/ret_data[66] (gather_bank)
    21.2   30.5   39.2 1250.8 v wire9660/Y (BUFx12f_ASAP7_75t_R)
    11.6   22.0   73.3 1324.1 v wire9659/Y (BUFx12f_ASAP7_75t_R)
           32.2    8.2 1332.3 v u_decode_pack/ret_data[66] (decode_pack)

The incremental route sent some of the new pieces round as well. The
worst path is now the DMA row address to ``u_bank2``, where the piece from
``wire6041`` to ``wire8044`` carries 90.5 fF and takes 754.7 ps. The table
gives the run on 2 threads. A first run, of an earlier form of the script
without the reports ahead of the repair, on 4 threads, gave -492.5 ps of
setup but -132.0 ps of hold at SS and a clock arrival at ``u_bank0`` of
251 ps against 716 ps. The difference was not explained, so its figures
are not used. After the incremental route, 162 nets lacked part of their
route (``EST-0026``), so their estimated parasitics are incomplete.

===========================  ==============  ==============
Figure (global-route est.)   top-20          top-20w
===========================  ==============  ==============
Setup at SS                  -753.8 ps       -659.1 ps
Endpoints below 0 at SS      299             346
Setup TNS                    -27.7 ns        -28.4 ns
Hold at SS                   -24.8 ps        -40.4 ps
Hold at FF                   -84.2 ps        -132.5 ps
Endpoints below 0 at FF      415             408
===========================  ==============  ==============

The trial was not kept: the worst path moved, the total did not fall, and
hold got worse. Buffering fixed ``ret_data[66]``, but the incremental
route sent some of the new pieces round decode_pack in turn, so the miss
remains a routing problem of the side channels and strips. A global route that keeps these nets short, or
a floorplan whose return and DMA pins need no turn through the channel
mouths, was not tried in this round.
