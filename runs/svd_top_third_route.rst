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

6 The committed scripts rebuilt, and where the setup goes (top-17, top-18)
==========================================================================

top-14's databases were not kept, so its paths could not be read. top-17a
built the committed scripts of bd80d01 again from synthesis, on the
partitions' final views (gb-27, dp-7), on 8 threads: 7 minutes to the
tree and 13 minutes for the global route's 25 rounds. Its placement gave -233.0 ps with
ideal clocks. Its global route gave 14,905 in the final table (11,804 of it
on M6), 1,245 of overflow in the report file, -1,402.4 ps of setup,
-312.3 ps of hold at FF and -60.4 ns of TNS, against top-14's 13,840, 859
and -1,355.1 ps. A second build (top-17a again) gave the same placement
databases and the same figures after 25 rounds; the tree stage's
databases differed in their hashes, so the tree stage does not repeat
byte for byte at 8 threads.

6.1 The DMA beat's clock gate
-----------------------------

After the tree (read from ``4_cts.odb`` with placement parasitics) the
worst path runs from ``dma_tvalid`` to the enable of the DMA beat's clock
gate, -401.7 ps, and the worst hold path from ``dma_tdata[207]`` to
``bank_data[207]``, -170.2 ps at FF. Both come from one placement:

- the gate ``u_dma_ingress/u_beat_gate/u_icg`` stood at (152.6, 2.2) um in
  the south strip, while 256 of its 266 registers (the DMA beat,
  ``bank_data``) stand in the north strip, 230 um away; the tree behind
  it took 403 ps at FF from the gate to ``bank_data[207]``;
- after the tree, 151 of the DMA ingress's 666 cells, among them its beat
  count, batch state and the bank row and half registers, stood in the
  south strip (74), where the half control is, and in the west channel
  (77), next to the lower bank's pins, while its inputs come from the
  north edge.

top-17b put every cell of ``u_dma_ingress`` that global placement left
outside the column above ``decode_pack`` back at the nearest point inside
it (``runs/trials/top17b_unit_home.patch``; 171 of 642 cells moved). After
the tree the flow's own report then read -177.1 ps and +9.8 ps (top-17a:
-393.1 and -23.1), with 4 delay buffers ahead of the branches (11). The
tree stayed about as deep (branches 817 to 827 ps late at SS): the tree
builder's own chains of delay buffers (13 at the root of top-17a's south
branch, about 306 ps at SS) remained in top-17b on the path to the base
tables' row gates (8 at the root and 6 on the south branch), so they do
not come from the beat gate alone.

6.2 Global route
----------------

At the global route the worst paths are no longer those of the placement
but single nets that the rounds of rip-up and reroute sent round the die.
In top-17a:

- ``dma_tlast`` to ``beat_index[2]``, -1,402.4 ps: one stage of 1,233 ps
  ends at the buffer ``wire6078`` in the west channel, which takes a
  103 fF net from the north strip, and ``wire6078`` then drives the net to
  the south strip;
- ``bank_credit[1]``, from ``u_bank1`` at (80.8, 126.3) um to
  ``decode_pack`` at (216.4, 220.0) um, runs west to the die edge, along
  the south edge and up the east channel, about 700 um: 599 ps of wire
  behind a 592 ps output arc into 127 fF, -379.5 ps;
- ``bank_row[1]`` to ``u_bank3``, -596.1 ps, through 500 ps and 343 ps of
  wire.

top-17b's worst path is of the same kind (the ``dma_tready`` register to
its port, 1,406 ps in one stage), as is its hold miss (the branch
clock to ``u_bank2/clk`` with 295 ps of wire and 888 ps of slew).
top-17c turned the lower banks so that their pins face the south strip
(``runs/trials/top17c_banks_south.patch``, on top of top-17b), which
took the DMA beat and the requests down the whole side channel. The table
gives the three after 25 rounds.

==================================  ==============  ==============  ==============
Figure                              top-17a         top-17b         top-17c
==================================  ==============  ==============  ==============
Change                              committed       DMA ingress     and lower banks
                                    scripts         held north      facing south
Wirelength                          526,156 um      539,688 um      638,698 um
Final table, total overflow         14,905          14,291          15,540
Report file, overflow               1,245           2,225           3,719
Setup at SS                         -1,402.4 ps     -1,999.0 ps     -786.1 ps
Hold at FF                          -312.3 ps       -239.7 ps       -266.8 ps
Setup TNS                           -60.4 ns        -29.3 ns        -21.4 ns
==================================  ==============  ==============  ==============

To tell the placement from the route, the global route ran again on the
same trees with fewer rounds (``runs/trials/grt_rounds.tcl``):

