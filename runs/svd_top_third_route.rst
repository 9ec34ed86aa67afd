.. ===========================================================================
.. svd_top_third_route.rst : the top's floorplan rebuilt round its buses
.. ===========================================================================

============================================================
svd_top: a floorplan built on the data flow (top-13, top-14)
============================================================

1 Cause
=======

top-12 failed setup by 1,182.6 ps and hold by 346.5 ps because its nets and
clock trunks crossed ``decode_pack`` west to east, where the partitions
leave no layer that runs that way. Placement and repair estimated those nets
as straight lines over ``decode_pack``, put their buffers in the side
channels, and the global route then detoured them round it. The rebuild
keeps every net of the top's own in a region whose tracks run its way, as
the routing budget of the specification (section 8.4) plans it.

2 First form: both banks of a side face one channel (top-13)
=============================================================

The upper banks were flipped north to south, so that the two banks of a
side faced one channel of 11.88 um, level with the return pins of
``decode_pack``. The DMA ingress and crossbar were held in the column above
``decode_pack`` and the view ingress and base tables in the south strip. The
plan was reviewed before the build, and its nine findings and their fixes
stand in the design review (section 3). Three of the fixes carried into the
build:

- 270 nets with loads in both the west and the east banks (the DMA beat,
  the batch-end marker, reset and the scan controls) get a buffer for each
  side, placed at the foot of that side's channel.
- The clock pin feeds four branches placed by hand (north strip with
  ``decode_pack``, south strip, west banks, east banks), each built by the
  tree builder on its own and balanced afterwards by delay buffers ahead of
  the early ones.
- The M7 reservation runs to the die edge (2,060 of 6,156 tracks).

The first start held the top's units in placement regions. The legalizer
then kept every other cell out of them, and 889 port and repair buffers
found no place (DPL-0036). Soft blockages over the channels and over the
north strip beside the column replaced the regions, and placement then
legalized every cell with repair buffers moved up to 110 um off
``decode_pack``. The split buffers were first kept from repair by
``dont_touch``, which stopped timing-driven placement (RSZ-3006), so they
are left free.

The tree builder found the four branches::

    cts_prepare: branch north with 115 sinks at (190.6, 241.7)
    cts_prepare: branch south with 871 sinks at (137.0, 18.3)
    cts_prepare: branch west with 2 sinks at (116.0, 226.1)
    cts_prepare: branch east with 2 sinks at (278.0, 226.1)
    cts_finish: branch lateness at slow (ps) south 808.8 north 849.2 west 790.0 east 782.8
    cts_finish: branch lateness at slow (ps) south 861.4 north 849.2 west 861.3 east 857.0
    cts_finish: 8 delay buffers ahead of the clock branches

The branches are balanced within 12 ps, but at about 850 ps. The builder
puts chains of up to 15 delay buffers (23 ps each) ahead of the base
tables' row clock gates, which it treats as macros beside the register
tree, and the other branches are brought up to that.

The global route after the tree did not converge. Its congestion reports
after 10 to 40 rounds gave 53,000 to 66,000 of overflow, and it was stopped
in its second 50 rounds. The picture gives the overflow of the report after
40 rounds, one dot a global-route cell.

.. image:: svd_top13_congestion.png

All of it lies at the mouths of the two channels and beside them: the
returns of both banks (278 signals a side), the requests (100) and the DMA
stubs met in one channel of 11.88 um, whose 583 planned tracks the global
router found much fewer of, once the partitions' edges and pins took their
share of its cells. The router then tried horizontal detours over the banks,
which have no horizontal layer. Nothing crossed ``decode_pack``.

3 Second form: the lower banks face the channel alone (top-14)
===============================================================

top-14 keeps top-13's fixes and returns to top-12's arrangement of the
banks: all four with their pins north, the upper banks facing the north
strip and the lower banks the 10.8 um channel under them, which then
carries one bank's traffic (190 signals, 36% of its tracks). The revised
plan was reviewed too, while its first placement ran, and that review found
that the split of the nets that reach both sides had not survived
placement: global placement removes every buffer before it starts
(``RSZ-0026 Removed 2014 buffers``). The split now runs after global
placement, and 50 nets (the others had been buffered by then) got their
west and east buffers::

    [INFO RSZ-0026] Removed 1474 buffers.
    [INFO FLW-0033] 50 nets reaching both sides split into west and east branches
    cts_prepare: branch north with 169 sinks at (188.8, 231.0)
    cts_prepare: branch south with 817 sinks at (132.4, 19.8)
    cts_prepare: branch west with 2 sinks at (116.0, 225.5)
    cts_prepare: branch east with 2 sinks at (278.0, 225.5)
    cts_finish: branch lateness at slow (ps) south 906.2 north 904.4 west 904.3 east 906.4
    cts_finish: 6 delay buffers ahead of the clock branches

The picture gives top-14's placement density. The top's logic fills the
column above ``decode_pack`` and the south strip, and the channels hold only
repair and split buffers.

.. image:: svd_top14_placed.png

