.. ===========================================================================
.. release_run.rst : the first whole make signoff from a clean clone
.. ===========================================================================

===================================================
The first whole ``make signoff`` from a clean clone
===================================================

1 Run
=====

``make signoff`` ran once in a clean clone of commit d122e98, with
``build/`` empty, from 20:13:06 to 23:31:01 (197 minutes). The commit had
just given make signoff its placement on this 15-core machine
(``SIGNOFF_PLACEMENT``): ``decode_pack`` on cores 0 to 7 and the bank on 8
to 14, each on 8 threads, the top on 0 to 7 after them, every ``signoff
run`` on 8 to 14 with 4 jobs, four make jobs, and the top's ``lvs`` check
last and alone. Its runs are named rel-1: gb-rel1, dp-rel1 and top-rel1 for
revision A, gb-rel1-revb and top-rel1-revb for revision B.

The run found two faults in make signoff itself:

- A level's ``signoff run`` that does not pass exits with 1, and the top's
  run waited on the partitions' runs, so make left the top's run out when
  the bank's (at 1:19) and ``decode_pack``'s (at 2:15) failed; either would
  have been enough. The message of 556ba65 names ``decode_pack``'s alone.
- Revision B's top is synthesized on the partitions' views, which its
  synthesis rule did not name, so it started at once and stopped on the
  missing ``decode_pack_slow.lib``. Revision B's top ECO, its sign-off run
  and the top's part of ``handoff-B`` were left out with it; the
  partitions' part of ``handoff-B`` ran.

Commit 556ba65 mends both: a run that does not pass leaves its status in
``build/signoff/LEVEL.status`` and make signoff fails on it at the end, and
the rule names the views. The steps that the run had left out were then run
in the same clone at 556ba65 (the continuation, from 23:32), whose stage
keys equal d122e98's, so every stage of the first part stood. The top's
revision A run was started with the command line of its rule, so that the
partitions' runs did not run again.

2 Wall time
===========

The table condenses what ``flow/scripts/wall_times.py`` wrote from the run's stamps and
sign-off folders; times are h:mm from the start. The continuation's steps
start at 3:19.

============================================  =======  =======  =======
Step                                          Start    End      Minutes
============================================  =======  =======  =======
gather_bank synth                             0:00     0:01     1
decode_pack synth                             0:00     0:01     1
gather_bank floorplan to cts                  0:01     0:07     6
gather_bank grt                               0:07     0:19     12
decode_pack floorplan to cts                  0:01     0:19     18
decode_pack grt                               0:19     0:29     10
gather_bank route (three rounds)              0:19     1:02     43
gather_bank eco, final, views                 1:02     1:05     3
signoff run gather_bank                       1:05     1:19     14
gather_bank revision B ECO                    1:04     1:27     24
gather_bank revision B views, hand-off B      1:27     1:29     2
decode_pack route                             0:29     1:43     74
decode_pack eco, final, views                 1:43     1:53     10
signoff run decode_pack                       1:50     2:15     25
svd_top synth to grt                          1:53     2:01     8
svd_top route                                 2:01     2:23     23
svd_top eco (detour buffers, hold, rounds)    2:23     2:43     20
svd_top final, hand-off A                     2:43     2:47     4
Own checks after the final layouts            2:47     2:51     4
the top's lvs check alone (killed)            2:52     3:18     26
svd_top revision B synthesis and ECO          3:19     3:40     21
signoff run gather_bank.revb (again)          3:19     3:40     21
hand-off B of the top, scan of revision B     3:40     3:42     2
signoff run svd_top (all but lvs)             3:19     4:18     59
signoff run svd_top.revb (all but lvs)        4:23     5:15     52
============================================  =======  =======  =======

make reported 171 minutes for all but the top's ``lvs`` and 197 for the
whole. The continuation's runs shared cores 8 to 14 (the top's run, the
bank's revision B run again, since make runs a phony prerequisite again)
and then decode_pack's verification run (section 4), so its times are
longer than on a free machine: the top's run took 59 minutes, against 33.5
for top-22d's on 7 cores.

