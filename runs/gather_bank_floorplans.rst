.. ===========================================================================
.. gather_bank_floorplans.rst : bank floorplan trials after gb-9
.. ===========================================================================

========================================================
gather_bank: floorplan and hold-buffer trials (gb-10 on)
========================================================

1 Starting point
================

After its clock tree the bank's spine overflowed global routing by 8,118 to
10,331 and the router did not converge (gb-8, gb-9). The bank was rebuilt on
a new machine from commit f76e05e (gb-10) and gave the same figures as gb-8
after its tree: 1,199 hold buffers, setup -30.1 ps and hold +6.1 ps. Its
global route after the tree was stopped after 40 minutes in the router's
third round of rip-up, so it does not converge either.

Each trial below changed one thing in a scratch copy of the repository,
built the bank to placement and, where stated, through its tree. Global
routing was judged with the project's layer adjustments and 30 rip-up
rounds. None of the trial scripts has landed. The bank still builds with
the floorplan of gb-8.

2 Floorplans
============

The table gives each trial floorplan with its worst setup slack after
placement and its global-routing overflow after placement. All were sized
at the 52% utilization target unless the table says otherwise.

======  ==========================================  ==============  ==========  ==========  ============
Run     Floorplan                                   Core (um)       WNS placed  Overflow    M3 / M5 use
======  ==========================================  ==============  ==========  ==========  ============
gb-10   two macro columns, 20 um spine (as gb-8)    57.7 x 172.8    -76.0 ps    383         79% / 62%
gb-11   columns split by a 31 um logic band at      49.5 x 201.4    -10.4 ps    2,909       75% / 51%
        mid-height, 16 um spine
gb-12   four macros in a row along the south edge,  107.4 x 92.9    -141.1 ps   1           62% / 39%
        one 18 um channel per sub-bank pair
gb-13   four in a row, 9 um channels and a 20 um    105.0 x 95.0    -117.0 ps   51          64% / 37%
        logic column between the pairs
gb-16   as gb-11, 18 um spine, sized at 47.5%       51.6 x 201.2    -107.3 ps   6,830       82% / 65%
======  ==========================================  ==============  ==========  ==========  ============

Splitting the columns (gb-11, gb-16) crowds the band where the read data of
both macro pairs, the low DMA word and the 676-bit age matrix of the queue
meet. The rows of four (gb-12, gb-13) route with almost no overflow, since
each channel carries only its own pair's write data, read data and
addresses. Their worst paths are the scheduler's merge and pick logic (20
levels, ``held_line_q`` to ``read_row``), which the placer spread over both
channels.

The slack after placement is not a good guide. gb-16 went from -107.3 ps
after placement to -0.3 ps after its tree and repair, with hold at +10.0 ps.

3 Hold buffers after the tree
=============================

The trees were built as in gb-8. The table gives what each trial's tree
and hold repair gave.

======  =============================  ============  =========  ========  ==============================
Run     Change                         Hold buffers  WNS        Hold WNS  Outcome
======  =============================  ============  =========  ========  ==============================
gb-10   none                           1,199         -30.1 ps   +6.1 ps   global route does not converge
gb-12   four in a row                  3,767                              DPL-0036 in legalization
gb-13   four in a row, logic column    2,461                              DPL-0036 in legalization
gb-14   queue depth 16 (RTL trial)     2,458                              DPL-0036 in legalization
gb-15   as gb-10, sized at 47%         53            -60.3 ps             hold repair gave up (RSZ-0064)
gb-16   split columns, 47.5%           2,272         -0.3 ps    +10.0 ps  global route does not converge
gb-17   split columns, 44%             2,459         -10.9 ps   +9.9 ps   global route does not converge
gb-18   tree with ``-balance_levels``   1,199         -30.1 ps   +6.1 ps   same tree as gb-10
gb-19   hold repair may use the HB     472           -43.4 ps   +3.0 ps   global route does not converge
        delay cells
gb-20   gb-12 with the HB cells        1             -42.2 ps   -62.9 ps  hold repair gave up (RSZ-0064)
gb-21   gb-20, macros not flipped      542           -65.0 ps   +3.2 ps   GRT-0229, see below
======  =============================  ============  =========  ========  ==============================

In gb-10 the hold buffers sit on the DMA path. A count of what drives each
chain's first buffer gave 128 on ``dma_data`` ports, about 190 on their input
buffers, about 150 on the beat registers ``dma_data_q`` (towards the macros'
write data, which need 50 ps of hold) and about 130 on the gates ahead of
the write data pins. 437 more buffers continue those chains.