The first global route ran its 50 rounds, dropped the tree's double spacing
from one clock net and started 50 rounds again (GRT-0273), as top-13 had.
It was stopped, and the route now takes the double spacing off all 336
clock nets first and runs 25 rounds. The floorplan check passes on the
placed layout (outline 1.50:1, five channels within 12 um, M7 obstructions
33.5%).

4 Results at the global route
=============================

The table compares the three floorplans at the global route after the tree.
The overflow of the final congestion report of the global router is
dominated on every floorplan by about 11,000 on M6 that no net's report
shows. The congestion report file lists the overflow that nets cause, and
its sum is the figure to compare.

==================================  ==============  ==============  ==============
Figure                              top-12          top-13          top-14
==================================  ==============  ==============  ==============
Rounds                              50              stopped in 2nd  25
Congestion report, cells            1,563           11,474 (40)     837
Congestion report, overflow         1,923           53,853 (40)     859
Final report, total overflow        14,745          not reached     13,840
Setup after the tree (estimate)     -215.0 ps       not kept        -479.9 ps
Hold after the tree (estimate)      +7.6 ps         not kept        -13.8 ps
Setup at the global route           -1,353.2 ps     not reached     -1,355.1 ps
Hold at the global route            not kept        not reached     -338.2 ps
==================================  ==============  ==============  ==============

The pictures give the overflow of top-12 and top-14, one dot a cell.

.. image:: svd_top12_congestion.png

.. image:: svd_top14_congestion.png

top-14 halves the overflow that nets cause and clears the spot at the
north-west corner of ``decode_pack`` where top-12's crossbar band met the
side channel. What is left lies at the column end of the west channel
between the banks and in M7 columns over ``u_bank0``, where the lower
bank's DMA beat comes down over the two groups of the bank's DMA pins
(design review, row 29). No overflow lies over ``decode_pack``.

Timing did not improve. The worst path after the tree runs from
``dma_tvalid`` to ``u_dma_ingress/beat_index[6]`` (-290 ps with the
placement estimate). Its input budget counts from the register nearest the
mean clock arrival, 826 ps after the clock pin, while the counter is
clocked 648 ps after it, so the path loses 178 ps of its 550 ps, and hold
repair strung 13 buffers on the input. The counter landed in the south
strip, on the south branch, far from the DMA pins, and no leaf near the
mean lay within the 20 um that port registers may move.

The tree is about 900 ps deep, and the partitions are not the reason. A
trial on top-14's placement (top-15) held the partitions' clock pins apart
during the tree, as the SRAMs' are, and hung them afterwards on branches of
their own. The two register branches alone then came out at 938 and
1,003 ps, and the balancing needed 58 delay buffers to lift the partitions
to them. Three things make the register trees deep:

- the south branch spans the whole strip (390 um), so its trunks carry
  repair buffers of 85 to 99 ps on long wires, and the clock pin's own net
  three more (160 ps);
- the tree builder balances the base tables' 128 row clock gates against
  the registers with chains of 11 to 17 delay buffers (21 to 23 ps each);
- some crossbar and DMA ingress registers landed in the south strip, away
  from the DMA pins and the lane pins of ``decode_pack``, so the south tree
  reaches them too.

A second trial on the same placement (top-16) built the tree with
``-delay_buffer_derate 0``, which is meant to stop the builder's delay
buffers between macro and register trees. The branch lateness came out the
same to 0.1 ps (906.2, 904.4, 904.3 and 906.4 ps), so the delay chains
come from another part of the builder.

The next steps are a tree of the south strip split at the view ingress, the
crossbar and DMA ingress held in the column above ``decode_pack`` by a
placement rule that the legalizer honours, and the row clock gates built
as one level, so that the tree needs no delay chains. top-15's scripts were
not kept.

5 Wire shapes in the reserved M7 tracks
=======================================

top-12's 32 shapes in the reserved M7 tracks are all M6-M7 vias of 14
nets on the first free track east of a reservation, for example::

    ret_data[81] via VIA67 x 124.917-124.971 y 215.605-215.659, reservation x 122.880-124.928
    net4812      via VIA67 x 364.533-364.587 y 191.925-191.979, reservation x 362.496-364.544

The reservation's east edge lies 16 nm from that track's centre, and the
via's 54 nm pad reaches 11 nm over it. Each obstruction now covers that
track too (``pdn_top.tcl``), so the router cannot use it, and the
obstructions hold 34.5% of the die width (floorplan check on the
floorplan of top-14's scripts). No routed layout has been built with it.

6 Not run
=========

Detailed routing was not started on top-14: its global route kept 859 of
overflow and -1,355.1 ps of setup, and the next changes belong in the tree
and in the placement of the DMA ingress (section 4).
The top's final layout therefore stays top-12 (scripts of 51f6832), and its
sign-off figures stand. IR drop, DRC and the M7 reservation on the new
floorplan were not measured.

The pictures were drawn by ``flow/scripts/congestion_map.py`` from the
congestion report files (top-13 after 40 rounds), with the partitions'
outlines.
