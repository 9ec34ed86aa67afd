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
``build/flow/LEVEL/revb/`` and never into the level's own results. Each
change is a recipe and a patch module in ``eco/``.

===========  ===============================  =============================
Level        Recipe                           Patch module
===========  ===============================  =============================
gather_bank  ``eco/bank_fairness.eco.tcl``    ``eco/bank_fairness.eco.v``
svd_top      ``eco/malformed_views.eco.tcl``  ``eco/malformed_views.eco.v``
===========  ===============================  =============================

The patch module holds only the logic that the change adds: the age
counter and the candidate mask in the bank, and the malformed-view check,
the cleared lengths, the long-view count and ``STATUS.MALFORMED`` at the
top. The recipe binds each of its inputs to a signal of the routed database,
found by instance path, pin or net name (the output of a register, the data
input of a register, a port, or a net that the kept module boundaries name),
and says which database pins read its outputs. A query that finds nothing
stops the stage. The stage then runs these steps.

1. The patched RTL is synthesized by the flow's own synthesis. Its netlist
   is revision B's ``files.synth`` and, flattened, the reference of step 4.
2. The patch module is synthesized by Yosys with only the outputs that some
   pin reads, mapped to the kit's LVT cells. The ID constant's read path in
   the APB port, whose state machine synthesis recodes, is copied from
   revision B's netlist instead (``eco_copy_cone``).
3. The patch's cells are created, its inputs joined to the bound nets, and
   the named pins moved to its outputs. A substitution of a module's input
   follows its net through buffers and inverters and moves only the loads
   under the module's instance path, never a scan input.
4. Every register, macro and output port of the patched database is
   simulated against revision B's netlist on 4,096 patterns at the ports,
   registers and macro outputs. One difference stops the stage.
5. New flip-flops become scan flip-flops on the clock of the register that
   the recipe names. The committed stage gives each the clock leaf and the
   chain place of the nearest register on that clock; the shipped databases
   took the named register's own (section 6).
6. Cells that drive nothing are swept. The new cells are placed with every
   other cell locked, the changed nets are routed incrementally, and
   ``repair_design`` works on the patch's own nets with their neighbours
   held. Detailed routing stops after ``ECO_REVB_DROUTE_ITER_LEVEL``, and
   the parasitics are extracted.
7. Setup is repaired by the threshold swaps of the routed flow
   (``eco_timing.tcl``, ``eco_apply.tcl``), which keep every cell's
   footprint, place and wires. Hold stays as the routed database had it.
8. ``flow/scripts/eco_count.tcl`` compares the result with the routed
   database, counts cells added, removed, moved and resized, and fails above
   300 added or moved.

2 Patches
=========

The table gives each level's patch as the stage found it. Rewired pins are
database pins moved to a patch output, and swept cells are database cells
that drove only those pins.

===========  =========  ==========  ===========  ==============  =======
Level        Module     Copied      Flip-flops   Rewired pins    Swept
             cells      cells
===========  =========  ==========  ===========  ==============  =======
gather_bank  238        0           32           112             5
svd_top      137        38          2            65              42
===========  =========  ==========  ===========  ==============  =======

In the bank, each of the 26 candidate valid signals reaches the scheduler
through a mask gate, and the age counter, the registered pick and last
cycle's oldest add 32 flip-flops, and 103 of the cells find the pick of the
oldest beside the scheduler's search (section 3). The recipe moves every load of a candidate
valid register under ``u_scheduler/``, outside ``u_scheduler/u_oldest_any/``,
to the mask's output of the load's polarity. At the top, 64 of the cells
clear the two length fields, and one tie cell holds the 32 length bits that
revision B never sets (a length above 16 bits is always malformed).

3 Bank
======

The stage ran on the bank's routed database gb-27 (22,115 routing markers
after three rounds of detailed routing) in 20 minutes on eight threads
(gb-27-revb3, scripts of 59e160a). Each new
flip-flop takes the clock leaf and chain place of the nearest register on
its named register's clock, and only the nets that the patch drives are
free for the resizer (section 6).