The beat registers are behind their own clock gate. Grouped by clock gate,
the registers' clock arrivals in gb-10 read as follows, in picoseconds from
the mean of all 1,813 registers.

=====================  =========  ================  ================
Group                  Registers  Slow corner mean  Fast corner mean
=====================  =========  ================  ================
ungated                828        -5.2              -3.5
``u_dma_gate``         265        +25.5             +25.5
each queue entry gate  30         -0.3 to -6.3      -3.2 to -7.8
=====================  =========  ================  ================

These figures use the platform's clock wire estimate. With the tree's own
estimate on M5 (``cts_prepare.tcl``), which the repair after the tree reads,
the beat registers are only 10.5 ps late, so that repair does not see the
offset that routing will show. A trial step that moves a late gate's clock
one buffer up the tree therefore did nothing inside the flow.

The kit's ``HB1xp67`` to ``HB4xp67`` delay cells are barred with every other
``xp`` cell. Freed for the repair after the tree (gb-19), they cut the hold
buffers from 1,199 to 472, but global routing after the tree still had not
converged after 110 rounds of rip-up, when it was stopped.

In the rows of four the hold misses are larger. gb-20 started its hold
repair at -125.6 ps, almost all on the macros' ``wd_in`` pins::

    [INFO RSZ-0046] Found 908 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -125.625 | ...
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Each macro's clock is taken from the leaf of the flip-flop nearest its
clock pin (``cts_finish.tcl``). With the macros flipped, that pin is at the
south end of the channel, far from the beat registers that drive the write
data, and the flip-flop found there is clocked about 100 ps later than them.
The rule suits the columns of gb-8 only.

gb-21 turned the macros of gb-20 so that their control and clock pins face
the logic band along the north edge. The nearest flip-flop is then one of
the band's, the tree legalized with 542 hold buffers, and hold ended at
+3.2 ps. Global routing then stopped at once::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed.
    (133, 24) usage=2606 limit=2600

Which wires crowd that edge of the routing grid has not been found. A
repeat with the two middle macros abutting (gb-22) changed the placement
enough that hold repair gave up again (6 buffers, hold -20.8 ps, setup
-110.9 ps), and its global routing was stopped during its rip-up rounds.

4 Row of four with the ports on the north edge
==============================================

The floorplan that landed stands the four macros in a row along the south
edge, unflipped, with the two pairs back to back at mid-width. Each sub-bank
pair faces across its own channel of 20.2 um, and a band of 8.9 um runs
along the north edge. The core is 107.4 x 92.9 um at the 52% target.
Freeing the HB cells and moving late port registers to other leaves
(``port_skew.tcl``) went in with it. A gap of 4.5 um between the middle
macros, as in gb-21, left a sliver of rows that the grid could not reach::

    [WARNING PDN-0178] Remaining channel (54.7020, 1.0710) - (54.8100, 86.6790) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

gb-23 kept the request, return and batch-end ports on the west edge, behind
the westmost macro. After the tree, a global route of two rounds overflowed
by 5,799, almost all of it within 20 um of that corner, where those wires
cross the macro on M5 and M6. gb-24 moved every port to the north edge, the
request, return and batch-end ports at its west end and the DMA beat over the
rest, and the overflow after the tree fell to 1,103 in the same two rounds.
gb-25 repeated gb-24 on the committed scripts and gave the same tree.

======  ===========================  ===========  =========  ========  ==========================
Run     Change                       Hold bufs    WNS        Hold WNS  Global route after the tree
======  ===========================  ===========  =========  ========  ==========================
gb-23   row of four, west ports      628          -19.95 ps  +10.02    5,799 (two rounds)
gb-24   all ports on the north edge  706          -23.51 ps  +9.14     1,103 (two rounds)
gb-25   gb-24 again                  706          -23.51 ps  +9.14     694 (flow, ten rounds)
gb-26   gb-25 at 102.6 um high       1            -33.84 ps  -76.18    stopped
======  ===========================  ===========  =========  ========  ==========================

In gb-25 the remaining overflow lies over the north end of half 1 of
sub-bank 0 and the band above it, where the scheduler's own nets (about two fifths of the
nets that the report lists on the overfull edges) meet the queue's. The router took the double
spacing off one clock net after another, about 40 in all, each with ten
more rounds. Its first route ended at 694, and the route after the repair
at this stage then stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

