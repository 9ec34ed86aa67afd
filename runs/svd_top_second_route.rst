.. ===========================================================================
.. svd_top_second_route.rst : the top on the bank's final views
.. ===========================================================================

===================================================
svd_top: scan, mesh and global route (top-10 to 12)
===================================================

1 Scan stitching at the top
===========================

top-9's sign-off found 12 combinational loops and 12 nets with two drivers,
one of each at ``scan_out[3]`` to ``scan_out[14]``, the chains that end in a
partition. ``scan_stitch.tcl`` moves each ``scan_out`` port onto a new net
behind an AND gate and a buffer, and a partition's chain keeps the old net
as the gate's input. That net still bore the port's name, so the netlist
writer joined it to the port::

    BUFx2_ASAP7_75t_L output1004 (.A(net5984), .Y(scan_out[6]));
    AND2x2_ASAP7_75t_L scan_out_gate_6 (.A(scan_out[6]), .B(scan_en), ...
    assign scan_out[6] = scan_out_port_6;

The net is now renamed ``scan_out_source_N``. The same X at the bank chains'
``scan_out`` in the top's scan shift simulation is expected to go with it.
Three more changes went into the stitching and the step after it:

- each chain starts at its end nearer its ``scan_in`` pin;
- each ``scan_in`` pin drives its chain through a buffer beside the pin
  (sign-off's port-buffer check failed on ``scan_in[0..2]``);
- ``repair_design`` runs after the stitching, since the chains' hops were
  never buffered (slew up to 0.903 ns at ``SI`` pins in top-9).

Chain 2 holds the 68 ``apb_clk`` registers, but the SDCs timed its ports
against ``clk``, whose mean arrival is about 950 ps. With the 1 ns bound
between the clocks, ``scan_in[2]`` missed setup by 658.7 ps (top-9) and
621.5 ps at top-10's global route. Its ports now take the APB budget against
``apb_clk`` in both modes.

A removal of buffers that the stitching leaves without loads (50 in the
bank, placed on each flip-flop's own scan input) made ``repair_design``
crash in the bank (signal 11 in ``dbModITerm::getParent``, first start of
gb-30) and was taken out. The buffers stay in the bank's netlist.

2 Supply mesh
=============

top-9's IR drop was 4.58% at ``u_bank0``, with M8 straps at the bumps' 50 um
pitch. The current to a partition then ran up to 25 um along the 0.544 um
M7 straps, at 0.4 ohm a square. With M8 straps every 10 um (top-10) the
drop fell to 2.25%, now at the centre of ``decode_pack``. Most of what is
left lies along the single 1.6 um M9 strap under each bump, which carries
about 3 mA each way over 25 um at 0.25 ohm/um. M9 may be at most 2 um wide
(M9.W.5), and pdngen drops a second strap closer than about 4 um to the
first, so top-12 has two straps of 2 um, 5.2 um apart under each pad.

The VSS sources in ``signoff/svd_top.toml`` still held a column at x =
411.08 um from an older, wider die, where no VSS wire lies (sign-off stopped
on it). They are written again from the final layout by
``flow/scripts/bumps.tcl``.

3 Global route
==============

top-10 kept top-9's ten global-route rounds and overflowed by 20,463.
Almost all of it lies on a few long nets. Fifteen nets each cross
``decode_pack`` horizontally on 211 edges of capacity 0 at y = 100 to
140 um, from the west channel between the banks to the east one, for
example a long-wire buffer pair from (119, 129) to (275, 129) and a clock
trunk from (119, 138) to leaves at x = 277 to 289 um. The partitions use
M1 to M6 and the top only M7 above them, which runs north to south, so a
net between the two halves must go round through a strip.

On top-10's tree, more rounds moved these nets onto the strips, and the
congestion reports fell from 9,951 after ten rounds to 2,849 after twenty.
top-11 routes up to 50 rounds and ends at 14,745, most of it still on M6
(11,198). The detours now show in the timing: the clock reaches ``u_bank2``
1,438 ps after the port, and setup at the global route is -1,353.2 ps on a
net of 105 fF from ``u_bank2/end_done`` across the die. Placement and
repair still estimate these nets as straight lines over ``decode_pack``.

top-12 differs from top-11 only in its M9 straps, so both reach the same
tree and global route.

==============================  ===========  ===========  ===========
Figure                          top-10       top-11       top-12
==============================  ===========  ===========  ===========
Global-route rounds             10           50           50
Setup after the tree            -574.4 ps    -215.0 ps    -215.0 ps
Hold after the tree             -39.1 ps     +7.6 ps      +7.6 ps
Overflow after the tree         20,463       14,745       14,745
Setup at the global route       -621.5 ps    -1,353.2 ps  -1,353.2 ps
==============================  ===========  ===========  ===========

The centre column is the cause. ``decode_pack`` spans 188 um of the 211 um
column, and no horizontal layer crosses it, so every net between the west
banks and the east banks, and every trunk of the clock tree between them,
detours through the strips. A floorplan with a horizontal channel between
the halves, or with the crossbar logic on both sides of the column, is
the next step. It was not tried in this session.

4 Final layouts
===============

top-10 (10 rounds), top-11 and top-12 (50 rounds each) went through two
detailed-routing rounds, the eco stage, fill and the GDS. top-10's sign-off
ran on its structure, crossings, timing and IR drop only; top-11's and
top-12's ran on every check but LVS. The table gives the figures of the
sign-off runs.

==============================  ===========  ===========  ===========
Figure                          top-10       top-11       top-12
==============================  ===========  ===========  ===========
Markers after two rounds        5,816        3,462        3,336
Setup, func SS                  -303.3 ps    -1,163.0 ps  -1,182.6 ps
Hold, func SS                   -87.9 ps     -339.2 ps    -346.5 ps
Port-register skew, SS          156.1 ps     103.4 ps     105.2 ps
Clock slew, TT                  524.3 ps     63.1 ps      62.9 ps
Slew, SS                        435 pins     468 pins     468 pins
IR drop, VDD                    2.25%        2.25%        2.11%
DRC markers                     not run      1,907        1,903
Structure, crossings            pass         pass         pass
==============================  ===========  ===========  ===========

The loops, the fighting drivers, the unbuffered ``scan_in`` ports, the
unlisted APB reset crossing and the LEF differences of top-9 are gone, and
the top's scan shift simulation passes through all 15 chains (it passed on
top-10's netlist first). The clock slew of 524.3 ps in top-10 was at
``u_dma_ingress/bank_valid[2]``, which the port-register moves had put on a
leaf 149.7 um away, and its DMA counters, moved up to 201.1 um, missed hold.
With moves of at most 20 um, top-11 and top-12 have one clock pin at 63 ps. The
timing misses of top-11 and top-12 are the detours of section 3: setup from
``u_dma_ingress`` to ``u_bank1`` across the die, and hold from
``u_decode_pack`` into the crossbar, whose clock arrives late on its detour.
Flat timing on top-12 with dp-7 and gb-27 gives -2,525.0 ps of setup and
-323.6 ps of hold at SS, with every loaded driver extracted.

LVS did not complete at the top. On top-10's final layout, alone on the
machine but for top-12's flow, the sign-off's own process grew to 44.9 GB in
about 20 minutes and was killed by the kernel's out-of-memory handler (its
score was set so that it, and not the flow, would be the one). This stands
as a ``tool:`` row in signoff/pending. Run once more on top-12's final
layout with nothing else on the machine but a simulation of 100 MB, the
process reached a resident size of 46.7 GiB in 16 minutes and was killed
the same way (``Command terminated by signal 9``). A third run on the same
layout with signoff 1.6d, beside about 1.5 GB of bench simulations, was killed
by the same handler at a resident size of 46.6 GiB after 16 minutes 56
seconds.

The fourth run (signoff 1.6d, top-12's final layout, nothing else on the
machine) was given swap files as it grew, 88 GB in all on top of the 47 GB of
memory, so that the out-of-memory handler would not stop it at the old
point. It passed that point after 20 minutes and was still growing by one
to two gigabytes a minute, at about 94% of one core, when the handler killed
it after 64 minutes. The kernel's line and the timing summary read::

    Out of memory: Killed process 25869 (python3) total-vm:153289724kB, anon-rss:46969440kB
    Elapsed (wall clock) time (h:mm:ss or m:ss): 1:04:14
    Maximum resident set size (kbytes): 48847064

The top's LVS therefore needs more than about 135 GB in the sign-off's
process, and the ``tool:`` row stays.

A fifth run, on top-20 (2 shorts) without swap, began beside the last 16
minutes of another sign-off run and was alone on the machine for its last
14 minutes; it was killed after 34 minutes at 46.7 GiB. The sixth ran on
top-20r (no routing marker), then the final layout of revision A, with signoff
1.6d, without swap and with nothing else on the machine from start to end
(``signoff run signoff/svd_top.toml --only lvs``, its score set so that the
handler would pick it). Its resident size rose to about 7 GB in the first
two minutes, stayed near 5 GB for about ten, and then grew by about 1.8 GB
every 30 seconds until the handler killed it after 27 minutes 45 seconds,
still in the sign-off's own process::

    Out of memory: Killed process 6044 (python3) total-vm:49827764kB, anon-rss:48958932kB
    Elapsed (wall clock) time (h:mm:ss or m:ss): 27:44.82
    Maximum resident set size (kbytes): 48958948

The run gave no verdict. The shorts are not what fills the memory, since
a layout without any routing marker fails in the same way.

5 Open
======

- A floorplan in which the two halves meet without crossing
  ``decode_pack``, so that the top's nets and clock trunks need no detour.
- Hold and setup at the top, port-register skew, slew on the long nets.
- IR drop at the channel cells next to ``decode_pack`` (2.11%).
- 32 signal wire shapes in the reserved M7 tracks.