In the RTL, the registered pick of the oldest, ``picked_q``, reads
``|(pick_onehot & oldest_any)``, behind every search of the scheduler and
the credit select. In gb-27-revb2 (stage of 96cea8d) the patch did the same
and missed setup by 282.0 ps there. The patch now finds the same value
beside the search: the pick is the winner of its credit case, a winner is
the oldest of its class (merges first), and the oldest of all candidates,
when it lies in a class, is that class's oldest, so the pick is the oldest
exactly when the oldest of all lies in the winning class. It reads the
scheduler's class nets (``valid_even``, ``valid_odd``, ``held_even``,
``held_odd``, where a held net that buffering left without its name is
taken from ``held_any`` and masked with its class) and the credit flags, in
place of ``pick_onehot``. This is an identity of the RTL, which the
sign-off's equivalence check confirms, and it costs 103 more cells. The
first form (gb-27-revb, ea5d0e6) placed the new flip-flops on their clock
neighbours. The table gives the three, with setup at SS and hold at FF from
the sign-off run of each database. Markers and shorts are the sign-off's
counts, which for gb-27 lie below the router's own 22,115.

=====================================  ===========  ===========  ===========  ===========
Figure                                 gb-27        first form   gb-27-revb2  gb-27-revb3
=====================================  ===========  ===========  ===========  ===========
Cells added, removed, moved            none         135, 7, 2    136, 5, 0    239, 5, 0
Cells resized in place                 none         213          288          437
Routing markers                        21,362       25,500       22,471       23,771
Routing shorts                         4,632        6,273        5,191        6,064
DRC markers                            1,939        2,248        2,046        2,082
LVS shorts                             310          not kept     302          281
Setup, SS                              -56.3 ps     -524.8 ps    -282.0 ps    -230.0 ps
Hold, FF                               -54.4 ps     -54.5 ps     -64.4 ps     -54.8 ps
Slew, SS (pins over 0.32 ns)           260          401          405          522
Capacitance, SS (pins over)            0            not kept     2            1
Equivalence with the synthesized RTL   pass         pass (6/6)   pass (6/6)   pass (6/6)
Frozen ports, pins, tree, outline      not judged   tree fails   pass (6/6)   pass (6/6)
=====================================  ===========  ===========  ===========  ===========

The count line reads::

    eco_count: 239 added, 5 removed, 0 moved, 437 resized in place
    eco_count: PASS, 239 cells added or moved, within the limit of 300

The 239 are the patch's 238 cells and one buffer from ``repair_design``.
The stage's own timing read -360.8 ps after routing (gb-27-revb2: -379.4 ps)
and hold -54.0 ps at SS and -54.8 ps at FF, and the threshold swaps (480
cells, 8 undone for hold) took setup to -230.0 ps, which the sign-off run
confirms::

    fail setup/func/SS: -0.23 ns (at least 0), req_valid_q[0]$_SDFF_PN0_/QN to u_queue/g_entry[8].u_gate/u_icg/ENA; 323 of 4267 endpoints miss

The pick of the oldest no longer binds. The worst path is gb-27's own, from
the first request register to the enable of a queue entry's clock gate
(-53.4 ps in gb-27). The net of the buffer ``place5323``, which fans the
request's valid bit out to the queue, was routed again, because the patch
took one of its 21 loads, and now carries 60.5 fF where gb-27's carried
41.0 fF; the register's own inverter ``_330_`` drives 23.3 fF, with the
patch's input, where gb-27's drove 3.7 fF. Hold is back at gb-27's
level, on a scan link between two revision A registers (``req_half_q[0]``
to the scan input of ``req_slot_q[11]``). The slew misses grew from 405 to
522 pins: the worst are the scan enables of the queue's clock gates
(0.811 ns, whose net the new flip-flops join) and the patch's own inputs on
the scheduler's class nets (up to 0.733 ns), which the stage holds and
does not buffer. The first is a scan-mode net, the second a weakness of
this form, listed in section 8.

4 Top
=====

Revision B of the top is now top-22d-revb: the same stage and recipe
(scripts of 59e160a, five routing rounds of 9f87f45) on top-22d, the top's
final layout of revision A (runs/svd_top_layer_adjustments.rst), with the
bank's revision B views of gb-27-revb3. It ran in 21 minutes on eight
threads, and its sign-off without ``lvs`` took 34 minutes on seven cores.
Setup is at SS and hold at FF from the sign-off runs.

