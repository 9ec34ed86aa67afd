.. ===========================================================================
.. decode_pack_signoff.rst : decode_pack to GDS and its whole sign-off run (dp-6)
.. ===========================================================================

===============================================
decode_pack: routed, repaired and signed (dp-6)
===============================================

1 Flow
======

dp-6 rebuilt decode_pack from a clean build folder with the scripts of dp-5,
on 8 threads. The tree inserted 5,015 hold buffers and left setup at
-1.6 ps and hold at +9.8 ps. Global routing had no overflow, and detailed
routing ended clean after 1 h 36 min::

    [INFO DRT-0199]   Number of violations = 36196.     (round 0)
    [INFO DRT-0199]   Number of violations = 0.

The routed database then read as dp-5 had at sign-off, setup -12.24 ps
with a TNS of -19.34 ps, and hold +1.48 ps.

2 Threshold swaps
=================

``repair_timing`` on the routed database stopped with RSZ-0074 or a
segmentation fault inside the incremental global router, whatever its
parasitic source. The eco stage therefore swaps the cells of each path
within 5 ps of failing setup to the next faster flavour of the same
outline (RVT to LVT to SLVT), which keeps every wire, and undoes any swap
that leaves hold under 2 ps at the fast corner::

    [INFO FLW-0041] ECO round 1: 14 endpoints within the margin, 148 cells swapped
    [INFO FLW-0041] ECO round 2: 7 endpoints within the margin, 66 cells swapped
    [INFO FLW-0042] ECO swapped 174 cells to a faster flavour, 0 undone for hold
    worst slack max 12.05
    worst slack min 5.25

The first version wrote the database after ``extract_parasitics``, which
drops the router's patches. Sign-off then found 19,836 minimum-area and
some 8,000 corner-spacing markers in ``routing``, 15,493
``V1.M2.EN.2`` markers in ``drc`` and 14 wires missing from the GDS in
``lvs``. The stage now extracts in one session and writes the list of
swaps, and ``eco_apply.tcl`` makes them on a fresh copy of the routed
database. All three checks pass on the result.

3 Sign-off
==========

The whole run (``signoff run signoff/decode_pack.toml --record``) passes
every check but two, electrical and clocks. The table gives the figures.

=======================  ===============================================
Figure                   dp-6
=======================  ===============================================
Setup, func, SS          +12.0 ps
Hold, FF                 +5.2 ps
Timed endpoints          66,224
Cells after routing      83,189
Utilization              47.3% (target 46%)
SLVT share               1.3%
Power                    59.2 mW
Routing, DRC, LVS        pass (DRC on 61 of 304 windows)
Bench, coverage          14 of 14 and 3 of 3 items
Mutants                  pass, survivors 11, 23 and 27
=======================  ===============================================

Three items miss and stand in ``signoff/pending``:

* ``electrical`` slew: 45 pins over 0.32 ns at SS, worst 0.365 ns at
  ``u_back/u_receive/_6798_/A1``. The FF figure is almost the same, so the
  nets are wire-bound. The SDCs set no transition limit, so the flow
  repaired only to Liberty's.
* ``electrical`` port buffers: the 8 ``scan_out`` ports are driven by the
  AND gates with ``scan_en`` that the scan stitching adds.
* ``clocks`` port skew: 51.9 ps against at most 50 ps at 11 of 1,590 port
  registers.

The structure check passes once the four constant ``offs_tkeep`` bits and
the unread ``scan_mode`` are listed under ``[[allow]]`` with their reasons.
The project's own scripts pass on this layout: ``make check-final-decode_pack``
(utilization 47.3%, SLVT 1.3%) and ``make check-scan-decode_pack`` (8 chains
of 2,018 flip-flops). Flat timing needs the other levels and has not run.

4 dp-7: the three misses fixed
==============================

dp-7 rebuilt decode_pack from its floorplan with three changes to the
scripts: a ``BUFx2`` after each ``scan_out`` AND gate, ``SLEW_MARGIN`` of
20, and ``port_skew.tcl`` after the tree. The last moved 13 port registers
that the placement estimate put more than 25 ps from the mean, among them
``u_back/u_receive/port_data[346]`` at +59 ps, to leaves near the mean. The
HB delay cells were free for the hold repair after the tree (460 hold
buffers). The run keyed its floorplan on a ``plan.tcl`` that still held an
unused bank channel setting and the top's outline lines, which later moved
to ``plan_svd_top.tcl``. Nothing that decode_pack reads differs.

Detailed routing ended with 0 violations after 1 h 25 min on 8 threads. The
eco stage took setup from -6.32 ps to +6.27 ps with 135 swaps (5 undone
for hold). The whole ``signoff run`` then failed only on the three pending
rows, under which nothing failed any more::

    electrical  pending/slew/*        nothing fails under the pending row decode_pack:electrical:slew/*: remove the row
    electrical  pending/port_buffers  nothing fails under the pending row decode_pack:electrical:port_buffers: remove the row
    clocks      pending/port_skew/... nothing fails under the pending row decode_pack:clocks:port_skew/func/SS/clk: remove the row

The rows were removed and the whole run repeated on the same layout
(section 5). The table compares the two layouts.

=======================  ======================  ======================
Figure                   dp-6                    dp-7
=======================  ======================  ======================
Setup, func, SS          +12.0 ps                +6.3 ps
Hold, FF                 +5.2 ps                 +4.2 ps
Worst slew, SS           0.365 ns (45 over)      0.291 ns (none over)
Port-register skew, SS   51.9 ps (11 over)       25.6 ps (none over)
Port buffers             8 ``scan_out`` without  all ports buffered
Placed cells             83,189                  80,293
Cell area                12,518 um2              12,374 um2
Utilization (own check)  47.3%                   46.8%
SLVT share               1.3%                    1.4%
Power                    59.2 mW                 58.9 mW
=======================  ======================  ======================

``make check-final-decode_pack`` passes (utilization 46.8% against 46%, SLVT
1,152 of 80,293 cells) and the scan shift simulation passes through the 8
chains of 2,018 flip-flops of the final netlist.

5 Sign-off
==========

With the three rows gone, the whole ``signoff run --record`` on the dp-7
layout ended::

    SIGNOFF PASS decode_pack: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup is +6.3 ps at SS and hold +4.2 ps at FF over 66,224 endpoints, in
both modes. DRC ran on 61 of the die's 304 windows, and 26,313 markers in
14 rules that stock blocks break too were not judged. The figures stand in
``runs/signoff.csv``.

