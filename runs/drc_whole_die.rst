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

============================  ==========================  =====================  ======================
Layout                        Sign-off, ``--only drc``    Flow's deck, whole     Gaps under 18 nm
                              (36 of 110 windows)         die, beyond stock      (M1, M2, M3)
============================  ==========================  =====================  ======================
gb-rel3                       1,336 in 17 rules           11,132 in 20 rules     1,807 (140, 295, 1,372)
gb-rel3-revb                  1,512 in 16 rules           12,592 in 20 rules     1,965 (143, 369, 1,453)
decode_pack (dp-rel3 keys)    not completed               not completed          0 (sign-off and deck)
svd_top (top-rel3 keys)       not run                     not run                1,948 (deck alone)
============================  ==========================  =====================  ======================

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
- ``decode_pack``: the short-edge deck finds no gap, both in the sign-off's
  run and alone. The flow's deck over its whole die did not finish: after
  88 minutes, 10 of its 80 windows were done with four at a time, and the
  run was stopped, as was the sign-off's ``--only drc`` run (13 of 36
  windows after 90 minutes on one core). Its dp-rel3 verdict (SIGNOFF
  PASS, 0 DRC markers in its sample) stands unchanged by the new deck.
- The top: the deck alone gives 1,948 gaps, 1,810 of them inside the
  banks' cell (the bank's own) and M3 gaps at 69 places along
  ``decode_pack``'s north edge (x 193.0 to 210.9 um at y 220.058 um, 18 nm
  inside the partition's edge), each given once in the top cell and once
  in ``decode_pack``'s: the top's M3 wires pass the partition's M3 at its
  edge. The sign-off's run of the top and the flow's deck over its whole
  die were not run.

Times on this machine, with other runs beside them: the short-edge deck
takes about 30 s on the bank and 10 to 15 minutes on the top; the flow's
deck takes about 3 minutes a 20 um window of the bank (17 minutes for its
30 windows, four at a time), and ran over 20 minutes with 7 GB on one
rule before it was stopped when given the bank's whole die at once.

5 Open
======

- The faults are listed as misses in signoff/pending with these figures;
  none is repaired. Mending them needs the bank's routing to finish, the
  long-standing miss of the bank.
- ``make check-drc-whole`` is not fast enough for ``decode_pack`` and the
  top on this machine within a session; their whole-die figures of the
  flow's deck do not exist.
- The top's M3 gaps at ``decode_pack``'s north edge are not examined
  further.
- Rules that stock layouts break are not judged by the whole-die check;
  faults of those rules in the routing are counted but not judged.