With the two faults mended, the top's sign-off run and its revision B ECO
start at the top's final layout (2:47). From this run's times, the top's
revision B run would end about 3:43 to 4:08 (21 minutes of ECO and 35 to
60 of sign-off, the range of the top's runs so far: 33.5 minutes for
top-22d's on 7 free cores, 59 minutes here on shared ones) and the top's
``lvs`` alone adds 26 minutes, so a whole make signoff takes about 4 h 10
min to 4 h 35 min. That is an estimate from the parts, within the 6 h goal;
a whole run of the mended make signoff has not been timed.

Memory: with ``decode_pack``'s route (30.6 GB at its peak) beside the
bank's revision B ECO and sign-off run, the machine held 42.9 GB of its 47
GB at 21:28. The out-of-memory score of the run's other processes was then
raised by hand to 600, so that the handler would take one of them rather
than ``decode_pack``'s route; none was taken. The top's ``lvs`` check alone
reached 48,955,464 kB (46.7 GiB) and was killed by the handler after 26
minutes, as on every earlier top layout (signoff/pending, ``svd_top:lvs``).

3 Results
=========

The table gives each level of the run against the run of record before it.

================================  ===================  ===================
Figure                            rel-1                Run before
================================  ===================  ===================
**decode_pack** verdict           FAIL: clocks         PASS (dp-7)
Setup / hold at SS / FF           +3.4 / +0.8 ps       +6.3 / +4.2 ps
Port skew at SS                   99.7 ps (2 of 1,591  25.6 ps
                                  registers)
Placed cells, SLVT                80,293, 1.5%         80,293, 1.4%
**gather_bank** verdict           FAIL: slack, clocks  FAIL (gb-27)
Overflow after the tree           979                  694
Markers after three rounds        15,436               22,115
Setup at SS                       -86.7 ps (76)        -56.3 ps (61)
Hold at FF                        -3.7 ps (6)          -54.4 ps (60)
Port skew at SS                   66.1 ps (59 of 458)  101.3 ps (22)
Clock slew at TT                  met                  281.5 ps (54 pins)
Slew at SS                        197 pins, 0.640 ns   260 pins, 0.486 ns
DRC markers, LVS shorts           1,468, 294           1,939, 310
Utilization, SLVT                 55.4%, 11.8%         55.4%, 13.6%
**svd_top** verdict               FAIL: routing,       FAIL (top-22d)
                                  levels
Routing                           clean                3 M6 shorts
DRC markers                       884                  1,194
Setup at SS                       -390.3 ps (34)       -330.1 ps (46)
Hold at FF / TT                   -35.4 ps (189) /     -26.2 ps (7) /
                                  -10.9 ps (6)         -6.3 ps (2)
Port skew at SS                   69.3 ps (1 of 546)   88.1 ps (17)
Clock slew at TT                  136.7 ps (7 pins)    123.6 ps (6 pins)
Slew at SS                        211 pins, 0.924 ns   204 pins, 1.093 ns
IR drop                           1.971%               1.972%
Placed cells of the top, SLVT     20,857, 2.5%         20,893, 2.1%
================================  ===================  ===================

- **decode_pack** fails only on port skew. Its CTS log reads ``1583 port
  registers, 13 beyond 25 ps of the mean, 11 moved, 2 left``: the port
  registers ``port_data[362]`` and ``port_data[371]`` of ``u_back/u_receive``
  found no leaf near the mean within the 20 um that ``port_skew.tcl`` has
  allowed since the bank's clock-slew fix (gb-27's 72 um move). dp-7 was
  built before that limit, and its farthest moves were 21.8 and 22.2 um,
  for the same two registers. Commit 134937d gives ``decode_pack`` a reach
  of 25 um (``flow/clock_route.mk``); the bank and the top keep 20 um.
  Section 4 gives the run that checks it.
