.. ===========================================================================
.. signoff_first_pass.rst : first whole sign-off runs of every level
.. ===========================================================================

======================================
First whole sign-off runs (revision A)
======================================

1 Runs
======

``signoff run signoff/LEVEL.toml --record`` ran at every level on the frozen
RTL (commit 7eab373) with the bench of commit 1228a29, in both modes and at
both corners as configured. No level had a final database, so every layout
check and every check of the final netlist stopped on the missing
``6_final.odb`` and is listed in ``signoff/pending``. The table gives the
checks that could run.

===========  =======  =======  ========  =======  ======================  ==========
Level        design   bench    coverage  mutants  gatesim (synthesized)   size
===========  =======  =======  ========  =======  ======================  ==========
gather_bank  pass     pass     pass      pass     11 of 11 runs           pass
decode_pack  pass     pass     pass      pass     11 of 11 runs           pass
svd_top      pass     pass     pass      pass     11 of 11 runs           pass
===========  =======  =======  ========  =======  ======================  ==========

The verdicts were ``SIGNOFF FAIL`` at the top, since its pending rows were
written after the run, and ``SIGNOFF FAIL gather_bank`` only on a pending
row (``gather_bank:record``) under which nothing failed once the run had
recorded its figures. That row was removed.

2 Gate-level simulation from random starts
==========================================

The first whole run of the bank failed every bench run on its synthesized
netlist, from three random starts and from all ones, at the first clock
edge::

    fail synth/test=workload: fails from seed1, seed2, seed3, ones:
    %Error: dp_dispatch_queue.sv:145: Assertion failed in
    svd_tb.dut.u_decode_pack.u_front.u_dispatch_queue: dispatch credits above the queue size

The RTL's assertions are gated by each level's registered reset, which is
itself undefined at power-up, so they judged the random start state. The
bench now turns the design's assertions off until both resets have been
released once (``$assertoff`` and ``$asserton``). The RTL is unchanged. All
11 runs then passed on the bank's and the top's synthesized netlists.

3 decode_pack
=============

decode_pack's whole run was made while its detailed routing was in its first
rounds, so it too has no final database. Its ``size`` check passes: 69,179
logic cells (76,075 with buffers and ties) against 1.5 times the planned
50,000, so the earlier pending row on the ceiling was removed. Its own
mutant draw fails::

    FAIL  mutants      1 of 2 items passed, 665 s
          fail all: 80 % (at least 85), 24 of 30 caught

The six survivors lie in ``dp_reqgen`` (two), ``dp_packer_merge``,
``dp_offset``, ``dp_dispatch_queue`` and ``dp_view_buffer``. CI draws its
mutants at the top, where the bar is met (28 of 30 and 20 of 20), and had not
run this draw.

The ``long`` run then gained two batches: bank 3's credits drained in bursts
between batches on the other banks, and revision-A views over 32,768 bytes,
whose bytes the interface leaves undefined, so that only their framing,
offsets, counters and STATUS are checked. ``--only mutants`` at decode_pack
then caught 26 of 30 (one proved equivalent, survivors 11, 23 and 27) and
20 of 20 in control logic, and the top's draw still passed. Mutant 1 is
caught at the bench's default seed only: with seeds 2 and 3 the credit that
it loses is not missed, so another change to the run's random stream can
lose the catch. Survivors 11 and 27 are thought to change only a one-cycle
partition reset and throughput, which has not been proved.

4 decode_pack's routed layout
=============================

Once dp-5 had reached GDS, ``signoff run --only
placement,routing,parasitics,slack`` ran on its layout. Placement and
parasitics pass. Of 36 timing items, 35 pass, hold included at both corners
and in both modes. The one miss is setup in functional mode at the slow
corner::

    fail setup/func/SS: -0.012242 ns (at least 0),
    u_back/u_receive/g_parity[0].g_bank[2].u_fifo/g_entry[0].index_q[1]$_DFF_P_/QN to
    u_back/u_receive/write_even_data[13]$_DFF_P_/D; 7 of 32662 endpoints miss, by 0.01934 ns in all

Paths through the register files are estimates, since their timing views are
typical only. The routing check had not ended when this record was written,
and the rest of the whole run (equivalence, structure, crossings, grid,
power, drop, DRC, LVS, clocks, electrical) has not run on this layout.
