.. ===========================================================================
.. revision_b_eco.rst : revision B as an ECO on the routed databases
.. ===========================================================================

==========================================
Revision B ECO on the routed databases
==========================================

1 Stage
=======

Revision B (bank fairness and malformed views, specification, section 9) is
applied to each level's final routed database by ``make eco-revb-LEVEL``
(``flow/eco_revb.mk``, ``flow/scripts/eco_revb.tcl``). The stage writes to
``build/flow/LEVEL/revb/`` and never into the level's own results. It runs
the following steps.

1. The patched copy of the RTL from ``make revb-sources`` is synthesized by
   the flow's own synthesis (``do-yosys`` with the level's settings and the
   synthesis cell list). Its ``1_2_yosys.v`` is the level's revision B
   ``files.synth``.
2. Yosys flattens that netlist to BLIF, in which every cell keeps its
   instance path.
3. ``eco_revb.tcl`` reads the routed database and matches the two netlists.
   Registers, clock gates, macros and ports match by name. Every other net
   gets the token of its structure (a gate's family over its inputs'
   tokens), with buffers and inverter pairs transparent, clones merged and
   the inputs of one pin group interchangeable. A revision B net whose
   token the database has needs no gate. Where synthesis decomposed a
   function afresh, a net and the database net with the same simulated
   response are matched only if their truth tables over at most 10 matched
   nets agree.
4. Backward from every register, macro and output port, a function that
   the database lacks reuses the gate of the same family that drove that
   pin, if no kept logic needs it, and is otherwise copied from revision B.
   Pins of kept cells are moved to their new functions, and cells that drive
   nothing are swept.
5. The patch is simulated on 4,096 random patterns and must give revision
   B's response at every register, macro and port. A patch of more than
   ``ECO_REVB_LIMIT`` (300) cells stops here unless ``ECO_REVB_FORCE=1``.
6. Each new flip-flop becomes the ``SDFH`` twin of its synthesized flop,
   takes the clock leaf net of the nearest register behind the same clock
   gate or port, and is linked into that register's chain directly after
   it. ``scan_chains.txt`` is written with the longer chain.
7. New cells are placed at the mean of their neighbours and legalized with
   every other cell locked. The wires of every net whose pins changed are
   destroyed and routed again by an incremental global route. Repair runs
   with every net outside the patch, and every cell that no patch net
   reaches, held by dont_touch. Detailed routing stops after iteration
   ``ECO_REVB_DROUTE_ITER_LEVEL``, the fill is placed again and the
   parasitics are extracted.
8. The database, DEF, netlist, SDC and SPEF (one file per corner) are
   written, the flow's ``do-gds`` merges the GDS, and
   ``flow/scripts/eco_count.tcl`` compares the result with the routed
   database. It counts cells added, removed, moved and resized, leaves fill,
   taps and decaps out, and fails when more than 300 are added or moved.

The base database is ``ECO_REVB_BASE_LEVEL``, by default the level's
``6_final.odb``. Given on the command line, it replaces the dependence on
the level's final stage, and the stage keys on its content. The trial runs
below used copies in a scratch folder, with ``ECO_REVB_HOME`` set there.

2 Trial on the present databases
================================

The stage ran on copies of the bank's routed database (gb-27, with 22,115
routing markers from three rounds of detailed routing) and the top's
(top-12, 3,336 markers). Revision B was synthesized from the patched copy
of the RTL in 30 s for the bank and 24 s for the top. The top used the
bank's revision A views, as ``svd_top.mk`` names them.

The patch that the stage found is listed below. Kept gates are database
gates whose function revision B still has, and reused gates are database
gates given a changed function with new inputs.

===========  ==========  ============  =========  =========  =========  =======
Level        Kept gates  Reused gates  New cells  New flops  Rewired    Swept
===========  ==========  ============  =========  =========  =========  =======
gather_bank  6,031       1,572         4,561      5          not run    not run
svd_top      11,054      235           935        2          82 pins    910
===========  ==========  ============  =========  =========  =========  =======

Both patches are over the 300 cells that the requirements allow at each
level. The bank's run stopped there, 3.5 minutes in, as the stage does:

::

    eco_revb: adds 4561 cells, 5 of them flip-flops
    Error: eco_revb.tcl, 795 eco_revb.tcl: the patch adds 4561 cells, over the limit of 300

The top was forced on (``ECO_REVB_FORCE=1``) to try the rest of the stage.
Its new flip-flops joined existing clock leaves and chains as the table
shows.

==================================  ============================  =====  =======================================
Flip-flop                           Clock leaf net                Chain  After
==================================  ============================  =====  =======================================
``u_reg_block/malformed_flag``      ``clknet_leaf_2_clk_regs``    1      ``u_reg_block/ack_rdata[7]``
``u_view_ingress/malformed``        ``clknet_leaf_86_clk_regs``   0      ``u_view_ingress/long_increment[1]``
==================================  ============================  =====  =======================================

3 Why the patches are large
===========================

The flow maps with ABC, which decomposes each module afresh when any of its
logic changes. Revision B's scheduler, view ingress and register block
therefore share few gates with the routed database, although most of their
functions are unchanged. Matched structurally, the unchanged functions that
are decomposed differently have to be copied, and the copies make up most
of both patches. The age counter itself is 5 flip-flops and about 60 gates.