ORFS routes again after each repair at this stage without
``-allow_congestion``. The bank now skips that repair
(``flow/route_gather_bank.mk``), leaves the overflow to detailed routing and
its timing to the eco stage.

gb-26 made the band taller (core 97.2 x 102.6 um). Hold repair after its tree
gave up on the scan inputs of the scheduler (RSZ-0064, -105.1 ps at
``u_scheduler/stage_slot[3]`` SI), so its routing was not judged and it was
stopped.

5 First final layout (gb-27)
============================

gb-25's own detailed routing, at 4 threads and 20 rounds, took about 40
minutes a round and had 22,777 markers left in its third round, when it was
stopped. gb-27 took gb-25's global route and ran detailed routing for three
rounds on 8 threads (43 min), then the eco stage, fill and the GDS.

============================  ============================
Figure                        gb-27
============================  ============================
Markers after each round      32,786, 22,677, 22,115
Setup after routing           -225.3 ps
Setup after 1,805 swaps       -56.3 ps (43 undone for hold)
Hold                          -54.4 ps
Cells                         18,398
SLVT share (own check)        13.6%
Utilization (own check)       55.4% against 52% (fails)
Scan shift                    passes, 1 chain of 1,813
============================  ============================

This is a first pass. The layout carries 22,115 routing markers, and the
sign-off run on it (runs/signoff.csv, gather_bank rows) fails wherever they
and the timing misses reach.

6 Trials after the first final layout
=====================================

Three runs from the floorplan to the global route after the tree followed
gb-27. Each was judged there, against gb-25's overflow of 694, and none
reached detailed routing.

gb-28 put each half of the DMA beat on the north edge over the channel of
the sub-bank that stores it, and the request, return and batch-end ports
over the two middle macros. It also sized the core with a growth factor of
1.21, measured on gb-27 (2,411.6 um2 of cells over 1,998.8 um2 synthesized),
so that the final layout meets the 52% target, and lowered the placement
density from 0.62 to 0.58. The overflow rose to 1,077 and moved to the
mouths of both channels next to the middle macros, and setup at the global
route was -286.8 ps. The middle span pulls the queue and the aligner to the
thin band over the middle macros.

gb-29 kept gb-27's pins and density with the growth factor of 1.21 (core
110.592 um wide), the repair after stitching, and a first form of the
local port-register moves in which a late register with no leaf near it
took the net ahead of its own leaf buffer. Hold repair after the tree gave
up at -32.8 ps (``u_scheduler/stage_slot[2]``), and the overflow after the
tree was 1,826, with a new spot at the east channel's mouth. That form of
the moves was taken out again.

=======  ====================================  ==========  ===========  ===========
Run      Change from gb-25                     Overflow    Setup (GR)   Hold (GR)
=======  ====================================  ==========  ===========  ===========
gb-25    none                                  694         -23.5 ps     +9.1 ps
gb-28    middle ports, split beat, 1.21, 0.58  1,077       -286.8 ps    -20.3 ps
gb-29    growth 1.21, early local moves        1,826       -169.4 ps    -58.5 ps
gb-30    this session's committed scripts      979         -194.6 ps    -3.4 ps
=======  ====================================  ==========  ===========  ===========

gb-30 ran the committed scripts of this session (pins, growth and density
as in gb-25; repair after stitching, chains from their scan input, moves of
at most 20 um), on 4 threads. Hold after the tree was
+10.1 ps with 668 hold buffers, and 59 of the 458 port registers stayed
37 to 48 ps late with no leaf within 20 um. The overflow after the tree was
979, and setup at the global route -194.6 ps, from ``req_valid_q[0]`` to
the enable of a queue entry's clock gate, which the tree clocks 186 ps
before the request registers. gb-25's figures were not reproduced, and the
bank's final layout stays gb-27.

7 A compact logic spine (gb-31, gb-32)
======================================

The congestion reports of gb-30 name the scheduler's nets on 43% of the
overfull edges, and the queue's on 13%, spread over both channels and the
band. gb-31 put all the logic in one spine in the middle of the bank: the
inner macro of each side faces the spine, and the outer macro faces the back
of the inner one across a pin channel of 6.48 um, whose wires cross the
inner macro on M5 and M6. Each half has one inner and one outer macro. The
request, return and marker ports stand over the spine, and each half of the
DMA beat over its sub-bank. The outline stayed 109.5 x 95.04 um at the
same 52% utilization, so the spine is what the macros and the two pin
channels leave: 23 um of rows, which the cells filled to 78%. A first start
with a hard blockage over the pin channels stopped in detailed placement,
because the channels' row ends then lay inside it (DPL-0033).

