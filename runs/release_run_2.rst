.. ===========================================================================
.. release_run_2.rst : the second release run, with the shift SDC that
..                     times every register behind a clock gate
.. ===========================================================================

=======================================================
Release run rel-2: shift mode with every register timed
=======================================================

1 Run
=====

The run took a clean clone of 965e835 with ``build/`` empty and built the
layouts with ``make final-svd_top`` under make signoff's placement
(``decode_pack`` on cores 0 to 7, the bank on 8 to 14, the top on 0 to 7,
8 threads each), from 09:36. The session ended at 13:19 while the top was
in its eco stage, and the stage was run again from its routed database at
14:40 (27 minutes to the top's final layout). The clone was then brought to
1a1891e, whose stage keys for the layouts equal 965e835's, and ``make
signoff`` ran from 15:09 to 18:22 (193 minutes): revision B's ECOs and
views, both hand-offs, the five sign-off runs, the project's own checks and
the top's ``lvs`` check last. The runs are named rel-2: gb-rel2, dp-rel2
and top-rel2 for revision A, gb-rel2-revb and top-rel2-revb for revision B.

The machine was not free: the early runs, port-depth probes and bench
probes of sections 4 and 6 and one CI run shared it, and the partitions'
and revision B's sign-off runs shared cores 8 to 14. ``decode_pack``'s
detailed route took 103 minutes (74 in rel-1) and its sign-off run 49 (25).
The run therefore gives no time for a whole make signoff on a free
machine; its parts add to about 7 h 20 min here.

2 make signoff's verdict
========================

make signoff now judges each of its six runs by the last ``SIGNOFF`` line
of its log. This run ended as follows, and make exited with 2.

::

    signoff: the whole took 193 min (status 1)
    signoff: gather_bank: SIGNOFF FAIL
    signoff: decode_pack: SIGNOFF FAIL
    signoff: svd_top: SIGNOFF FAIL
    signoff: svd_top.lvs: no verdict (the run did not end)
    signoff: gather_bank.revb: SIGNOFF OPEN
    signoff: svd_top.revb: SIGNOFF FAIL
    signoff: NOT SIGNED OFF: no SIGNOFF PASS from gather_bank decode_pack svd_top svd_top.lvs gather_bank.revb svd_top.revb

The top's ``lvs`` check was killed by the out-of-memory handler after 33
minutes at 48,920,224 kB resident, in the check's own process, as in every
earlier run (signoff/pending, ``svd_top:lvs``). For its first 20 minutes the
flat timing check and a sign-off run of the top's timing (section 4) ran
beside it; its ``oom_score_adj`` had been set to 1000 so that the handler
would take it rather than them.

3 Results
=========

The bank and ``decode_pack`` were built again figure for figure: gb-rel2
equals gb-rel1 (stage keys unchanged since d122e98) and dp-rel2 equals dp-8
(the 25 um reach of 134937d). The top, built on dp-rel2's views instead of
dp-rel1's, differs from top-rel1. The top's timing figures below are from
its runs again with the shift SDC of c5080a9 (section 4); the rest are from
make signoff's runs.

================================  =====================  ===================
Figure                            rel-2                  rel-1
================================  =====================  ===================
**decode_pack** verdict           FAIL: electrical       FAIL: clocks
                                  (scan_en port buffer)
Setup / hold at SS / FF           +10.2 / +2.4 ps        +3.4 / +0.8 ps
Port skew at SS                   34.5 ps                99.7 ps
**gather_bank** verdict           FAIL: electrical       FAIL: slack, clocks
                                  (scan_en port buffer)
Setup at SS, hold at FF           -86.7 ps, -3.7 ps      the same
Routing markers, DRC, LVS shorts  14,797, 1,468, 294     the same
**svd_top** verdict               FAIL: routing,         FAIL: routing,
                                  electrical, levels     levels
Routing                           6 markers (shorts      clean
                                  with u_bank0)
DRC markers                       841                    884
Setup at SS                       -398.0 ps (49)         -390.3 ps (34)
Hold at FF / TT                   -16.7 ps (2) /         -35.4 ps (189) /
                                  -0.7 ps (1)            -10.9 ps (6)
Port skew at SS                   79.7 ps (19 of 546)    69.3 ps (1)
Clock slew at TT                  111.3 ps (7 pins)      136.7 ps (7 pins)
Slew at SS                        199 pins, 0.960 ns     211 pins, 0.924 ns
IR drop                           1.971%                 1.971%
**gather_bank.revb** verdict      OPEN                   OPEN
Setup at SS, hold at FF           -245.7 ps, -4.7 ps     -235.8 ps, -4.3 ps
**svd_top.revb** verdict          FAIL: levels           FAIL: routing,
                                                         levels
Setup at SS, hold at FF           -397.3 ps, -15.6 ps    -388.8 ps, -35.1 ps
================================  =====================  ===================

- **The scan_en port buffer** fails at every level. The scan-out gates,
  which hold each ``scan_out`` at 0 in functional mode, take ``scan_en``
  from its port's own net, beside the port buffer that feeds the rest
  (``flow/scripts/scan_stitch.tcl``). The check passes over a constant port,
  so the miss stood unseen while the shift SDC held ``scan_en`` at its port.
  It needs the gates behind the port buffer and the layouts built again
  from the clock tree, which this run did not do.
- **The top's routing** keeps 6 markers, shorts of ``net5130`` and
  ``net5214`` with ``u_bank0``'s obstruction, which the eco stage's last
  routing round left (``eco_repair: routing markers after the repair: 6``).
  They were not repaired.
- **Revision B**: the bank's ECO added 239 cells and the top's 179. The
  revision B rows of signoff/pending now name their items; narrowed, they
  leave two misses that the old ``gather_bank.revb:electrical:*`` row had
  covered without naming: the ``scan_en`` port buffer and, in shift mode,
  the scan-enable buffer ``place5655/Y`` at 99.1 fF against 92.16 fF, whose
  net the ECO's new flip-flops join. Both now have rows.
- **Own checks**: four-state, fairness, latency (11 cycles) and the scan
  shift passed. The final-layout check failed on the bank's utilization
  (55.4% against 52%) alone. Flat timing with c5080a9's shift SDC: func SS
  setup -415.2 ps and hold -61.0 ps, func FF hold -60.3 ps, shift hold -61.0
  ps at SS and -60.3 ps at FF, shift setup +30.7 ps; with 1a1891e's it had
  shift setup -3,954.6 ps, the path of section 4.
- **Hand-off**: both revisions' views were written, from 1a1891e's SDCs;
  ``abstract_m7.tcl`` found 65 reservations with no wire inside them.

``runs/svd_top_routed.png`` is top-rel2's routing image from the flow's
final report, scaled to 512 pixels wide by ImageMagick's ``convert
-resize``; the bank's and ``decode_pack``'s pictures stand, since their
layouts are unchanged.

4 Shift mode with every register timed
======================================

Before 374e4f7 the shift SDCs held ``scan_en`` at 1 at its port. The
constant reached the SE pin of every ``ICGx1_ASAP7_75t_L``, whose
unconditional CLK to GCLK arc is then disabled, and whose conditional arc
is characterised for the falling edge only, so the registers behind the
gates took no rising clock in shift mode. The SDCs now hold ``scan_en`` at
1 on the scan flip-flops' SE pins and, at the top, on the partitions'
``scan_en`` pins, leave the gates' SE free and time ``scan_en`` into them as
an input.

- ``signoff run --early`` on rel-2's placements passed lock, placement,
  exceptions, constrained and sdc at every level; ``decode_pack`` times
  66,272 endpoints, the 56 gates' SE among them. A first try that released
  the gates' SE with ``set_logic_dc`` left those 56 pins unconstrained and
  failed the constrained check.
- In rel-2's sign-off runs the partitions' shift hold matches their
  functional hold (``decode_pack`` +2.4 ps at FF, the bank the same -3.7 ps
  scan link as before): the gated registers' shift hops add no miss.
- The top's run at 1a1891e failed output setup in shift mode by -4,055.8
  ps at SS: ``scan_en`` to ``scan_out[2]``, chain 2's port, which is timed
  against ``apb_clk``, so the clk-referenced ``scan_en`` reached it only
  under the APB handshake's 1 ns bound. Commit c5080a9 holds ``scan_en`` at
  1 on the scan-out gates as well. On top-rel2 in OpenSTA the 15 gates'
  pins are held and ``scan_out[2]`` meets setup by 7.67 ns and hold by 0.23
  ns, and the top's runs of both revisions were run again at c5080a9 with
  ``--only lock,corners,parasitics,slack,clocks,electrical,exceptions,
  constrained,sdc,levels`` (and ``frozen`` for revision B), 4 and 5 minutes
  on cores 0 to 7 and 8 to 14: no output setup miss is left, and every
  other item is as in make signoff's runs.
- The hand-off SDC of each level carries one ``set_case_analysis`` per
  held pin (1,814 commands in the bank's shift SDC written from gb-rel2).

5 Reruns of this record
=======================

The layouts rebuild from 965e835 or any later commit with the same stage
keys (1a1891e and c5080a9 included). The top's timing figures need
c5080a9's shift SDC; the hand-off of this run was written from 1a1891e's.

6 Interface checks behind the documents
=======================================

The interface specification and the integration notes quote the probes
below, kept in runs/trials.

- ``port_depth.tcl`` counted cells between each port and its first or
  last register on rel-2's synthesized netlists at SS: ``dma_tvalid``,
  ``dma_tlast``, ``view_tvalid`` and ``view_tlast`` up to 5 cells,
  ``view_tkeep`` 3, ``offs_tready`` 6 (73 paths), ``data_tready`` 1;
  every other partition input at most 1 (the synchronous reset); the
  ``data_*`` outputs up to 6 cells after their registers, the other
  partition outputs at most 2. The count takes the worst path per endpoint,
  so a deeper but faster path is not counted.
- ``interface_probes.sh`` ran two bench probes with Verilator on the RTL:
  every half became FREE no later than its batch's ``data_tlast`` beat in
  269 batches of seven runs (seed 1), and with the scoreboard reset 9
  cycles after ``rst_n`` falls, the 45 output beats that transferred in
  that window in ``reset_core`` and ``reset_both`` at seeds 1 to 6 all
  matched the expected streams. With ``BAD=1`` both probes failed on a
  broken copy of the RTL (a release that waits for an idle data stream,
  and data inverted while ``rst_n`` is low), as they must.