Two ways to shrink the patch were tried on the analysis alone and dropped.

- Matching nets by their response to 4,096 random patterns cut the top's
  patch to 139 cells and the bank's to 1,574. The sign-off equivalence
  check refused the top's result on 37 registers (the malformed flag, the
  view lengths, ``long_increment`` and the ID and STATUS read bits). Random
  patterns almost never hold a buffer index below the loaded count, so the
  malformed condition looked like an existing signal. Only pairs that
  agree structurally, or whose truth tables over at most 10 matched nets
  agree, are matched now.
- Synthesizing both revisions without ABC gave netlists that differ by
  about 100 cells in the bank, the size of the RTL change. Their signals
  (``winner_even``, ``winner_odd``) still did not map onto the routed
  database, where ABC had folded most of them into the field multiplexers,
  and the copied cones came to about 6,000 cells.

A patch within the limit needs matching that proves equality over wide
cones (a SAT sweep of both netlists), or the scheduler synthesized with its
hierarchy and the changed expressions kept apart, so that the new gates
attach to signals that exist in the routed database.

4 Top, forced through the stage
===============================

The top's patch was placed with every other cell locked (936 cells, at most
12.6 um from their first places). Repair then held every net outside the
patch and every cell that no patch net reaches. It resized 5 cells and
added 25 buffers for slew and load, worked on the 63 setup endpoints that
it found and added 43 hold buffers. The hold repair ended at the worst
endpoint of the routed database (``u_dma_ingress/bank_row[7]``, -124.0 ps
at placement estimates), which lies outside the patch.

The first forced run held every cell outside the patch, so repair stopped
at once (RSZ-3006, a patch net ending on a held cell). It routed two rounds
of detailed routing and stopped at extraction, because the script was
edited while OpenROAD still read it.
Its marker counts are in the table below. The second run routed one round
(``ECO_REVB_DROUTE_ITER_svd_top=0``) to finish within the session.

The table gives the figures of the routed database before the ECO and of
the second run after it, with setup at the slow corner and hold at both
corners from the extracted parasitics.

=====================================  =============  =============
Figure                                 Before         After
=====================================  =============  =============
Setup, SS                              -1,182.6 ps    -1,179.4 ps
Hold, SS                               -346.5 ps      -346.5 ps
Setup, FF                              -782.4 ps      -780.3 ps
Hold, FF                               -285.3 ps      -285.3 ps
Routing markers, first run, 2 rounds   3,336          5,406
Routing markers, second run, 1 round   3,336          13,699
Cells added, moved (``eco_count``)     0              1,004, 5
Stage time, second run                 none           37 min
=====================================  =============  =============

The worst paths are those of the routed database (the crossing between
the west and east halves, and hold at ``u_dma_ingress``), which the ECO
leaves held. The second run's detailed routing took 32 of the 37 minutes
and up to 15.6 GiB on four threads. Its count line reads:

::

    eco_count: 1004 added, 910 removed, 5 moved, 42 resized in place
    eco_count: FAIL, 1009 cells added or moved, over the limit of 300

The 1,004 added cells are the 935 of the patch, one tie cell, 25 repair
buffers and 43 hold buffers. The 910 removed cells are those swept.

5 Checks
========

The count script was seen to fail on a bad input. A copy of the bank's
routed database with 301 cells shifted by one site each was compared with
the original:

::

    eco_count: 0 added, 0 removed, 301 moved, 0 resized in place
    eco_count: FAIL, 301 cells added or moved, over the limit of 300

It exits with 1 there, and with 0 on two equal databases.

The sign-off's equivalence check passed on the top's revision B database,
with a copy of ``signoff/svd_top.revb.toml`` whose files point at the
trial's outputs and whose ``gather_bank`` macro points at the bank's
revision A views:

::

    PASS  equiv        6 of 6 items passed, 16 s
            note: compared only with scan_en = 0, scan_mode = 0

The scan shift simulation (``flow/checks/scan_shift.sh``) passed on the
top's revision B netlist, with the partitions' revision A netlists, which
passed their own shift first. Chains 0 and 1 are one flop longer (1,599).
The stage wrote their description with the flop names re-quoted, which the
trace refused (``SCAN FAIL svd_top: 2 chain errors``). The script now edits
the length in the text. The trial's file was rewritten the same way by
hand before the passing run, and the fixed line has not yet run in the
stage.

6 Not done
==========

- Neither level meets the limit of 300 cells, so revision B is not ready
  to sign off at either level. The bank's stage stops before placement.
- The bank has no revision B database, so its routing markers, timing,
  equivalence and scan were not measured after the ECO. Its routed database
  read -56.3 ps of setup at SS and -54.4 ps of hold at FF before.
- The top ran on the bank's revision A views and GDS. The views step on the
  bank's revision B database, which ``signoff/svd_top.revb.toml`` expects,
  does not exist yet.
- ``make check-scan`` takes the levels' own results, so the shift script
  was run on the trial's netlist directly.
- Only the equivalence check of the sign-off was run. Neither revision B
  configuration has a ``[frozen]`` table yet.
- The top's detailed routing ran one round in the second run, and its
  markers rose from 3,336 to 13,699.
