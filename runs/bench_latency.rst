.. ===========================================================================
.. bench_latency.rst : conflict-free line latency at RTL and on netlists
.. ===========================================================================

==============================================
Conflict-free line latency, RTL and netlists
==============================================

1 Check
=======

The specification bounds the latency of a conflict-free line at 14 cycles,
from the cycle in which its chunk stands in the lane's output register to the
cycle in which it stands in the packer's input register (specification,
section 2.3). ``test=latency`` sends 16 batches of one long view each, with a
string of 13 to 16 bytes that is one chunk, two batches in each bank and
half. ``tb/svd_tb_latency.sv`` times each line at the ports of
``decode_pack``, fails the run when one takes more than 14 cycles, and
prints the number of lines timed and the worst line as
``conflict_free_latency_cycles``.

The check is the project's own script, ``flow/checks/latency.sh``, run by
``make check-latency``. It compiles the top-level testbench with the monitor
added and runs ``test=latency`` from three random start states and from all
ones. The script fails when the simulator fails, when the testbench fails,
when no figure is printed, or when fewer than 16 lines are timed. The
targets are listed below.

=======================  =================================================  ==========
Target                   What runs                                          Run by
=======================  =================================================  ==========
``check-latency-rtl``    RTL of every level                                 ``make ci``
``check-latency-LEVEL``  final netlist of the level, RTL of the others      ``make signoff``
``check-latency``        all four                                           ``make signoff``
=======================  =================================================  ==========

A netlist run takes ``6_final.v`` of the level from the flow's results,
flattens it with Yosys onto the functions of the kit's typical Liberty for
the three threshold voltages, and simulates it with Verilator, the
simulator of the sign-off's gate-level runs. The macros use their models in
``rtl/macros``. Yosys does not read the clock gates' state table, so each
clock gate in use gets a latch model written by the script. A missing
netlist fails the run.

2 Move out of the sign-off testbench
====================================

The monitor was first compiled with the sign-off testbench, through the
bench file lists of ``designs/decode_pack.json``, ``designs/gather_bank.json``
and ``designs/svd_top.json``. The sign-off's design check then failed at all
three levels, so CI failed.

::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/svd_tb_latency.sv:133 bind decode_pack

The monitor is bound to ``decode_pack``, because the request cycle cannot be
seen at the top's ports, so no form of it can stay within that rule. It was
taken out of the three file lists and is now compiled by the latency check
alone. The stimulus stays in ``test=latency`` because it drives the top's
ports only. The testbench no longer reads the monitor's counters, and the
monitor prints its figures at the end of the simulation, where the script
reads them.

3 Port arrival against the packer register
==========================================

A copy of the monitor in a scratch area was bound next to a probe on
``dp_packer_expand`` that printed every cycle with ``piece_valid`` set. For
all 16 lines of seed 1 at RTL the arrival taken from the data port fell in
the same cycle as the packer's input register. The same probe placed the
stages of one line, which the table compares with the planned cycles.

=====  =======================================  =============
Cycle  Port or register                         Planned cycle
=====  =======================================  =============
0      lane ports of ``decode_pack`` (request)  0
1      request ports of the bank                1
6      return ports of the bank                 6
8      reorder write                            9
9      reorder read                             10
10     read data taken by the packer            11
11     packer input register (arrival)          12
=====  =======================================  =============

The RTL is one cycle ahead of the plan, because a return that finds its
receive buffer empty competes for the reorder write straight from the return
input register and skips the buffer cycle.

4 Seen failure
==============

The script was run on a scratch copy of ``rtl/`` in which ``decode_pack``
delays the four bank returns (``ret_valid``, ``ret_slot``, ``ret_data``) by
four register stages before ``u_back``. Every line took 15 cycles (16 errors
in each run), every start failed and the script exited with 1.

::

    BENCH FAIL at 14318.5 ns: conflict-free line (lane 0, slot 101, bank 0) reached the packer 15 cycles after its request, limit 14
    LATENCY FAIL rtl seed1: worst line 15 cycles, bench failed
    LATENCY FAIL rtl ones: worst line 15 cycles, bench failed

A missing netlist fails at once. ``make check-latency-decode_pack
BUILD=build/none`` gave the line below and make's error.

::

    LATENCY FAIL decode_pack: netlist build/none/decode_pack/results/asap7/decode_pack/base/6_final.v missing

An earlier run with the monitor's bound set to 10 in a scratch copy failed
every line at 11 cycles. A run that times fewer than 16 lines was not
produced.

5 Results
=========

The table compares the check inside the sign-off testbench with the
project's own check. The earlier netlist figures come from the sign-off's
gate-level runs with the monitor in the testbench, which also covered the
synthesized netlists (``1_2_yosys.v``). Every start gave the same figure.

============================  ========================  ========================
Item                          Sign-off testbench        ``make check-latency``
============================  ========================  ========================
design check, every level     fail (``bench/inside``)   pass, 14 of 14 items
bench check, ``svd_top``      pass, 15 of 15 items      pass, 15 of 15 items
RTL                           11 cycles                 11 cycles, 4 starts
``decode_pack`` synthesized   11 cycles                 not run
``decode_pack`` final         11 cycles                 11 cycles, 4 starts
``gather_bank`` synthesized   11 cycles                 not run
``gather_bank`` final         11 cycles                 11 cycles, 4 starts
``svd_top`` synthesized       11 cycles                 not run
``svd_top`` final             11 cycles                 11 cycles, 4 starts
============================  ========================  ========================

After the move, ``signoff run signoff/LEVEL.toml --only lock,design,bench``
gave SIGNOFF PARTIAL with lock, design and bench passed at every level
(bench 14 of 14 items for the partitions, which are tested through the
top). The netlists are the final ones in the build area, which the run table
lists as dp-7, gb-27 and top-12. The top's netlist run simulates the
partitions from their RTL, so its row covers the crossbar and the rest of the
top's own logic. The times on one core are given below.

===================  ===========  ================
Run                  Total time   One latency run
===================  ===========  ================
RTL                  50 s         0.5 s
``decode_pack``      5 min 47 s   19.7 s
``gather_bank``      2 min 26 s   8.5 s
``svd_top``          1 min 49 s   4.7 s
===================  ===========  ================

Most of each total is the Verilator build. The RTL run is short enough for
CI.

6 Not run
=========

- The synthesized netlists are not checked by the script, only the final
  ones.
- Only lane 0 carries conflict-free lines, because the dispatcher hands a
  string to the lowest idle lane. Lanes 1 and 2 are not timed.
- No merge is timed. A single-chunk batch always reads the macros, since
  consecutive batches use different halves and each batch-end answer clears
  the held lines of its half.
- Coverage and mutants see the stimulus but not the monitor, so no mutant
  can be killed by the 14-cycle bound.
- Revision B's bench file lists (``designs/*.revb.json``) still name the
  monitor, and their design check fails in the same way.
