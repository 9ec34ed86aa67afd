.. ===========================================================================
.. svd_top_hold_repair.rst : hold repair on the top's routed database
.. ===========================================================================

=============================================================
svd_top: hold repair on the routed database (top-20, top-20a)
=============================================================

1 Starting point
================

top-19 (scripts of 994a36b) missed hold by 53.9 ps at FF at 326 endpoints
in its sign-off, 176 of them from ``dma_tdata`` and 56 from
``view_tdata``, and by 29.5 ps at SS at one (``scan_in[1]``). No stage
repaired hold after routing. The tree stage's hold repair had worked on
placement estimates: it found 909 endpoints, ended at -23.0 ps without
repairing them all (``RSZ-0064``), and kept 16 of the buffers that it had
tried (``RSZ-0032``). The flow's own timing of top-19's routed wires (the
threshold-swap stage's extraction, both corners loaded) gives the
sign-off's setup exactly and reads hold more pessimistically, -60.5 ps at
474 endpoints at FF against the sign-off's -53.9 ps at 326, and -32.7 ps
against -29.5 ps at SS:

::

    timing before slow  setup   -638.4 ps, 58 endpoints below 0
    timing before slow  hold     -32.7 ps, 1 endpoints below 0
    timing before fast  setup   -303.5 ps, 30 endpoints below 0
    timing before fast  hold     -60.5 ps, 474 endpoints below 0

2 The stage
===========

``flow/scripts/eco_repair.tcl`` runs in the eco stage of the top, after
the threshold swaps (``flow/eco_repair.mk``; the partitions keep their
own hold repair). It reads the swap stage's extraction of the routed
wires for both corners, removes the fill, and runs ``repair_timing
-hold`` with a hold margin of 10 ps and a setup margin of 40 ps. Every
unchanged cell is locked while detailed placement legalises the new and
resized ones, the wires of every net whose pins changed are removed, the
global route adds those nets incrementally, and detailed routing runs up to
four rounds (seven since top-20r, section 8). Fill and supply connections
follow, the database is written
again as ``5_route.odb`` (its input is kept as ``5_5_eco_swapped.odb``),
and only then is it extracted and timed again.

Extraction must not run in the session before routing. The first trial
extracted top-19's wires in the same session to time them; detailed
routing then found 841,468 violations in its first round and crashed
(``checkConnectivity break, net dma_tdata[5]``, a segmentation fault).
``eco_timing.tcl`` notes the same: extraction drops the router's patches
from the wires that it reads.

3 Results
=========

Both runs started from top-19's routed database, top-20 on 8 threads and
top-20a on 6; the figures are the flow's own, from the extraction after
the stage. top-20a held setup to a margin of 0, top-20 to 40 ps.

==============================  ==============  ==============  ==============
Figure                          top-19          top-20a         top-20
==============================  ==============  ==============  ==============
Cells added                                     410             370
Nets routed again                               815             735
Violations after each round                     2,029, 107,     1,998, 67,
                                                54, 7           31, 4
Setup at SS (endpoints)         -638.4 (58)     -641.4 (99)     -641.6 (66)
Hold at SS                      -32.7 (1)       +15.8 (0)       +3.9 (0)
Setup at FF                     -303.5 (30)     -303.2 (30)     -305.1 (29)
Hold at FF                      -60.5 (474)     -33.4 (177)     -59.7 (187)
==============================  ==============  ==============  ==============

top-20a repaired more hold but made 42 new setup misses, 38 of them port
registers of the view and DMA ingress with 4 or 8 hold buffers on their
paths, the worst ``u_view_ingress/beat_data[227]`` at -71.0 ps. The
routed buffers cost more than repair had counted on its margin of 0.
top-20 keeps 40 ps: it removes 287 of the 474 hold misses at FF in the
flow's count (326 to 179 in the sign-off's) and the one at SS, adds 8
setup misses at SS, and its detailed route ends at 4
markers, as top-19's did. top-20 is the top's final layout of revision A.
``flow/scripts/eco_repair.tcl`` as committed differs from the script that
made top-20 only in its comments.

4 Why hold still misses at the port registers
=============================================

The worst endpoint, ``u_dma_ingress/bank_data[71]``, and the others that
the stage left are port registers of the DMA and view ingress: of the 187
misses at FF in the flow's timing of top-20, 176 end at
``u_dma_ingress/bank_data`` and 11 at ``u_view_ingress/beat_data`` and
``beat_two``. The port
budgets refer to one register's clock arrival (the sign-off's
``at_mean_arrival`` picks the register nearest the mean at every corner,
here in ``u_counters``). For ``dma_tdata[184]`` on top-19:

- at FF the capture clock of ``bank_data[184]`` arrives at 665.1 ps, 120.5
  ps after the reference's 544.6 ps, each with the 5% derates of the
  SDC; the path misses hold by 33.3 ps with two hold buffers already on
  it;
- at SS the same register is clocked for setup at 876.0 ps, 104.6 ps
  before the reference's 980.6 ps, and the path keeps 35.0 ps of setup.