=====================================  ===============  ===============
Figure                                 top-22d          top-22d-revb
=====================================  ===============  ===============
Cells added, removed, moved            none             179, 42, 0
Cells resized in place                 none             62
Routing markers                        3 (M6 shorts)    3, the same
DRC markers                            1,194            1,274
Setup, SS                              -330.1 ps (46)   -330.1 ps (36)
Hold, FF                               -26.2 ps (7)     -26.0 ps (6)
Hold at SS, output hold                met              met
Equivalence with the synthesized RTL   pass             pass
Frozen ports, pins, tree, outline      not judged       pass
IR drop within 2%                      pass             pass
=====================================  ===============  ===============

The five rounds went from 1,577 markers to 66, 36, 3 and 3, the three M6
shorts of top-22d, which the patch's nets do not touch. The worst paths are
top-22d's own. The scan shift simulation passes through all 15 chains of
top-22d-revb (chain 0 with 1,600 flip-flops).

Before it, revision B of the top was top-20r-revb: the same stage and recipe
(scripts of 59e160a) with five detailed-routing rounds instead of two
(9f87f45), on top-20r, the top's final layout of revision A (top-19 with
the hold repair of 9f87f45, runs/svd_top_hold_repair.rst, section 8), with
the bank's revision B views of gb-27-revb3. It ran in 32 minutes on eight
threads, and its sign-off without ``lvs`` took 47 minutes on seven cores,
nearly all of it the DRC check. The table gives it against its base and
against top-20-revb, the two-round stage on top-20. Setup is at SS and hold
at FF from the sign-off runs.

=====================================  ===============  ===============  ===============
Figure                                 top-20r          top-20-revb      top-20r-revb
=====================================  ===============  ===============  ===============
Cells added, removed, moved            none             179, 42, 0       179, 42, 0
Cells resized in place                 none             52               52
Routing markers, shorts                none             80, 23           none
DRC markers                            953              1,032            1,026
Setup, SS                              -641.6 ps        -644.6 ps        -644.6 ps
Hold, FF                               -53.2 ps (179)   -52.7 ps (181)   -52.7 ps (184)
Hold at SS, output hold                met              met              met
Equivalence with the synthesized RTL   pass             pass (6 of 6)    pass
Frozen ports, pins, tree, outline      not judged       pass (6 of 6)    pass
IR drop within 2%                      pass             pass (1)         pass
=====================================  ===============  ===============  ===============

(1) The drop is within 2%, and the recorded check failed only because the
pending row that top-12's drop had needed was still listed.

The count line of top-20r-revb reads::

    eco_count: 179 added, 42 removed, 0 moved, 52 resized in place
    eco_count: PASS, 179 cells added or moved, within the limit of 300

The patch's 175 cells and four cells that repair added make the 179. The
five rounds went from 1,473 markers to 82, 41 and none, and also cleared
the two M6 shorts that top-20 had kept. The two rounds of top-20-revb had
left 80 markers, 74 of them in the top's south strip among the patch's
nets. A run of the five-round stage on top-20 (top-20-revb2), made before
top-20r, also routed to no marker, with 1,026 DRC markers, and is kept in
runs/runs.csv. The worst paths are top-20r's own, and the patch's paths do
not bind. The routing check fails only on the pending row of top-20-revb's
markers, which is removed. The scan shift simulation passes through all 15
chains of top-20r-revb: chain 0 now holds 1,600 flip-flops, since both new
flip-flops took their places there, and chain 1 1,598. The top-19-revb run,
made before the hold repair landed, stays in runs/runs.csv.

The rest of this section describes the stage's first application, on
top-12.

