.. ===========================================================================
.. svd_top_layer_adjustments.rst : the top's global route without detours
.. ===========================================================================

=======================================================================
svd_top: layer adjustments of the global route and the detours (top-22)
=======================================================================

1 Cause
=======

The top's worst setup paths were single nets that the global route sent
round ``decode_pack`` (runs/svd_top_return_detour.rst). The route guides of
top-19's global route (the tree and route of top-20r) were measured across
cut lines, counting the tracks of each layer free of straps, obstructions
and partitions against the guides that cross the line. At the head of the
west side channel (x = 110.6 to 121.4 um, y = 225 to 228 um), where the
returns of ``u_bank0`` enter it from the north strip:

=======  ===========  ===========================  ====================
Layer    Free tracks  Tracks left by the router's  Nets with a guide
                      adjustment (0.15)            across y = 227 um
=======  ===========  ===========================  ====================
M3       298          253                          about 140
M5       208          177                          about 70
M7       81           69                           about 25
=======  ===========  ===========================  ====================

The nets across that line are 112 of ``u_bank0``'s 128 return data nets,
about 50 DMA beat nets to ``u_bank1``, and the crossbar's own nets. The
channel is not full by this count, yet the return nets that the router did
not put there (``ret_data[8]``, ``[49]``, ``[66]``, ``ret_slot[5]``) each
took 530 to 553 um of guide beyond their pins' box, and 17 DMA beat nets to
the lower banks 560 to 765 um. Over the whole top, 77 nets took more than
200 um beyond their pins' box (script of section 7).

Each trial below loaded top-19's tree (``4_cts.odb``, or top-21b's, see
runs/svd_top_ingress_tree.rst), changed one setting, ran the committed
CUGR global route (``-use_cugr``, 25 rounds, 4 threads) and was judged on
the route's parasitics at SS (setup) and FF (hold), as in
runs/svd_top_ingress_tree.rst. The global router's region adjustments
(``set_global_routing_region_adjustment``, 0 on M3, M5 and M7 in both side
channels) gave exactly the figures of the committed route, so CUGR does
not read them. The layer adjustments changed the result:

=========  ===========================  ==============  =============  ==========  =========  ========  ============  ==============  ===========
Run        Tree and change              Adjustments     CUGR overflow  Wire        Setup WNS  TNS       Setup misses  Hold WNS at FF  Hold misses
=========  ===========================  ==============  =============  ==========  =========  ========  ============  ==============  ===========
top-22-w0  top-19's (top-21)            committed       4,628          508,901 um  -755.5 ps  -27.7 ns  299           -84.2 ps        415
top-22-w1  top-19's                     channels 0      4,628          508,901 um  -755.5 ps  -27.7 ns  299           -84.2 ps        415
top-22-w2  top-19's                     none            5,317          488,540 um  -607.9 ps  -15.7 ns  244           -40.1 ps        216
top-22-w4  top-19's                     M2 only         2,781          491,145 um  -650.1 ps  -15.6 ns  269           -40.1 ps        217
top-22-w5  top-19's                     M2, 0.05 above  3,381          497,581 um  -576.9 ps  -20.6 ns  366           -66.5 ps        371
top-22-w6  top-21b's                    M2 only         2,602          490,432 um  -623.2 ps  -11.3 ns  281           -16.1 ps        4
top-22-w7  top-21b's, critical nets 5%  M2 only         3,058          491,613 um  -589.8 ps  -13.1 ns  133           -26.6 ps        5
=========  ===========================  ==============  =============  ==========  =========  ========  ============  ==============  ===========

"Committed" is 0.30 on M2 and 0.15 on M3 to M7 (``flow/scripts/fastroute.tcl``);
"M2 only" keeps 0.30 on M2 and sets 0 above it. CUGR's overflow is its own
count against the capacity that the adjustments leave, so the runs with less
capacity are not directly comparable by it. A further trial (top-22-w3) that, after
the committed route, marked the 259 nets with more than 100 um beyond
their pins' box for the router's incremental mode gave exactly the
committed figures.

With M2's share alone, the router keeps ``ret_data[66]`` in the side
channel (32.6 fF and 65.8 ps of wire, against 122.9 fF and 885.3 ps), the
nets with more than 200 um of detour fall from 77 to 43, and CUGR's own
overflow falls although the capacity that it counts against grows. The worst
paths left in top-22-w4 are three DMA beat nets to ``u_bank1`` (-525 to -650 ps)
and the DMA ingress's control registers behind ``dma_tvalid`` (-334 to
-371 ps, the port's input budget and its logic, runs/svd_top_return_detour.rst,
section 1). On top-21b's tree (top-22-w6), which gives the DMA and view port
registers local clock roots, hold at FF is almost clear (4 endpoints
against 415) and the 132 ps of setup that top-21b had lost on the committed
adjustments is recovered: 167 of the 281 setup misses are DMA port
registers within 12.3 ps, and the worst is again a single return net
(``ret_data[5]``, -623.2 ps). Critical-net ordering (top-22-w7) helped the worst
path by 33 ps and cost 1.8 ns of TNS, so it was not taken.