==============  ======  ===========  ============  ===========  ==========  ==========
Tree            Rounds  Wirelength   Final table   Setup        Hold        Setup TNS
==============  ======  ===========  ============  ===========  ==========  ==========
top-17a         0       443,514 um   139,675       -435.8 ps    -33.0 ps    -11.3 ns
top-17a         25      526,156 um   14,905        -1,402.4 ps  -312.3 ps   -60.4 ns
top-17c         0       533,309 um   214,111       -289.8 ps    -22.6 ps    -3.8 ns
top-17c         5       580,819 um   68,568        -284.3 ps    -44.6 ps    -4.1 ns
top-17c         25      638,698 um   15,540        -786.1 ps    -266.8 ps   -21.4 ns
==============  ======  ===========  ============  ===========  ==========  ==========

So the rounds add about 970 ps of setup to the same tree, through the
detours that they make: on its straight first route, which is not
routable (139,675 in the final table), the committed floorplan reads
-435.8 ps, and the tree had already taken it from -233.0 ps at placement
to about -400 ps. The first route's report
file shows where the demand exceeds the tracks: of its 63,118 overflow,
53,613 lie over the banks (29,774 north-south, 23,839 east-west), 7,393
east-west across ``decode_pack`` level with the channels between the
banks, and 1,720 in the side channels. The picture gives that first route
of top-17a, then its route after 25 rounds.

.. image:: svd_top17a_demand.png

.. image:: svd_top17a_congestion.png

The north-south overflow stands in two columns over each upper bank: the
two groups of the banks' DMA pins (section 8.4 of the specification puts
the beat at 90% to 127% of the free M7 tracks over them), through which the
straight route takes the lower banks' beat over the upper bank. After 25
rounds 995 of the 1,245 left in the report still lie over the banks (948
of them north-south), and 165 in the west channel, at the mouth of the
channel between the banks.
A count of the global-route guides across each channel
(``runs/trials/channel_cut.tcl``) gives 426 nets across the west channel at
y = 180 um (M3 211, M5 162, M7 53 guides) and 398 across the channel
between the west banks (M2 175, M4 123, M6 143), against the 541 and 530
tracks of the budget: the channels themselves are not full once the
rounds have moved nets out of them.

6.3 The DMA pins spread (top-18)
--------------------------------

top-18 judged the remedy that section 8.4 of the specification names:
the bank's 266 DMA pins spread evenly over the DMA band of its north edge
(38.3 to 107.5 um, about 0.26 um apart, in their order), in a copy of
gb-27's abstract written by ``runs/trials/spread_dma_pins.py``, with the
committed top scripts. The bank itself and its timing views were not
rebuilt, so the trial judges the top's routing only.

==================================  ==============  ==============
Figure                              top-17a         top-18
==================================  ==============  ==============
First route: report overflow        63,118          49,375
First route: over the banks         53,613          41,194
First route: setup, TNS             -435.8, -11.3   -313.1 ps,
                                    ns              -5.8 ns
25 rounds: final table              14,905          14,214
25 rounds: report overflow          1,245           1,254
25 rounds: over the banks           995             1,014
25 rounds: setup at SS              -1,402.4 ps     -1,106.5 ps
25 rounds: hold at FF               -312.3 ps       -262.3 ps
25 rounds: setup TNS                -60.4 ns        -40.3 ns
==================================  ==============  ==============

Spreading the pins spreads the demand over the whole band, but over the
upper banks it still exceeds what the router finds there after 25 rounds,
and setup after the rounds improves by a fifth but stays far from the
first route's. The worst endpoint after the rounds is again a register of
the DMA ingress (``dma_tready``, -1,106.5 ps).

.. image:: svd_top18_demand.png

7 The global router's options (top-17d)
=======================================

Since the rounds' detours set the top's timing, the global router's own
options were tried on top-17a's tree, 25 rounds each
(``runs/trials/grt_rounds.tcl`` with ``GRT_EXTRA``).

===================================  ===========  ============  ===========  ==========  ==========
Option                               Wirelength   Final table   Setup        Hold        Setup TNS
===================================  ===========  ============  ===========  ==========  ==========
none (top-17a)                       526,156 um   14,905        -1,402.4 ps  -312.3 ps   -60.4 ns
``-critical_nets_percentage 10``     526,156 um   14,905        -1,402.4 ps  -312.3 ps   -60.4 ns
``-resistance_aware``                526,261 um   19,146        -659.6 ps    -204.9 ps   -22.1 ns
``-use_cugr``                        508,901 um   see below     -755.5 ps    -84.2 ps    -27.7 ns
===================================  ===========  ============  ===========  ==========  ==========

``-critical_nets_percentage 10`` changed nothing: the route and its
figures equal top-17a's to the last digit. ``-resistance_aware`` halves
the setup miss and adds 28% to the overflow. The other engine,
``-use_cugr``, routes in 9 s instead of 13 min 28 s, with 3% less wire and
a quarter of the hold miss. It does not write the congestion report file
or the final table; its own count is 4,628 of wire overflow on 2,498 nets.