The two clock paths part after the root of the south branch: the
reference register's runs through a chain of 13 delay buffers, the DMA
ingress's through the beat clock gate and two wire buffers (81.3 ps in
``wire6251`` alone at FF). A third hold buffer would add about 40 ps at
FF and about 120 ps at SS (the second one on this path gives 41.8 ps at
FF and 120.9 ps at SS), which
breaks setup. The cause is the tree: these registers need a clock that
arrives with the reference's at both corners, which is also what the port
skew miss at the same registers (``u_dma_ingress/bank_data``, 111.0 ps at
SS) asks for. That is a rebuild of the top from the tree, not an ECO.

5 Sign-off of top-20
====================

The sign-off ran on top-20 with every check but ``lvs`` (8 cores, 52
minutes, nearly all of it the DRC check, which ran beside the others), and
recorded its figures in runs/signoff.csv. The table sets it against top-19's run.

================================  ====================  ====================
Figure                            top-19                top-20
================================  ====================  ====================
Setup at SS                       -638.4 ps (59         -641.6 ps (71)
                                  endpoints)
Setup at TT                       -412.5 ps (41)        -415.1 ps (41)
Hold at FF                        -53.9 ps (326)        -53.2 ps (179)
Hold at TT                        -30.7 ps (33)         -29.9 ps (23)
Hold at SS                        -29.5 ps (1)          met
Output hold at FF                 -27.5 ps (65)         met
Routing markers, shorts           4, 2                  4, 2
DRC markers                       1,141 in 12 rules     953 in 12 rules
IR drop                           within 2%             within 2%
Port skew at SS                   111.0 ps              111.5 ps
Clock slew at TT                  99.7 ps (3 pins)      103.7 ps (2 pins)
Slew at SS, pins over             241                   239
Capacitance at SS, pins over      19                    18
Cells of the top                  20,701                21,071
================================  ====================  ====================

The output-hold miss of top-19 (``decode_pack``'s offset outputs straight
to the top's ports) is repaired, and with it the pending row is removed;
the recorded run reports the slack check as failed only because that row
was still listed. The worst setup path is still ``u_bank0``'s return line
into ``decode_pack``. Structure, crossings, equivalence (6/6), gate-level
simulation (22/22), power, macros, port buffers, bench (15/15), coverage,
mutants and IR drop pass. The two shorts lie where top-19's did, on M6 at
``decode_pack``'s west edge, one of them now with ``ret_data[16]`` in place
of ``ret_data[113]``, and most DRC markers stand at the east banks' pin
edges as before. The stage does not repair slew or
load.

The project's own checks on top-20: the scan shift simulation passes
through all 15 chains (1 minute); the floorplan check on the routed layout
passes (outline 1.50:1, five channels, M7 obstructions at 34.5%, no signal
shape in the reserved M7 tracks); SLVT is 570 of 21,071 cells of the top
(2.7%) and 6.7% of the block's.
Flat timing (``make check-flat-timing``, four sessions on a thread each,
3 min 40 s) fails as on top-19: setup -1,543.4 ps at SS in ``func``
(``u_bank0``'s return line into ``decode_pack``, which the views time at
-641.6 ps), hold -133.8 ps at SS and -148.8 ps at FF, and in ``shift``
hold -125.4 ps at SS and -105.4 ps at FF; every loaded driver has
extracted wire. In the first run on top-20 the two ``shift`` sessions
stopped with a Tcl error (``domain error: argument not in valid range``)
in the table of port register latencies, after their slack lines, so that
the check failed without its summary; whether the runs on earlier layouts
stopped the same way was not checked, since their logs are gone. In
``shift`` mode 985 port registers of each bank and 8,968
of ``decode_pack`` have no clock arrival in the flat session (their clock
pins read INF and -INF). The check now counts them and fails on them
instead of stopping. Section 7 gives the cause, which lay in the check.

6 Trial: slew and load in the same round (top-20b)
==================================================

top-20 keeps top-19's slew and load misses (239 and 18 pins at SS in its
sign-off). A trial
added ``repair_design`` (slew and load margins of 20%) ahead of the hold
repair in a copy of the stage (``runs/trials/top20b_repair.patch``)
and ran it on top-20's routed database, 8 threads, with the extraction of
top-20's wires. The session has no estimated parasitics, so the resizer
fell back to wire-load models (``EST-0027``): it found 351 slew and 2 load
misses, resized 286 cells and put 11 buffers on 143 nets, and the hold
repair then added 29 buffers. Detailed routing ended at 4 markers (5,158,
62, 31 and 4 after the four rounds). The table compares the flow's own
reports after each round, from the extraction of the routed wires.