2 The change (top-22)
=====================

top-22 is the committed floorplan and placement (top-19's) with two
changes, rebuilt from the tree by ``make final-svd_top``:

- ``flow/scripts/cts_prepare.tcl`` places a local clock root among each
  stream's port registers (top-21b, runs/svd_top_ingress_tree.rst).
- ``flow/route_svd_top.mk`` gives the top's global route the layer
  adjustments "M2 only" (``GRT_LAYER_ADJUSTMENTS_svd_top``, applied by
  ``flow/scripts/grt_congested.tcl``).

The tree and the global route gave top-22-w6's figures exactly. Detailed
routing took five rounds on 8 threads: 8,553, 995, 448, 10 and 5 markers
(top-19: 7,180, 763, 332, 6 and 4).

3 Sign-off of top-22, and the detours left
==========================================

top-22's eco stage (threshold swaps, then the hold repair on the routed
wires) left 3 routing markers, and its sign-off (every check but ``lvs``,
7 cores) read as follows against top-20r, the final layout before it.

============================  ======================  ======================
Figure                        top-20r                 top-22
============================  ======================  ======================
Setup at SS                   -641.6 ps (71)          -789.7 ps (38, -7.4 ns)
Hold at FF                    -53.2 ps (179)          -34.4 ps (117)
Hold at TT                    -29.9 ps (23)           -15.0 ps (2)
Port skew at SS               111.5 ps                88.5 ps (17 over)
Clock slew at TT              103.7 ps (2 pins)       119.8 ps (6 pins)
Slew at SS, pins over         239                     248
Capacitance at SS, pins over  18                      8
Routing markers               0                       3 (M6 shorts)
DRC markers                   953                     953
IR drop                       1.972%                  1.972%
============================  ======================  ======================

The worst setup path is again a single detoured net, ``ret_data[5]`` from
``u_bank0``: the M2-only route kept 64 nets of two to four pins more than
150 um longer than their pins' box (46 nets of the top over 200 um), among them
``ret_data[5]`` and ``ret_data[48]`` (691 and 685 um of guides over boxes of
164 and 159 um) and DMA beat nets to ``u_bank1``. The worst clock slew is
now at the DMA band's own tree (``u_dma_ingress/bank_row[7]``).

The eco stage therefore buffers those nets first (``ECO_DETOUR_UM`` in
``flow/eco_repair.mk``, ``flow/scripts/eco_repair.tcl``): each gets a
``BUFx12f`` ahead of its farthest load, in the side channel nearer to its
pins and half way between them in height, and the router's incremental
mode routes both pieces again before the detailed router. A trial of the
step on top-22's routed database took the guides of the 64 nets from
28,068 um to 20,801 um, for pin boxes of 16,906 um, with 11 of the 128
pieces still more than 100 um over their box. In the stage (top-22d) the
flow's own timing after the repair read:

============================  ======================  ======================
Flow's timing after the eco   top-22                  top-22d
============================  ======================  ======================
Setup at SS                   -789.7 ps (40)          -333.4 ps (49)
Hold at SS                    +10.6 ps                +12.4 ps
Setup at FF                   -419.6 ps (16)          -80.7 ps (11)
Hold at FF                    -35.9 ps (151)          -27.2 ps (13)
Routing markers               3                       3
============================  ======================  ======================

The 3 markers of top-22d are M6 shorts where new wires meet the pin edges
of ``decode_pack`` (x = 121.3 to 121.5 um) and ``u_bank0`` (x = 110.5 um); they stayed
through the last two of the stage's seven rounds. They are not the
detour buffers' own nets: top-22's stage, without the buffers, left three
shorts of the same two nets at the same two edges (``net5125`` and
``net5163``, with a return net beside the first). A trial that took the wires of the nets named in the
markers out again and routed them from their guides
(``runs/trials/top22e_clean_rounds.patch``, top-22e) reproduced top-22d's
rounds exactly up to its 3 markers, and its first clean-up route then left
6; it was stopped in its second, and it is not part of the flow.
top-22d is the final layout of revision A (section 6).

4 The DMA ingress control paths
===============================

