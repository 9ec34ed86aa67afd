.. ===========================================================================
.. coverage.rst : line and branch coverage of every level
.. ===========================================================================

=====================================
Line and branch coverage, RTL freeze
=====================================

1 Result
========

The sign-off's coverage check simulates the eleven runs of the top-level
bench on the RTL with Verilator line coverage, and counts the lines and
branches of each level's own modules (a module's instances count once). The
bar is 90% of both. Every level was at 100% before any change, so the bench,
the RTL and the configurations were left as they were. The table gives the
figures at each level.

============  =====================  ===================  =====================  ===================
Level         Lines before           Branches before      Lines after            Branches after
============  =====================  ===================  =====================  ===================
gather_bank   100% (213 of 213)      100% (80 of 80)      100% (213 of 213)      100% (80 of 80)
decode_pack   100% (743 of 743)      100% (321 of 321)    100% (743 of 743)      100% (321 of 321)
svd_top       100% (1,172 of 1,172)  100% (479 of 479)    100% (1,172 of 1,172)  100% (479 of 479)
============  =====================  ===================  =====================  ===================

The "before" figures come from
``signoff run signoff/LEVEL.toml --only coverage -j 3`` on an export of
commit d254c30, and the "after" figures from the CI recipe below, run on the
current RTL, whose scan ports have since grown to 15 chains. The counts did
not move. Each level's ``coverage/uncovered.txt`` is empty. At ``decode_pack``
and ``svd_top`` the check left out two points of the constant function
``tail_of`` in ``dp_packer_order``, as its rules say::

    PASS  coverage     3 of 3 items passed, 80 s
    note: 2 points in constant functions, or in code that constants switch off, are not counted

2 Margin between runs
=====================

The coverage data of each run at the top level was read apart, with the
instances of a module merged, to see whether any line rests on one run
alone. The table gives how many of the 666 points each number of runs
reaches.

============  ======
Runs          Points
============  ======
0             2
1             2
2             2
6             1
8 to 10       68
11            591
============  ======

The two points reached by no run are the constant function above. The two
points reached by one run are the ``ID`` write branch in ``svd_apb_port``
(``test=apb``) and the scan-mode bypass in ``svd_reset_sync``
(``test=reset_core``). Both are checked by those runs, so the figures do not
depend on a run that only toggles code.

3 Exclusions
============

No ``[[coverage.exclude]]`` entry was needed. Since an exclusion must match
something, none was added.

4 CI
====

``ci-bench`` in ``flow/ci.mk`` now runs
``--only lock,design,bench,coverage`` at each level, one coverage run per
level. Within one invocation the coverage build and runs share the job
slots with the bench runs. Timed on ``gather_bank`` with ``-j 3``, the
following figures were measured.

====================================  ========
Checks                                Wall s
====================================  ========
lock, design, bench                   76.5
lock, design, bench, coverage         122.6
coverage alone                        68 to 80
====================================  ========

Over the three levels, ``make ci-bench SIGNOFF_JOBS=3`` took 344 s, against
206 s for the same loop without coverage. CI runs ``ci-bench`` beside the
mutation check and the placements, so the added 138 s lengthen CI only if
``ci-bench`` becomes its longest branch.

5 Mutants after the change
==========================

``signoff run signoff/svd_top.toml --only mutants -j 3`` still passes, with
the same two survivors that the mutation record describes (the lane
hand-off in ``dp_reqgen`` and the ``views_done`` flag in
``svd_half_control``)::

    PASS  mutants      2 of 2 items passed, 659 s
    all      93.3% (at least 85), 28 of 30 caught, 1 set aside
    control  100% (at least 70), 20 of 20 caught

6 What was not checked
======================

Line and branch coverage merge instances, so the four banks count as one, as
do the two reset synchronizers. Toggle and expression coverage were not
measured, since the bar does not ask for them. The runs use their default
seed. The figures are for revision A. The ``malformed`` directed case belongs
to revision B and was left out by every run, so the revision B patch will
need its own coverage run.
