.. ===========================================================================
.. release_run_3.rst : the layouts rebuilt with the scan-out gates behind
..                     the scan_en port buffer
.. ===========================================================================

==========================================================
Run rel-3: scan-out gates behind the scan_en port buffer
==========================================================

1 Run
=====

Commit c7b45f9 connects the scan-out gates, which hold each ``scan_out`` at
0 in functional mode, to the output of the ``scan_en`` port buffer instead
of the port's own net (``flow/scripts/scan_stitch.tcl``), and stops with
an error if the port does not drive a single buffer. Commit 6530430 (one
round since 26170b8) routes again, from new guides, the nets named by any
marker that the top's hold-repair routing leaves.

The layouts were built at 26170b8 in the clone of rel-2, whose placements
have the same stage keys: ``decode_pack`` and the bank from their clock
trees (``make views-decode_pack views-gather_bank``, cores 0 to 7 and 8 to
14, 8 threads each), then the top from synthesis on their views (``make
final-svd_top``, cores 0 to 7). Their stitch printed ``scan_stitch:
scan-out gates on net834, behind input835`` for ``decode_pack``. The
layouts are dp-rel3, gb-rel3 and top-rel3; revision B's ECOs on them are
gb-rel3-revb and top-rel3-revb. ``decode_pack``'s detailed route took 1 h
44 min (8 threads, with the bank's routing beside it), the bank's 1 h 13
min, the top's 29 min.

The sign-off runs used make signoff's commands one by one (``make
signoff-gather_bank``, ``signoff-decode_pack``, ``signoff-gather_bank.revb``
and, for the top, the same ``signoff run`` lines), not ``make signoff`` as
a whole. The partitions' runs were run again after signoff/pending lost
the rows that no longer had a miss (ac4966f): ``decode_pack``'s first run
failed only on its stale port-buffer row.

2 Results
=========

==================================  =======================  =====================
Figure                              rel-3                    rel-2
==================================  =======================  =====================
**decode_pack** verdict             **SIGNOFF PASS**         FAIL: electrical
                                    (26 checks, 30 min)      (scan_en port buffer)
Setup / hold at SS / FF             +12.2 / +0.9 ps          +10.2 / +2.4 ps
Port skew at SS                     36.0 ps                  34.5 ps
Routing, DRC markers                0, 0                     0, 0
**gather_bank** verdict             OPEN                     FAIL: electrical
Setup at SS, hold at FF             -119.7 ps, -4.0 ps       -86.7 ps, -3.7 ps
Routing markers, DRC, LVS shorts    15,201, 1,336, 312       14,797, 1,468, 294
Port skew at SS, slew pins at SS    59.5 ps, 256             66.1 ps, 197
**gather_bank.revb** verdict        OPEN                     OPEN
Setup at SS, hold at FF             -209.6 ps, -4.6 ps       -245.7 ps, -4.7 ps
Routing markers                     18,707                   18,495
==================================  =======================  =====================

- **The scan_en port buffer** passes at both partitions and in the bank's
  revision B. The scan shift simulation passed on the final netlists of
  ``decode_pack`` (8 chains), the bank (1 chain) and the top (3 chains,
  with the partitions as models of their chains).
- **decode_pack** is signed off: dp-rel3 passes every check of its
  configuration (lock is N/A in the clone, which has no locked copy beside
  it; frozen, antenna, rebuilt, levels, goals, faults and record have
  nothing to judge). Its detailed route ended with 0 markers.
- **The bank** keeps the unfinished routing of every earlier run: an
  overflow of 1,072 after the tree (979 in rel-2), 15,782 markers after
  the router's third round. With the rows that ac4966f narrowed, its runs
  of both revisions end OPEN.
- **The top's routing retry** did not mend its shorts. The hold repair's
  routing left 5 markers, all of one net, ``net5033``, with ``u_bank0``'s
  obstruction near (110.3, 145.9) um; the retry routed that net again from
  new guides in 20 minutes of detailed routing and left 6, the same net
  and the same obstruction on M2 to M6. The place lies where rel-2's 6
  shorts lay (110.2 to 110.5, 146.4 to 148.0 um), at ``u_bank0``'s edge,
  so the cause is the pin or obstruction there, not the guides; it was
  not examined further. The flow's own timing after the repair: setup
  -392.8 ps at the slow corner, hold -18.5 ps at the fast one (52
  endpoints).
- **Revision B at the top** was not built: ``make eco-revb-svd_top`` on
  top-rel3 stopped in its detailed route after about 17 minutes with
  DRT-1231, ``Pin u_base_table0/g_row[10].entry[5]$_DFF_P_/D does not
  have access point``, a cell that the ECO does not touch. So make signoff
  would stop there too (signoff/pending, ``eco_revb_svd_top``), and the top's
  revision B figures are still top-rel2-revb's.
- **The top** (top-rel3): its first sign-off run, at ac4966f, failed output
  setup in shift mode at ``scan_out[2]`` by -4.11 ns again: the shift SDC
  found the scan-out gates among the loads of the ``scan_en`` port net,
  where c7b45f9 no longer puts them. d0b3840 names the gates' B pins, and
  a run of the timing, electrical and levels checks on top-rel3 with that
  SDC (``--only lock,corners,parasitics,slack,clocks,electrical,exceptions,
  constrained,sdc,levels``) left no output-setup miss: setup -397.1 ps at
  SS (165 endpoints, ``dma_tvalid`` into the DMA beat clock gate), -226.7 ps
  at TT and -134.6 ps at FF; hold -15.7 ps at FF (52 endpoints,
  ``dma_tdata[104]``); port skew 71.9 ps at SS; clock slew 176.0 ps at TT
  (``u_req_crossbar/req_addr[39]``); 203 slew pins at SS, the worst the
  detour buffers' inputs at 1.026 ns; the port buffer passes. Its other
  failures were the rows that ac4966f and the next commit removed. The
  first run's other checks: routing 1 marker in the sign-off's count (the
  short above), IR drop, equivalence, gate-level simulation, bench,
  coverage, crossings, placement and IR drop (1.971%) pass; DRC 954
  markers in 11 rules, most at the east banks' pin edges as before (401
  M4.S.2, 176 M4.AUX.3; top-rel2: 841).
- **The top's lvs**, tried again on top-rel3 with only the scan shift
  simulations beside it, was killed by the out-of-memory handler after 29
  minutes at 48,964,032 kB resident (46.7 GiB), as in every earlier try.

``runs/svd_top_routed.png`` and ``runs/decode_pack_routed.png`` are the
flow's final routing images of top-rel3 and dp-rel3, scaled to 512 pixels
wide by ImageMagick's ``convert -resize``.

3 Reruns of this record
=======================

The layouts rebuild from 26170b8 or any later commit with the same stage
keys. signoff/pending changes no layout.