After the detours, the paths from ``dma_tvalid`` into the DMA ingress's
control are the next group (top-22-w6: -332.9 ps at the enable of the beat clock
gate, -249 to -301 ps at ``beat_index``). Both come from where the placer
put that logic. The port is on the north edge at (194.6, 263.4) um, but the
beat clock gate, ``in_batch`` and the ``dma_tready`` register stand on the
south edge (x = 138 to 157 um, y = 2 um), and ``beat_index[2]`` to
``[10]`` and ``bank_valid`` in the channel between ``u_bank0`` and
``u_bank1`` (x = 10 to 47 um, y = 127 to 136 um), next to the lower west
bank's DMA row pins. In top-22-w6 the path to ``beat_index[5]`` spends 621 ps
after the port's 550 ps of input delay, about 410 ps of it in buffers and
wires between the three places and 198 ps in its five logic gates.

The clock gate's own check cannot be met from the south edge either: the
gate stands at the root of its 265 registers' tree, so its clock arrives
at 481.5 ps at SS against 940.9 ps at the port budgets' reference
register, and the 550 ps of input delay counted from that reference
leave it -75 ps before any logic::

                      940.9  940.9   clock network delay (propagated)
                      550.0 1490.9 v input external delay
                            1748.9   data arrival time
                      481.5 1481.5   clock network delay (propagated)
                      -30.0 1451.5   clock uncertainty
                      -35.4 1416.1   library setup time
                            -332.9   slack (VIOLATED)

A gate placed in the DMA band, where top-21b's local root stands, would
sit below most of that tree. Keeping the DMA ingress's logic next to its
ports (a placement region over ``decode_pack``'s column, north of it) is
the trial of section 5.

5 Trial: the DMA ingress in a placement region (top-23)
=======================================================

top-23 started from top-22's scripts and the committed floorplan, and
before global placement put the 634 instances of ``u_dma_ingress`` in a
group with a region over ``decode_pack``'s column from its north edge to
the core's (x = 121.4 to 272.6 um, y = 220.1 to 262.4 um, 6,405 um²). A
region without a group is ignored by the placer (the first start placed
every cell as before). With the group the placer read the region, but its
timing-driven repair stopped during the placement::

    [CRITICAL RSZ-2008] buffering pin input297/Y: wire step options empty

A second start with the placer's timing-driven mode off (top-23b, only to
see the region's effect) diverged instead::

    [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

so neither trial was judged, and the region is not part of the flow.

6 Final layout (top-22d)
========================

top-22d is revision A's final layout of the top, built by the committed
scripts of b9fe200 (the eco stage gave top-22d's results again, round for
round, in the first part of top-22e). Its sign-off ran every check but
``lvs`` on 7 cores in 33.5 minutes.

============================  ======================  ======================
Figure                        top-20r                 top-22d
============================  ======================  ======================
Setup at SS                   -641.6 ps (71)          -330.1 ps (46, -6.6 ns)
Setup at TT                   -415.1 ps               -166.4 ps (16)
Hold at FF                    -53.2 ps (179)          -26.2 ps (7)
Hold at TT                    -29.9 ps (23)           -6.3 ps (2)
Hold at SS                    met                     met (+12.4 ps)
Port skew at SS               111.5 ps                88.1 ps (17 over)
Clock slew at TT              103.7 ps (2 pins)       123.6 ps (6 pins)
Slew at SS, pins over         239                     204
Capacitance at SS, pins over  18                      0
Routing markers               0                       3 (M6 shorts)
DRC markers                   953                     1,194
IR drop (VSS, VDD)            1.972%, 1.820%          1.972%, 1.820%
Top's own placed cells        21,071                  20,893
SLVT share (own check)        2.7%                    2.1%
============================  ======================  ======================

Structure, crossings, equivalence, gate-level simulation, port buffers,
IR drop and the bench pass, the scan shift simulation passes through all
15 chains, the floorplan check passes on the routed layout, and no wire
lies in the reserved M7 tracks (65 reservations, the abstract's check).
The flat-timing check on top-22d, gb-27 and dp-7 reads func setup -400.3 ps
at SS (``u_dma_ingress/bank_row[3]`` to ``u_bank2``'s DMA row register;
top-20r: -1,543.4 ps), hold -62.9 ps at SS and -74.0 ps at FF, and shift hold
-72.0 and -77.1 ps, with every loaded driver extracted.

7 Scripts
=========

The cut-line and detour counts came from two scratch scripts that are not
part of the flow; they read the route guides of a ``5_1_grt.odb``. The
trials ran the committed stage's steps in a scratch session (load the tree,
drop the clock nets' double spacing, pin access, the global route with the
committed arguments, parasitics from the route).