::

    [INFO GRT-0096] Final congestion report:
    M2              115613         55067           47.63%             6 /  1 / 787
    M3              173103        106557           61.56%             1 / 10 / 127
    M4              139123         64065           46.05%             7 /  0 / 924
    M5              202986         71724           35.33%             1 /  6 / 658
    M6              184689         74394           40.28%             6 /  1 / 369
    Total           815514        371807           45.59%            21 / 18 / 2865

The age matrix (``candidate_older``), the queue and the scheduler hold 31%
of the nets on gb-31's overfull edges, and repair buffers most of the rest,
all inside the spine. gb-32 narrowed the pin channels to two keep-outs
(4.32 um, no rows), which widens the spine to 30.6 um. Its placement could
not legalize three flip-flops after the tree's hold repair added 814
buffers (DPL-0036), so it stopped before the global route.

=======  ========================================  ==================  ==========
Run      Change from gb-27                         Stage reached       Overflow
=======  ========================================  ==================  ==========
gb-31    central spine, pin channels of 6.48 um    global route        2,865
gb-32    central spine, pin channels of 4.32 um    tree (DPL-0036)     not run
=======  ========================================  ==================  ==========

At 52% over the core less the macros, one compact region has to hold the
bank's 2,300 um² of cells at 66 to 78%, since the pin channels and the
keep-outs count as free area but take no cells. The spread floorplan of
gb-27 keeps the logic at about 55% and overflows less.

8 Queue depth 16
================

``BANK_QUEUE_DEPTH`` is 24, the top of the accepted 8 to 24. At depth 16 the
bank synthesizes to 11,328 cells and 1,380.8 um² against 16,119 cells and
1,998.8 um² at 24, and the age matrix shrinks from 676 to 324 bits. The
workload run was measured at both depths by the same command on seeds 1 to
3. The table gives the long-string figure, in bytes per 1,000 cycles.

=====  ==========  ==========
Seed   Depth 24    Depth 16
=====  ==========  ==========
1      32,000      31,724
2      31,710      31,710
3      31,879      31,858
=====  ==========  ==========

The inline figure is 2,000 at both depths, and the other ten runs pass at
depth 16. At seed 1, the seed that the sign-off bench runs, the measured
window grows by 39 cycles at depth 16 and the figure falls below the
required 32,000, so the depth stays 24.

9 Shared searches and sizing for the measured growth (gb-33 to gb-35)
=====================================================================

Two changes were then tried from the committed scripts (those of gb-30,
which they match): a restructure of the scheduler, which the open items of
section 10 had named as the next step (here its searches shared, not its
pick registered), and a core sized for the measured growth. Each ran to the
global route after the tree on 4 threads and was judged there against
gb-30.

The scheduler finds the oldest candidate of six classes (all, even, odd,
and the same three on the held line) in six searches of the 676-bit age
matrix, each an AND-OR of 26 rows. The even and odd classes split every
candidate set, so a row's search of a whole set is the OR of its even and
odd searches. ``runs/trials/shared_searches.patch`` reads each row with four
searches instead of six in one new module, ``gb_oldest_classes``. It
changes the RTL after freeze without changing its behaviour: Yosys proves
the patched scheduler equal to the committed one signal by signal, 647 of
647 matched signals (``runs/trials/scheduler_equiv.sh``, which fails on a
copy with one output broken), and the bank's bench (11 of 11, the same
throughput figures) and coverage pass on it. The bank synthesizes to
1,809.7 um² of cells against 1,998.8 um².

The second change sizes the core for a growth of 1.21, measured on gb-27,
where the committed plan takes 1.13, so that the final layout lands on the
52% target (gb-27 ended at 55.4%). gb-28 and gb-29 (section 6) had tried
it only together with other changes (``runs/trials/growth_1.21.patch``).

