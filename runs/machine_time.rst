.. ===========================================================================
.. machine_time.rst : wall time of the long flow steps
.. ===========================================================================

=====================================
Wall time of the long flow steps
=====================================

1 decode_pack's detailed route
==============================

The record of dp-5 gives 3 h 14 min for ``decode_pack``'s detailed route.
dp-6 repeated the same routing work with the same scripts (the same
markers after each round, -0.9 ps of slack after the global route, 86,306
components) in 1 h 36 min, and dp-7 took 1 h 25 min. dp-5 ran with no
pinned cores while the bank's 70-minute global route and three whole
sign-off runs shared the machine, so the doubling is put down to sharing.
No log of dp-5 is left, so its thread count and neighbours are inferred
from the records, not measured. Every run since dp-6 is pinned
(``CPU_SET``). The table gives dp-7's rounds, from the router's own lines,
on 8 threads (754% of a core).

=========================  ==========  ==========  ===============
Step                       Wall time   CPU time    Markers after
=========================  ==========  ==========  ===============
Pin access                 3:59        31:50
Iteration 0                22:47       2:54:29     35,196
Iteration 1                23:59       3:04:33     6,284
Iteration 2                18:16       2:20:13     5,203
Iteration 3                11:10       1:24:50     354
Iteration 4                1:44        10:19       23
Iterations 5 to 7          1:27        8:28        1, 1, 0
=========================  ==========  ==========  ===============

Iterations 0 to 2 take 65 of the 79 minutes. In them the router rips up
and routes again every part of the block, so their time follows the size of
the block, not its markers. Most of iteration 0's markers were pin-access
rules on M2 (13,689 end-of-line keep-outs), not congestion: the global route
had no overflow, and its layers were at most 43% used. The route peaked at
29.8 GB of memory, so a second route of that size cannot run beside it on
this 47 GB machine. The bank's and the top's routes cost more CPU time for
each pin (67 and 90 s per 1,000 pins in iteration 0, against 35 s) because
of their congestion.

2 A whole sign-off run
======================

This section gives the steps as they were timed in separate runs before
the first whole run (section 4):
``decode_pack`` to GDS in about 3 h (detailed route 1 h 25 min on 8
threads), the bank to its global route in about 40 min on 4 threads
(gb-30, gb-31) and its three detailed-routing rounds in 44 min on 8 threads
(gb-27), the top to GDS in about 2 h on 5 to 8 threads (global route
48 min, detailed route 54 min, top-12), and each ``signoff run`` of a level
30 to 90 min, most of it DRC. With both partitions side by side on pinned
cores and the top after them, the whole would take about 7 h (estimate),
above the 6 h goal. The top's global route is the largest saving left: 25
rounds end at about the same overflow as 50 (top-14), and the committed
scripts run 25. A build of the committed top scripts (top-17a, 8 threads)
reached its tree in about 8 minutes and ran the 25 rounds in 14 min 15 s
(13 min 28 s on a second build of the same tree); the
same route with the global router's other engine (``-use_cugr``) took
9 s (runs/svd_top_third_route.rst, section 7). From that route, top-19's
detailed route took 29 min 9 s on 8 threads (five rounds, 17.0 GB at its
peak), against 54 minutes for top-12's two rounds, and its sign-off run
without ``lvs`` 30 minutes on 14 cores. The top's hold repair on the routed
database (top-20) adds 38 minutes to the eco stage on 8 threads, about 5
of them in repair and the rest in detailed routing's four rounds and the
extraction after them. top-20's sign-off without ``lvs`` took 52 minutes
on 8 cores, nearly all of it the DRC check, which runs beside the others.
With up to seven rounds (top-20r) the stage took 32.5 minutes on 8
threads, 27.6 of them in detailed routing's five rounds, and the sign-off
47 minutes on 7 cores. top-22d, rebuilt from its placement on 8 threads, took
about 3 minutes to its global route (the tree 1 min 54 s), 24 min 52 s for
detailed routing's five rounds, and 24 minutes for the eco stage,
its detour buffers and seven routing rounds included, and the final
report and GDS; its sign-off without ``lvs`` took 33.5 minutes on 7 cores,
and the top's revision B ECO on it 21 minutes on 8 threads. The top's LVS
alone on the machine ran 27 min 45 s before it was killed
(runs/svd_top_second_route.rst, section 4).

3 Revision B and the hand-off
=============================

Revision B adds these steps to ``make signoff``. The table gives each as it
last ran, on pinned cores beside other runs; the bank's ECO and views and
its sign-off run are those of gb-27-revb3, the top's ECO, ``make
handoff-B`` and the top's sign-off run those of top-20r-revb, and ``make
handoff-A`` that of top-20r.

=========================================  =======  ========
Step                                       Threads  Time
=========================================  =======  ========
bank ECO on gb-27, to its count            8        20 min
bank revision B views, three corners       8        1 min
top ECO on top-20r, five rounds, to count  8        32 min
``make handoff-A`` (top only, top-20r)      2        2 min
``make handoff-B`` (the top only)          1        2 min
``signoff run`` of the bank, revision B    4        13 min
``signoff run`` of the top, no ``lvs``     7        47 min
``signoff run --release`` of decode_pack   3        42 min
=========================================  =======  ========

With the two ECOs and revision B's runs, these steps added up to about
8 h when run one after another (estimate). Section 4 gives the first whole
run, side by side.

4 The first whole run
=====================

``make signoff`` ran from a clean clone of d122e98 with ``build/`` empty
(rel-1, runs/release_run.rst, which gives every step). Both partitions
ran side by side on 8 threads each (``decode_pack`` on cores 0 to 7, the
bank on 8 to 14), the top on 0 to 7 after them, and the sign-off runs on 8
to 14. The table gives the main times, from the run's stamps.

=====================================================  ==========
Part                                                   Wall time
=====================================================  ==========
``decode_pack`` to its views (detailed route 74 min)   1 h 53 min
Bank to its views (detailed route 43 min, 3 rounds)    1 h 5 min
Top from its synthesis to its final layout             53 min
Everything but the top's ``lvs`` (make's own count)    2 h 51 min
The top's ``lvs`` alone, killed at 46.7 GiB            26 min
Whole run                                              3 h 17 min
=====================================================  ==========

``decode_pack``'s detailed route took 74 minutes on 8 threads, against
dp-7's 85 and dp-5's 3 h 14 min. The run left out the top's sign-off run and
revision B's top, through two faults of make signoff that 556ba65 mends;
run afterwards, they took 59 minutes (the top's run, on cores shared with
other runs), 21 minutes (the top's ECO) and the top's revision B run
(runs/release_run.rst, section 5). With the faults mended these start at
the top's final layout, 2 h 47 min into the run, so a whole run would take
about 4 h 10 min to 4 h 35 min (estimate from the parts), within the 6 h
goal. That has not been timed as one run.