- **The bank** is not gb-27: the scripts changed after gb-27 (among
  them the port registers' 20 um reach, the clock tree's cells kept out of
  the eco stage's threshold swaps, and the stitching without its removal of
  unloaded buffers), and the committed scripts give this layout.
  Its clock slew now passes, so the pending row ``gather_bank:clocks:slew/*``
  had nothing under it, which the check counts as a failure ("remove the
  row"); its slack check failed on an item without a row,
  ``output_setup/func/SS``, -0.5 ps at the output ``ret_data[61]``. Both
  rows are mended in signoff/pending.
- **The top** built on these partitions' views routes clean: the eco
  stage buffered 59 detoured nets and its last routing round left no
  marker, so the two routing rows in signoff/pending had nothing under
  them, and the ``levels`` check failed since the partitions' runs said
  FAIL. Its worst setup path is still ``dma_tvalid`` into the DMA beat clock
  gate's enable, 60 ps worse than top-22d's, and its hold misses at FF rose
  to 189 endpoints, all of them DMA port registers
  (``dma_tdata[193]`` to ``u_dma_ingress/bank_data[193]``, -35.4 ps); why
  they rose from top-22d's 7 was not examined.
- **Revision B**: the bank's ECO added 239 cells and the top's 179, both
  PASS against 300; the bank's revision B run ended OPEN, every failure
  under a row (setup -235.8 ps, hold -4.3 ps, 4,355 shorts, 1,543 DRC
  markers, 403 slew pins, 2 capacitance pins at the patch's cells);
  the scan shift passed at every level of revision B.
- **Own checks**: four-state, fairness, latency (11 cycles at RTL and on
  every final netlist) and the scan shift at every level passed. The
  final-layout check failed on the bank's utilization (55.4% against 52%)
  and passed the rest (the top's outline 394.0 by 263.5 um, 1.50:1, five
  channels, M7 share 34.5%, SLVT of the whole 6.0%). Flat timing failed:
  func SS setup -336.3 ps and hold -15.6 ps, func FF hold -58.4 ps, shift
  hold -20.0 ps at SS and -60.9 ps at FF, port latency spread 226.9 ps, with
  every loaded driver extracted.
- **Hand-off**: both revisions' views were written. The excerpt differs
  from top-22d's in the arcs of the new layouts (runs/handoff_views.rst,
  section 8), and ``abstract_m7.tcl`` found 65 reservations with no wire
  shape inside them.

The pictures ``runs/svd_top_routed.png`` and ``runs/gather_bank_routed.png``
are the routing images of the flow's final report
(``reports/.../final_routing.webp.png``) of top-rel1 and gb-rel1, scaled
to 512 and 521 pixels wide by ImageMagick's ``convert -resize``.

4 decode_pack with the 25 um reach (dp-8)
=========================================

dp-8 took the run's placed ``decode_pack`` and built it from the clock tree
by ``make final-decode_pack`` on 8 threads, on cores 8 to 14 to the global
route and 0 to 7 from the detailed route, in a clone of the commit that
first carried the 25 um reach (5d43cd3; the history was then reordered, so
that 556ba65 comes before it, and the change is 134937d). Its flow files
and stage keys are those of 134937d, so its stages up to placement are the
run's. Its CTS log gives the same 13 port-register moves as dp-7's, line for
line (``1583 port registers, 13 beyond 25 ps of the mean, 13 moved, 0
left``). Its detailed route took 71 minutes and left no marker, and its
``signoff run`` (24 minutes on cores 0 to 7) ended in **SIGNOFF PASS**
(26 checks passed): setup +10.2 ps, hold +2.4 ps, port skew 34.5 ps, 80,282
placed cells, IR drop 0.48%, no DRC marker. It is not dp-7: other stages'
scripts changed since (among them the eco stage, which no longer swaps the
clock tree's cells), and dp-8 has 11 fewer placed cells.
Its views were not written, so top-rel1 stands on dp-rel1's, and the own
final-layout check was not run on it. ``runs/decode_pack_routed.png`` is its
final report's routing image, scaled to 423 pixels wide.

5 Revision B's top
==================

The revision B top's sign-off run was started at 3:40 in the
continuation, after the top's revision B ECO, and stopped by hand after 26
minutes, when ``decode_pack``'s route for dp-8 and the two top runs
together left 4.9 GB free. Started again at 4:23 (00:36), it took 52
minutes on cores 8 to 14 beside dp-8's route and ended in SIGNOFF FAIL on
routing and levels alone: the two routing rows of top-22d-revb had nothing
under them, since top-rel1-revb routes clean, and ``decode_pack``'s run
said FAIL. Equivalence with the patched RTL, the frozen check (no change to
what ``[frozen]`` names), IR drop (1.971%), gate-level simulation and the
port buffers pass. Its misses are top-rel1's: setup -388.8 ps at 28
endpoints, hold -35.1 ps at FF at 185 and -10.3 ps at TT, port skew 69.5
ps, clock slew 136.8 ps at 7 pins, slew at 212 pins and 769 DRC markers.
The pending rows of revision B's top now follow this run.
