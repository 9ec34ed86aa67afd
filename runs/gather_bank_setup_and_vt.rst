.. ===========================================================================
.. gather_bank_setup_and_vt.rst : bank placement, setup repair and Vt mix
.. ===========================================================================

=================================================
gather_bank: setup repair and Vt mix (gb-1, gb-2)
=================================================

The first placement of the bank (gb-1) missed 1.0 GHz by 67 ps at the slow
corner and used 28.0% SLVT cells, the specification's ceiling, before any
clock tree or hold buffer was added. Every failing path started at the
registered return credit and ended in the scheduler, through the eligibility
mask and the oldest-request pick::

    Startpoint: credit_odd_q$_SDFF_PN0_
    Endpoint: u_scheduler/read_enable[1]$_SDFF_PN0_
      211.4 v u_credits/_78_/Y (INVx2_ASAP7_75t_SL)
      646.8 ^ u_scheduler/u_oldest_eligible/_0883_/Y (AND4x2_ASAP7_75t_SL)
     1002.2 ^ u_scheduler/read_enable[1]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)
      -66.7   slack (VIOLATED)

Two causes were found. ABC mapped a third of the cells to SLVT, since the
platform offers every listed Vt to it, and the flow repairs setup only after
the clock tree, so the placed database carried the synthesized logic as it
was. Synthesis now maps to LVT and RVT alone (SLVT is on its don't-use list
at that stage), and a setup repair runs after detailed placement
(``flow/scripts/place_repair.tcl``), where SLVT is allowed. The path has
about 28 cells in one cycle and is reported to the RTL owners; the repair
closed it with sizing alone.

The table gives the placed figures at the slow corner, with ideal clocks.

=====  ========  ========  ========  ===========  ======  =====  =====
Run    WNS ps    TNS ps    Hold ps   Utilization  Cells   SLVT   GR
=====  ========  ========  ========  ===========  ======  =====  =====
gb-1   -66.7     -1473.1   -9.0      48.4%        12788   28.0%  congested
gb-2   -3.3      -3.3      -9.3      51.3%        12944   1.2%   992
=====  ========  ========  ========  ===========  ======  =====  =====

Hold is shown before the tree and is not repaired at this stage. Global
routing at gb-2 still overflowed by 992 on M3 and M5, which
``gather_bank_congestion.rst`` follows. No detailed routing was run.