======  ================================  ==========  ==============  ===========  ============  ==========  ==========  ============
Run     Change from gb-30                 Core width  Placed cells    Overflow     Wirelength    Setup (GR)  Hold (GR)   Hold buffers
======  ================================  ==========  ==============  ===========  ============  ==========  ==========  ============
gb-30   none                              107.352 um  2,250.4 um²     979          277,209 um    -194.6 ps   -3.4 ps     668
gb-33   shared searches                   103.032 um  2,091.0 um²     4,305        276,678 um    -314.6 ps   -89.2 ps    4 (gave up)
gb-34   shared searches, growth 1.21      105.840 um  2,113.8 um²     2,793        265,521 um    -221.3 ps   -21.8 ps    1,094
gb-35   growth 1.21                       110.592 um  2,238.4 um²     1,333        292,961 um    -187.2 ps   -92.1 ps    1 (gave up)
======  ================================  ==========  ==============  ===========  ============  ==========  ==========  ============

Overflow and wirelength are the global router's own final figures after
the tree (GRT-0096, GRT-0018). gb-33 and gb-35 stopped their hold repair
after the tree (RSZ-0064) with almost no buffers, so their hold is left
as placed. The final congestion reports, by layer (H = horizontal):

======  =========  =========  =========  =========  =========
Run     M2 (H)     M3         M4 (H)     M5         M6 (H)
======  =========  =========  =========  =========  =========
gb-30   187        39         276        131        346
gb-33   584        98         1,187      231        2,205
gb-34   425        221        680        921        546
gb-35   284        73         338        172        466
======  =========  =========  =========  =========  =========

The shared searches take 14 to 18% off the searches' own wire, but only
0.2 to 5.3% off the bank's, by the router's wirelength or by the sums of
route guides in the table. ``runs/trials/wire_by_driver.tcl`` sums each
net's route guides by the unit that drives it.

=============================  ==========  ==========  ==========  ==========
Driver                         gb-30       gb-33       gb-34       gb-35
=============================  ==========  ==========  ==========  ==========
queue                          74,763 um   84,081 um   84,067 um   78,350 um
scheduler, own gates           86,237 um   61,926 um   71,635 um   84,052 um
scheduler, searches            41,306 um   35,516 um   33,961 um   41,704 um
line aligner                   52,206 um   56,640 um   46,012 um   52,098 um
repair and hold buffers        61,196 um   64,752 um   56,556 um   72,325 um
age-matrix flops               9,690 um    11,509 um   10,772 um   10,551 um
all nets                       359,168 um  351,639 um  340,292 um  378,405 um
=============================  ==========  ==========  ==========  ==========

The searches carry about 11% of the wire. The rest is spread over the
queue, the scheduler's own gates, the aligner and the repair buffers, none
above a quarter, so removing a third of the searches moves the total by 2
to 5%, less than the run-to-run spread of placement. At the 52% sizing the
smaller synthesized area shrinks the core by 4.3 um (gb-33), and the
overflow quadruples; sized for the growth (gb-34), it is still three
times gb-30's. Sizing revision A for the growth (gb-35) gives a wider core
and 1,333, more than gb-30 on the narrower one: the wider core takes 6% more
wire, and its overflow grows on the horizontal layers, where most of it
lies in every run. Neither change was kept. The overflow after the tree of
the row of four has ranged from 694 (gb-25) to 5,799 (gb-23), and no change
of logic, sizing, pins or density has taken it below 694.

10 Clock gates at their registers (gb-36)
=========================================

In gb-30 the worst setup path at the global route ran from
``req_valid_q[0]`` to the enable of a queue entry's clock gate, which the
tree clocks 186 ps before the request registers (section 6). gb-36 tried
the committed scripts of bd80d01 with one change
(``runs/trials/gb36_clock_gates.patch``): before the tree, each clock gate
stands at the median of the registers that it clocks, and the legalizer
places it from there. 24 of the bank's 25 gates moved, the farthest by
81.4 um. It ran on 4 threads.

======  ====================  ===========  ============  ==========  ==========  ============
Run     Change from gb-30     Overflow     Wirelength    Setup (GR)  Hold (GR)   Hold buffers
======  ====================  ===========  ============  ==========  ==========  ============
gb-30   none                  979          277,209 um    -194.6 ps   -3.4 ps     668
gb-36   gates at registers    971          282,135 um    -104.4 ps   -24.0 ps    3 (gave up)
======  ====================  ===========  ============  ==========  ==========  ============