The stage ran on the top's routed database top-12 (3,336 routing markers
after two rounds) with the bank's revision B views of section 3
(gb-27-revb3), in 32 minutes on eight threads (top-12-revb3, scripts of
59e160a). The top's recipe is that of top-12-revb2 (scripts of 92ec48f, on
the views of gb-27-revb2), and the two sign-off runs differ by at most 1 ps
of slack, 15 routing markers and 49 DRC markers.
Before the patch, it replaces the bank master in the top's database by the
bank's revision B abstract (``flow/scripts/eco_masters.tcl``): odb cannot
edit a master's obstructions once read, so the LEF is read again as a
library of its own, the four banks are swapped to the new master, and the
old one is destroyed. The first form's bank abstract had moved the lower
edge of its 12 obstructions from 0.037 to 0.019 um, and the top's macro
check refused it. The present bank abstract (gb-27-revb3) moves that edge
from 0.037 to 0.031 um (gb-27-revb2's equalled revision A's), and the check
passes (11 of 11). The patch's paths do not bind: the worst paths are top-12's
own (section 3 of the record of the top's second route). Setup is at SS
and hold at SS and FF from the sign-off run of each database.

=====================================  ===============  ===============  =================
Figure                                 top-12           first form       top-12-revb3
=====================================  ===============  ===============  =================
Cells added, removed, moved            none             176, 42, 0       182, 42, 0
Cells resized in place                 none             86               79
Routing markers                        2,946            3,771            3,101
DRC markers                            1,903            2,123            1,980
Setup, SS                              -1,182.6 ps      -1,191.9 ps      -1,191.5 ps
Hold, SS and FF                        -346.5, -285.3   -346.4, -285.3   -345.9, -284.7
Equivalence with the synthesized RTL   pass             pass (6 of 6)    pass (6 of 6)
Frozen ports, pins, tree, outline      not judged       pass (6 of 6)    pass (6 of 6)
Bank abstract (macro check)            pass             fails            pass (11 of 11)
=====================================  ===============  ===============  =================

The count line reads::

    eco_count: 182 added, 42 removed, 0 moved, 79 resized in place
    eco_count: PASS, 182 cells added or moved, within the limit of 300

The 182 are the patch's 175 cells and seven buffers from ``repair_design``.
The 42 removed cells are the old logic of the long-view count and of the two
``apb_prdata`` bits, which the patch replaces. Top-12's setup figure of
-1,182.6 ps was timed on the bank's revision A views. On revision B's, the
stage's own timing read -1,192.9 ps before the patch and -1,191.5 ps after
it, so the change of views, not the patch, moves the figure.

The first run of the present stage failed the sign-off's port-buffer check,
which the pending row of the electrical check hid::

    FAIL  port_buffers  12 ports meet logic with no buffer or pad between: apb_paddr[10], apb_paddr[11], apb_paddr[2], apb_paddr[3], apb_paddr[4] and 7 more

The ID decode that the stage copies from revision B's netlist in front of
``apb_prdata[0]`` and ``apb_prdata[1]`` read the address ports' own nets.
Copied logic now reads an input port behind its port buffer, and the check
passes. The first form bound those ports the same way. Its sign-off report
is no longer at hand, and its pending row named only slew and load, so
whether it failed the same check was not seen.

5 Checks
========

The simulation of step 4 was seen to fail. The first recipe of the top
decoded the APB port's idle state by its register alone, while synthesis
also tests the waiting state's bit there, and the stage stopped::

    eco_revb: differs from revision B: u_apb_port/apb_prdata\[0\]$_SDFFE_PN0P_/D
    eco_revb: differs from revision B: u_apb_port/apb_prdata\[1\]$_SDFFE_PN0P_/D
    Error: eco_revb.tcl, 611 eco_revb.tcl: 2 of 6069 endpoints differ from revision B after the patch

The recipe now copies those two registers' logic from revision B's netlist.

The count script was seen to fail on a bad input. A copy of the bank's
routed database with 301 cells shifted by one site each was compared with
the original::

    eco_count: 0 added, 0 removed, 301 moved, 0 resized in place
    eco_count: FAIL, 301 cells added or moved, over the limit of 300

It exits with 1 there, and with 0 on two equal databases.

The sign-off's equivalence check proves each revision B database against
revision B's synthesized RTL, and its frozen check compares it with the
revision A database (``[frozen]`` in each revision B configuration: ports,
clock tree with the new flip-flops excepted, pins, pin order and outline),
and the goal ``eco_cells`` bounds the added and moved cells at 300.

The scan shift simulation (``flow/checks/scan_shift.sh``) passed on both
revision B netlists of the present stage: the bank's chain of 1,845
flip-flops (32 more than gb-27's), and at the top all 15 chains, 0 and 1 at
1,599 flip-flops (one more each), with the bank's revision B netlist and
decode_pack's revision A netlist as partitions. ``make check-scan-revb``
runs the three.

6 Trials with the patch placed among its logic
==============================================

Two trials of the fixes of section 3 ran the stage on a copy of the bank's
inputs, up to the stage's own extraction and without the threshold swaps.
The first placed the new flip-flops among their own logic and left only the
nets that the patch drives free for the resizer, so ``repair_design``
buffered 20 long patch nets with 28 buffers. Its first run was lost after
detailed routing, because its script was edited while OpenROAD still read
it (STA-0341), and it ran again on a copy of the script. The flip-flops then
sat far from the clock leaves of their named registers, and the long clock
wires broke hold. The second trial also gave each new flip-flop the clock
leaf and chain place of the nearest register on the named register's clock.
The table compares both with the shipped database at the same point of the
stage.

=====================================  ==============  ===================  ==================
Figure, before the threshold swaps     Shipped         First trial          Second trial
=====================================  ==============  ===================  ==================
Setup, SS                              -586.1 ps       -471.2 ps            -375.1 ps
Worst setup endpoint                   ``picked_q``    ``entry_valid[12]``  ``picked_q``
Hold, FF                               -54.5 ps        -167.0 ps            -67.3 ps
Worst hold endpoint                    gb-27's own     ``oldest_q[13]``     ``req_addr_q[4]/SI``
Routing markers                        25,500          25,269               23,403
=====================================  ==============  ===================  ==================

The committed stage is the second trial's (``flow/scripts/eco_revb.tcl``),
and the shipped revision B databases now come from it (sections 3 and 4,
gb-27-revb3 and top-12-revb3). The second trial's worst hold is a scan shift
path whose chain now passes the new flip-flops at other places, and setup
still misses on the pick of the oldest.

A third trial, on the stage of 96cea8d, started every new cell that reads
a net of the routed database next to that net's driver, so that the patch
would add no long wire to a revision A net and drive its own nets, which
repair may buffer. Before the threshold swaps it gave -630.9 ps of setup
(at ``picked_q``, the stage of 96cea8d -379.4 ps) and -159.1 ps of hold at
SS, at the scan input of ``req_slot_q[11]``, behind a new flip-flop that now
took the chain place of another register. It was not kept.

7 Earlier forms
===============

The stage first matched revision B's whole synthesized netlist against the
routed database, structurally and by truth tables over at most 10 nets, and
copied every function it did not find. The flow's synthesis decomposes each
changed module afresh, so that stage found 4,561 new cells in the bank and
935 at the top. Matching by random patterns alone cut them to 1,574 and 139,
but the sign-off's equivalence check refused the top's result on 37
registers. The recipes replaced it.

The bank's fairness change went through three forms before the present one.
The table gives the routed result of each, with setup at SS from the stage's
own extraction before the threshold swaps.

====================================================  ==========  ===========
Form                                                  Cells       Setup, SS
====================================================  ==========  ===========
other parity's credit closed, merges dropped          4,561       not routed
mask on the present cycle's oldest, registered pick   83          -1,089.4 ps
mask on last cycle's oldest, registered pick          135         -586.1 ps
the same, on the stage of 96cea8d                     136         -379.4 ps
pick of the oldest found beside the search (present)  239         -360.8 ps
====================================================  ==========  ===========

The second form put the search for the oldest (``u_oldest_any``) in front of
every other search of the scheduler. The third keeps it off that path. The
fourth row is the third form on the stage of 96cea8d (gb-27-revb2), and
the fifth the present form (gb-27-revb3, section 3); both ran on eight
threads, and their cells count the buffers of repair.

8 Open
======

- The bank's revision B misses setup by 230.0 ps on a revision A path (the
  request's valid bit to a queue clock gate's enable, -53.4 ps in gb-27),
  whose nets the patch's rewiring routed again, longer, on gb-27's
  unfinished routing. Its routing, DRC, LVS, hold and clock misses are
  those of gb-27.
- The patch's inputs on the scheduler's class nets read up to 0.733 ns of
  slew, since the stage holds those revision A nets and does not buffer
  them; with the scan enables that the new flip-flops join, the slew misses
  grew from gb-27's 260 pins to 522.
- Hold is not repaired by the stage, so revision A's hold misses stand; the
  bank's worst (-54.8 ps, gb-27: -54.4 ps) is a revision A scan link.