==============================  ==============  ==============
Figure (flow's own timing)      top-20          top-20b
==============================  ==============  ==============
Setup at SS (endpoints)         -641.6 (66)     -651.5 (79)
Hold at FF (endpoints)          -59.7 (187)     -59.0 (184)
Slew misses at SS, worst        239, 1,040.8    19, 1,642.6
                                ps              ps
Load misses, worst over limit   19, 76.5 fF     8, 50.0 fF
==============================  ==============  ==============

Most slew and load misses went, but the worst slew grew and setup lost
10 ps. The wire-load view sized the new buffers (``wire8272`` to
``wire8278``) for loads of about 23 fF, and their routed nets carry 62 to
69 fF, with slews up to 1,251 ps, and the inputs of ``wire6037`` and
``wire6294`` now read 1.6 ns (top-20: 1.04 ns at ``wire6294``). The trial is not
kept. A second form gave the resizer placement estimates of every net
(``estimate_parasitics -placement`` ahead of ``repair_design``, without
the hold repair): it found 206 slew misses, resized one cell and added no
buffer, so it was stopped before routing. A further attempt should give the
resizer the global route's parasitics of the nets that it changes, and be
judged in a sign-off run.

7 Clock gates in the flat shift session
=======================================

The registers without a clock in ``shift`` mode were those behind clock
gates. In ``u_bank0`` the 985 of them were exactly the registers behind
its 25 gates, and in ``decode_pack`` the 8,968 were exactly those behind
its 56 gates. The top's own gated registers were not counted, since the
check counted port registers only. The shift SDC holds ``scan_en`` at 1.
The kit's ``ICGx*`` cells give CLK to GCLK three timing groups, two of them
conditional (``ENA + !ENA*SE`` and ``!ENA*!SE``) and characterised for the
falling edge only, and one without a condition for both edges. OpenSTA
turns off the unconditional group once a conditional one is in force, so
with SE at 1 only the falling edge passed the gates::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 25.32:26.15
      v -> v 28.00:28.95
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 28.00:28.95

``flow/checks/flat_timing.tcl`` now leaves SE unknown at every gate that
the case analysis holds at 1, which brings back the unconditional group
with the same delays, and fails if one stays constant (refused in
``make check-flat-timing-fails`` with SE pinned by a second case
analysis). It also counts
every register clock pin of each partition and of the top without a rising
clock arrival, and fails on any. Before, a register that no clock reached
had no timed path and dropped out of the port-register count, so the
check missed it. ``make check-flat-timing-fails`` now also cuts one bank's
DMA clock gate from its clock in a copy of the shift SDC
(``set_disable_timing``), and pins that gate's SE in another, and the
check refuses both. The table gives the
check's own lines on top-20 before and after.

===========================  ======================  ======================
Session                      Before                  After
===========================  ======================  ======================
``func``, SS                 setup -1,543.4 ps,      the same
                             hold -133.8 ps
``func``, FF                 hold -148.8 ps          the same
``shift``, SS                hold -125.4 ps, 985     hold -138.3 ps, every
                             registers of each bank  register clocked
                             and 8,968 of
                             ``decode_pack``
                             unclocked
``shift``, FF                hold -105.4 ps, the     hold -154.3 ps, every
                             same registers          register clocked
                             unclocked
===========================  ======================  ======================

The shift hold misses grow because the gated registers' paths are now
timed. The worst, ``dma_tdata[71]`` to ``u_dma_ingress/bank_data[71]``, is
the same port-register path as the ``func`` miss. The port budgets of the
shift SDC are still measured before SE is released, so they refer to a
register 4.6 ps earlier at SS and 5.6 ps earlier at FF than in ``func``. How the sign-off's own
shift timing handles the same gates was not looked into.

8 Seven routing rounds (top-20r)
================================

top-20's four rounds of detailed routing ended at 4 markers, the two M6
shorts at ``decode_pack``'s west edge that top-19's own route had left.
The top's revision B ECO, whose rounds had been raised from two to five,
routed the same database to no marker, so the stage was run again on
top-19's swapped database with up to seven rounds (top-20r, scripts of
9f87f45, 8 threads). The repair repeated top-20's exactly (370 cells, 735
nets), and the fifth round cleared the shorts::

    [INFO DRT-0199]   Number of violations = 1998.
    [INFO DRT-0199]   Number of violations = 67.
    [INFO DRT-0199]   Number of violations = 31.
    [INFO DRT-0199]   Number of violations = 4.
    [INFO DRT-0199]   Number of violations = 0.

The stage took 32.5 minutes, 27.6 of them in detailed routing. top-20r is
now the top's final layout. Its sign-off without ``lvs`` (47 minutes on 7
cores) gives top-20's figures apart from routing.

==============================  ==================  ==================
Figure                          top-20              top-20r
==============================  ==================  ==================
Routing markers, shorts         4, 2                none
DRC markers                     953                 953
Setup at SS                     -641.6 ps (71)      -641.6 ps (71)
Hold at FF                      -53.2 ps (179)      -53.2 ps (179)
Hold at TT                      -29.9 ps (23)       -29.9 ps (23)
Port skew at SS                 111.5 ps            111.5 ps
Clock slew at TT                103.7 ps            103.7 ps
Slew, capacitance at SS         239, 18 pins        239, 18 pins
IR drop                         1.972% (VSS)        1.972% (VSS)
==============================  ==================  ==================

The routing check now fails only because the two pending rows of the
shorts were still listed, and they are removed. On top-20r the scan shift
simulation passes through all 15 chains, the floorplan and SLVT checks
pass as on top-20, and flat timing gives the same figures to 0.1 ps.
``make handoff-A`` rebuilt the top's views, and their excerpt is unchanged.