The gate's enable path improved by about 104 ps: ``req_valid_q[0]`` to the
enable of ``g_entry[8]``'s gate reads -90.9 ps (gb-30: -194.6 ps), although the tree still clocks
the gate 180 ps before the register, and the worst path is now
``u_scheduler/read_enable[1]`` at -104.4 ps. The overflow did not change.
The comparison is not clean: gb-36's hold repair after the tree gave up
(RSZ-0064) after 720 passes with 3 buffers kept. It stood at -49.8 ps on
the reset register ``bank_rst_n`` until pass 710 and ended at -40.5 ps on
``u_scheduler/read_row_odd[6]``, so its hold is left as placed (-24.0 ps at the global route, at the DMA data registers), while
gb-30's repair added 668 buffers. gb-33 and gb-35 gave up the same way
(section 9).
The change is therefore not committed; it waits for a run whose hold
repair completes.

11 Detailed routing past the third round (gb-37)
================================================

The committed flow stops the bank's detailed routing after its third round
(``flow/droute.mk``), since each round took about 40 minutes and the
markers hardly fell. In ``decode_pack`` the fourth round was the one that
cut them (5,203 to 354, runs/machine_time.rst, section 1), and the bank's
fourth had never run. gb-37 routed gb-27's global route again with the
router's own end (64 rounds) on 8 threads, from the committed scripts. The
first three rounds gave gb-27's counts exactly.

======  ==========  ==========
Round   Markers     Wall time
======  ==========  ==========
0       32,786      13 min
1       22,677      20 min
2       22,115      20 min
3       15,778      52 min
======  ==========  ==========

The fourth round took 52 minutes and 4 h 17 min of CPU time, and cut the
markers by 29%, not by an order as in ``decode_pack``, so the run was
stopped early in the fifth round. In gb-27, 75% of the markers lie within x = 15 to 45 um and y = 50 to 94 um, the
upper half of the west channel and the band above it, and 9% at the mouth
of the east channel (x = 71 to 92 um, y above 70 um). 9,668 are
end-of-line keep-outs and 5,150 shorts, most of them on M2 to M5. At
that rate more rounds are not expected to finish the bank within a
session, but the fifth and later rounds were not seen.

gb-38 tried the global router's other engine, which had taken the top's
detailed route from thousands of markers to 4 (top-17d, top-19). It routed
gb-27's tree with ``-use_cugr`` in 5 seconds, with 15,169 of wire overflow
on 11,493 nets by its own count, 307,246 um of wire and -500.8 ps of setup
on the route's parasitics. Detailed routing did not go better than on the
FastRoute guides.

======  ====================  ====================
Round   gb-37 (FastRoute)     gb-38 (CUGR)
======  ====================  ====================
0       32,786                33,317
1       22,677                26,918 at 70%
======  ====================  ====================

gb-38 was stopped in its second round.

At the top, CUGR's detours came from the layer adjustments: with 0.30 kept
on M2 and none above it, the top's nets stayed in their channels
(runs/svd_top_layer_adjustments.rst). gb-39 routed gb-27's tree the same
way (CUGR, 0.30 on M2, 0 on M3 to M6), on 7 threads. CUGR counted 6,010 of
wire overflow against the larger capacity (gb-38: 15,169 against the
committed one) and 293,404 um of wire (gb-38: 307,246 um), but the first
detailed-routing round left 36,929 markers, more than on either earlier
guide, so the run was stopped there. In the bank the channels are full,
and taking the margin off the layers moves more wire into them.

12 Open
=======

The channels of the row of four overflow global routing by 694 to 5,799
after the tree, at the mouths of the channels next to the middle macros and
in the band above them, and detailed routing does not clear that. Neither
moving the ports (gb-28) nor a wider core (gb-29) helped. In gb-30 the
queue's clock gates are clocked 186 ps before the request registers, which
costs the gates' enable paths their setup. A taller band was tried once
(gb-26), and its hold repair gave up. Clock gates placed at their
registers improved the gate's enable path by about 104 ps at the global
route (gb-36, section 10), with the overflow unchanged, in a run whose
hold repair gave up. The final layout stays gb-27, and its utilization of 55.4% is
above the 52% target. The compact spine overflowed more (gb-31; gb-32 stopped before its
global route), and
queue depth 16 costs throughput. A scheduler that shares its
searches of the age matrix (gb-33, gb-34) shortens the bank's wire by at
most 5%,
and a core sized for the measured growth (gb-34, gb-35) does not overflow
less (section 9). A scheduler that registers the pick's one-hot was not
tried, since the wire table spreads the demand over every unit of the bank,
so no change confined to the scheduler is expected to clear it. What the records leave is the
floorplan itself: two channels of about 20 um and the north band carry all
of the logic and its wires, and most of the overflow lies on the
horizontal layers M2, M4 and M6 in every run.
