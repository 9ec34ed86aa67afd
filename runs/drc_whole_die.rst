.. ===========================================================================
.. drc_whole_die.rst : the kit's rules over the whole die, and M1 to M3 gaps
..                     at short edges
.. ===========================================================================

=====================================================
DRC over the whole die and gaps at short edges
=====================================================

1 What the sign-off's drc check leaves out
==========================================

Two limits of the sign-off's ``drc`` check let faults of the bank's layout
pass unseen:

- On a die of more than 36 windows of 10 um it runs the flow's KLayout deck
  on a sample of them: 36 of the bank's 110 windows (its note in every
  run). ``--seed`` draws another sample.
- The flow's deck measures M1.S.1, M2.S.1 and M3.S.1 on polygons and drops
  every marker that touches an edge of 36 nm or less; S.2 to S.6 drop
  markers by filters of the same kind. A gap under 18 nm that ends at a
  short edge, such as the 18 nm line end of a wire, is therefore dropped
  by all of them. ``tests/cases/drc_cases.py`` writes such gaps (two M1
  wires of 400 nm with 15 nm between their long sides, the same on M2, a
  15 nm notch in M3, and a line end 15 nm from a wire's side): the flow's
  deck marks none of them.

2 The checks added
==================

- ``flow/checks/drc_short_edges.drc`` marks every M1, M2 and M3 gap under
  18 nm, at edges of any length, under the name S.1 of its layer. Every
  sign-off configuration runs it through ``decks.own`` (items
  ``own/drc_short_edges/M1.S.1`` and so on), and the sign-off runs it on
  the whole GDS, not on the sampled windows. It finds no gap on the
  flow's stock design ``gcd`` and none on the kit's cells on their own.
  The larger gaps that S.2 to S.5 ask at short edges (25 to 31 nm) are
  not measured: measured on edges, the kit's cells alone break them on
  ``gcd`` (179 markers of M1.S.2).
- ``make check-drc-whole`` (``flow/checks/drc_whole.py``, part of ``make
  signoff``) runs the flow's deck on every window of a tiling of each final
  GDS (20 um, cut flat with a 1 um halo, a marker counted in the window
  that holds its centre) and the short-edge deck on the whole die, and
  fails on any marker except those of rules that stock layouts break too:
  the flow's design ``gcd`` and every cell of the kit's L, R and SL
  libraries on its own, checked the same way
  (``flow/checks/drc_stock_rules.txt``, written by ``make
  drc-stock-rules``: 16 rules).
- ``make check-drc-whole-fails`` (in ``make ci``) sees the check refuse the
  bad case (M1.S.1 twice, M2.S.1, M3.S.1 and an M6 bend) and a missing GDS,
  and pass the same shapes at 18 nm and 40 nm.

3 Layouts
=========

The layouts were rebuilt from a clean checkout of 7ebd344 (``make
final-gather_bank``, ``eco-revb-gather_bank``, ``final-decode_pack`` and
``final-svd_top``, 8 threads each), with the stage keys of rel-3
(runs/release_run_3.rst): the bank's router again left 15,782 markers
after its third round, and revision B's ECO added 239 cells. They are
called gb-rel3 and gb-rel3-revb below, as in rel-3.

4 Results
=========

==================  ==============================  ==============================  ==========================
Layout              Sign-off, ``--only drc``,       Flow's deck over every window   Gaps under 18 nm
                    windows of 10 um                of 20 um, beyond stock          (M1, M2, M3)
==================  ==============================  ==============================  ==========================
gb-rel3             1,336 in 17 rules (sample of    11,132 in 20 rules (all 30      1,807 (140, 295, 1,372)
                    36 of 110 windows)              windows)
gb-rel3-revb        1,512 in 16 rules (sample of    12,592 in 20 rules (all 30      1,965 (143, 369, 1,453)
                    36 of 110 windows)              windows)
decode_pack         stopped after 14 min with 13    stopped after 14 min with 10    0 (deck alone, and the
(dp-rel3 keys)      of its 61 windows checked; no   of 80 windows checked: 326      sign-off's own-deck step)
                    verdict                         markers in 4 rules there
svd_top             stopped after 42 min with 69    not started                     1,948 (deck alone, and the
(top-rel3 keys)     of its 216 windows checked; no                                  sign-off's own-deck step)
                    verdict
==================  ==============================  ==============================  ==========================

A sample of the sign-off's ``drc`` check holds 36 windows or a fifth of
the die's, whichever is more: 36 of the bank's 110, 61 of
``decode_pack``'s 304 and 216 of the top's 1,080. "Beyond stock" leaves
out the 16 rules of ``flow/checks/drc_stock_rules.txt``; the sign-off's
own list of rules that stock blocks break is wider (among others M1.S.6
and M4 to M7 S.3 to S.5), so a marker counted here may be one that the
sign-off counts as stock and does not judge.

The gap counts are the sign-off's; ``make check-drc-whole`` counts 1,810
and 1,967 for the bank (M3 1,375 and 1,455), a difference whose cause was
not examined. Every M1 to M3 place reported against 7f043bd's layouts is
among the markers:
M1 at (1.859, 91.458) and (80.666, 43.100) um, M3 at (6.921, 88.536),
(8.397, 89.364), (2.627, 88.020), (32.867, 63.180), (28.845, 80.667) and
(28.730, 83.454) um, and M2 at (29.079, 1.935) um.

- The bank: every gap lies in the top cell's routing, none in a cell.
  Most lie in the band above the macros (y 85 to 95 um, where the queue,
  the credits and every port stand) and in the channels between the macro
  pairs, where the detailed router stopped with its 15,782 markers and
  3,214 shorts. The whole-die count of the flow's deck is mostly M4.S.5
  (6,995) and M5.S.5 (1,794), then M4.S.2 (830), M5.S.2 (346) and
  M4.AUX.3 (264). They are faults of the unfinished routing, the bank's
  long-standing miss, and are not repaired here.
- Revision B adds four M6.AUX.3 markers near x 71 um, at (70.933, 67.528),
  (71.029, 58.888), (71.267, 58.888) and (71.603, 67.528) um, where M6
  bends were reported at (71.125, 58.888) and (71.603, 58.888) um. At (71.029, 58.888)
  and (71.267, 58.888) um two signal vias of V5 and their M6 wire, which the
  ECO's two routing rounds left, overlap the M6 supply strap at y 58.600 to
  58.888 um by 8 nm: a bend of the merged M6 and a short with the supply.
- ``decode_pack``: the short-edge deck finds no gap, run alone and in
  the own-deck step of a sign-off ``--only drc`` run. That sign-off run and
  ``make check-drc-whole-decode_pack`` were started side by side at 18:43
  UTC on 2026-12-29 and both stopped at 18:57, when the top's runs began,
  so neither gave a verdict:

  - The sign-off's run had cut its sample of 61 windows and checked 13 of
    them, one at a time.
  - The whole-die check had cut the die into 80 windows of 20 um and
    checked 10 of them, four at a time: the south row, y 0 to 20 um. In
    those 10 windows the flow's deck gives 326 markers of four rules beyond
    the project's stock list: M4.S.5 (202), M1.S.6 (114), M4.S.3 (9) and
    M4.S.4 (1). The sign-off counts all four rules as stock, so they do not
    bear on its verdict; the project's check judges them, so it would fail
    ``decode_pack`` on them.

  ``decode_pack``'s verdict is dp-rel3's (runs/release_run_3.rst): SIGNOFF
  PASS, with no DRC marker in its sample of 61 windows, under the sign-off
  configuration of ac4966f, which did not yet run the short-edge deck
  (ce24777 added it). No whole sign-off run of ``decode_pack`` under the
  present configuration exists.
- The top: the deck alone gives 1,948 gaps, 1,810 of them inside the
  banks' cell (the bank's own) and M3 gaps at 69 places along
  ``decode_pack``'s north edge (x 193.0 to 210.9 um at y 220.058 um, 18 nm
  inside the partition's edge), each given once in the top cell and once
  in ``decode_pack``'s: the top's M3 wires pass the partition's M3 at its
  edge. A sign-off ``--only drc`` run of the top was started at 19:14 UTC
  on 2026-12-29; its own-deck step wrote the same 1,948 markers by 19:25,
  it had cut its sample of 216 windows by 19:40, and it was stopped at
  19:56, after 42 minutes, with 69 windows checked (seven at a time) and
  seven under way. It gave no verdict, so the top's last sign-off DRC
  figure remains top-rel3's: 954 markers in 11 rules
  (runs/release_run_3.rst). ``make check-drc-whole-svd_top``, the flow's
  deck over the top's whole die, was not started.

Times on this machine, with other runs beside them: the short-edge deck
takes about 30 s on the bank, under 3 minutes on ``decode_pack`` and about
11 minutes on the top; the flow's deck takes about 3 minutes a 20 um
window of the bank (17 minutes for its 30 windows, four at a time) and
1.6 to 5.5 minutes a 20 um window of ``decode_pack``'s south row (four
at a time), and ran over 20 minutes with 7 GB on one rule before it was stopped
when given the bank's whole die at once. The sign-off's drc check took
about 45 s a 10 um window of ``decode_pack`` (one at a time) and about 100
s a 10 um window of the top (seven at a time).

5 Open
======

- The faults are listed as misses in signoff/pending with these figures;
  none is repaired. Mending them needs the bank's routing to finish, the
  long-standing miss of the bank.
- No whole-die figure of the flow's deck exists for ``decode_pack`` or the
  top: ``decode_pack``'s run was stopped after 10 of its 80 windows and
  the top's was not started. At the pace of the stopped run (10 windows
  in 13 minutes), ``decode_pack``'s 80 windows would take about 1 h 45 min
  four at a time (an estimate, not measured).
- ``make check-drc-whole`` judges rules that the sign-off counts as stock
  (M1.S.6, M4.S.3 to M4.S.5 among them); on ``decode_pack``'s south row it
  marks 326 such markers, so ``make signoff``'s own check would fail
  ``decode_pack`` where its sign-off passes. Whether the rest of its die
  adds others is not known.
- No sign-off run of ``decode_pack`` or the top with the short-edge deck
  reached a verdict.
- The top's M3 gaps at ``decode_pack``'s north edge are not examined
  further.
- Rules that stock layouts break are not judged by the whole-die check;
  faults of those rules in the routing are counted but not judged.