The detailed route showed what the two global routes are worth. top-17d
is top-17a's tree, globally routed with ``-use_cugr`` (25 rounds asked,
``flow/route_svd_top.mk``) and then routed in detail in the committed five
rounds on 8 threads, in 26 min 3 s by the router's own count (peak
17.5 GB):

::

    [INFO DRT-0199]   Number of violations = 7068.
    [INFO DRT-0199]   Number of violations = 745.
    [INFO DRT-0199]   Number of violations = 318.
    [INFO DRT-0199]   Number of violations = 6.
    [INFO DRT-0199]   Number of violations = 4.

top-12's two rounds on a FastRoute global route had left 3,336 markers.
After extraction the flow's own timing read -696.9 ps of setup and
-59.5 ps of hold, and the threshold swaps (335 cells, 22 undone for
hold) took setup to -618.9 ps. FastRoute's route of the same tree has not
been routed in detail, so the comparison of the two engines rests on the
global-route table above and on top-12.

top-17d's netlist named four clock-branch buffers and eleven delay
buffers of ``cts_prepare.tcl`` and ``cts_finish.tcl`` with the names of
their own output nets. Verilog does not allow that, so the scan shift
simulation refused the netlist (``'clock_branch_east' has already been
declared in this scope``), and the extracted SPEF's nodes of those nets
were read as the buffers' pins (STA-1652), which left them without
parasitics: the flat-timing check found 12 partially unannotated drivers,
and the sign-off's parasitics check failed. The nets are now named
``clock_branch_BRANCH_net`` and ``clock_delay_net_N``. top-19 is the same
build from the tree on, with that fix.

top-19 rebuilt the top from the tree on with that fix (scripts of
994a36b, 8 threads). Its detailed route took 29 min 9 s by the router's
own count (7,180, 763, 332,
6 and 4 violations after the five rounds), the threshold swaps changed 382
cells (23 undone for hold), and it is the top's final layout now. The
table gives its sign-off run (every check but ``lvs``, on 14 cores, 30
minutes) against top-12's.

================================  ====================  ====================
Figure                            top-12                top-19
================================  ====================  ====================
Routing markers, shorts           2,946, 366            4, 2
DRC markers                       1,903 in 18 rules     1,141 in 12 rules
IR drop                           2.107% (VDD)          1.972% (VSS), 1.820%
                                                        (VDD)
Setup at SS                       -1,182.6 ps           -638.4 ps (59
                                                        endpoints)
Hold at FF                        -285.3 ps             -53.9 ps (326)
Hold at SS                        -346.5 ps             -29.5 ps (1)
Output hold at FF                 met                   -27.5 ps (65)
Port skew at SS                   105.2 ps              111.0 ps
Clock slew at TT                  62.9 ps (1 pin)       99.7 ps (3 pins)
Slew at SS, pins over             468                   241
Capacitance at SS, pins over      29                    19
Wirelength                        502,308 um            464,669 um
================================  ====================  ====================

The drop is within the 2% limit on both rails. The recorded run still
reports the ir check as failed, only because the pending row that top-12's
drop needed was still listed, and that row is now removed. Structure,
crossings, equivalence (6/6), parasitics, gate-level
simulation (22/22), power, macros (11/11), port buffers, bench (15/15),
coverage and mutants pass. The worst setup path at SS runs from
``u_bank0``'s return line to ``decode_pack`` (``ret_data[66]``), then the
DMA beat to ``u_bank1``; of the 326 hold misses at FF, 176 start at
``dma_tdata`` and 56 at ``view_tdata``, the rest are register to register
(view ingress, crossbar, ``decode_pack``'s lane outputs), and no stage
repairs hold after routing; the two shorts lie on M6 at
``decode_pack``'s west edge; and most DRC markers stand at the pin edges of
the east banks (``u_bank2`` near (365-373, 224-230) um, ``u_bank3`` near
(320-325, 118-121) um). The output-hold miss from ``decode_pack``'s offset
outputs to the top's ports is new and not yet analysed. The own checks on
top-19: the scan shift simulation passes through all 15 chains; the
floorplan check on the routed layout passes, with no signal shape in the
reserved M7 tracks (top-12 had 32) and the obstructions at 34.5%; SLVT is
2.8% of the top's cells and 6.7% of the block's; flat timing fails, at
-1,538.1 ps of setup (``u_bank0``'s return line into ``decode_pack``, which
the views time at -638.4 ps) and -169.5 ps of hold at SS, with every loaded
driver extracted.


8 Not run
=========

Revision B of the top (top-12-revb3) was made on top-12 and has not been
rebuilt on top-19; the hand-off views of revision A have been
(runs/handoff_views.rst). FastRoute's global route of top-17a's tree was not routed in
detail, so the engines are compared at the global route and against
top-12. LVS was not run on top-19 (section 4 of
runs/svd_top_second_route.rst).

The pictures were drawn by ``flow/scripts/congestion_map.py`` from the
congestion report files (top-13 after 40 rounds), with the partitions'
outlines.
