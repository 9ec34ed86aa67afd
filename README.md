# Bharani-SVD

Bharani-SVD is the string-view array decoder of a query-offload accelerator.
It turns Arrow string-view arrays into offset-encoded strings: views arrive
two per cycle on a 256-bit AXI4-Stream, long strings are gathered from a
64 KB staging memory through four gather banks and a reorder buffer, and the
block emits the string bytes on a 256-bit stream and the end offsets on a
64-bit stream. It is built in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts, in
two levels: the top `svd_top` and the partitions `gather_bank` (four copies)
and `decode_pack`, with 20 SRAM macros.

![svd_top routed](runs/svd_top_routed.png)

## Release 1.0

Release 1.0 holds two revisions. Revision A is the RTL frozen at commit
7eab373. Revision B adds the two late changes of the specification, section
9 (bank fairness, and malformed views with `ID` at `32'h5356_0002`), as ECOs
on revision A's routed databases. `make handoff` builds the views of both
revisions (doc/integration.rst). Only `decode_pack` is signed off, in both
revisions, since revision B leaves it unchanged. The table gives each level's
verdict with the run and the commit of its scripts.

| Level | Revision A | Revision B |
|---|---|---|
| `decode_pack` | **SIGNOFF PASS**, also with `--release` (dp-7, scripts of 260786b); setup +6.3 ps, hold +4.2 ps | the same layout and views |
| `gather_bank` | not signed off (gb-27, 624dadf): routing, DRC, LVS, setup -56.3 ps, hold -54.4 ps, clocks, slew | not signed off (gb-27-revb3, gb-27 with the recipe ECO of 59e160a): 239 cells added, equivalence and the frozen ports, pins, clock tree and outline pass; setup -230.0 ps on a revision A path that the patch's rewiring routed again, hold -54.8 ps, 522 slew pins, routing (23,771 markers), DRC, LVS, clocks |
| `svd_top` | not signed off (top-20r: top-19 of 994a36b with the hold repair of 9f87f45): setup -641.6 ps, hold -53.2 ps at FF (179 endpoints), DRC (953 markers), slew, port skew, clock slew; routing, hold at SS, output hold, IR drop, equivalence, gate-level simulation and scan shift pass; LVS cannot complete here (killed at 46.7 GiB on top-20r, alone on the machine) | not signed off (top-20r-revb, top-20r with the recipe ECO of 59e160a in the five routing rounds of 9f87f45, on the bank's views of gb-27-revb3): 179 cells added; equivalence, frozen, macro, port-buffer and routing checks pass and IR drop is within 2%; setup -644.6 ps, hold -52.7 ps at FF, DRC (1,026 markers), slew, port skew as top-20r; run without LVS |

`signoff run --release` was run once at every level of revision A, with
top-12 as the top's layout.
`decode_pack` ended in SIGNOFF PASS (28 checks passed, in 42 minutes).
`gather_bank` ended in SIGNOFF FAIL on routing, DRC, LVS, slack, clocks and
electrical. At `svd_top` the run was killed by the out-of-memory handler in
its LVS check after 31 minutes, as every LVS run of the top has been, so it
gave no verdict. A whole `make signoff` from a clean clone has not been run
(with revision B its steps add up to about 8 h, runs/machine_time.rst), so
its wall time is not measured.

Every miss stands in `signoff/pending` with its best figure and cause. The
decode_pack figures come from the scripts of commit 260786b (dp-7), the
bank's revision A figures from 624dadf (gb-27), the top's revision A layout
figures from 9f87f45 (top-20r, which is top-19 of 994a36b with the hold
repair stage of 9f87f45 on its routed database; top-20, with that stage's
four routing rounds of 3c46126, and top-12, from 51f6832, were the final
layouts before it), and the revision B figures from the ECO
stage of 59e160a (bank, gb-27-revb3) and of 9f87f45 (top, top-20r-revb,
built on top-20r).

### Revision B

The bank's fairness change masks every candidate other than the oldest once
the oldest request has waited 16 cycles, and the top's view ingress passes
malformed long views on with length 0 and sets `STATUS.MALFORMED`
(runs/revision_b_function.rst). Both pass the bench, coverage and mutants
at their levels: 15 of 15 bench items in the bank and 16 of 16 at the top,
all lines and branches, and 29 of 30 and 20 of 20 mutants in the bank
(with the bank-level bench) and 28 of 30 and 20 of 20 at the top. `make
check-fairness` refuses revision A (160 cycles) and gives 16 and 32 cycles
on revision B.

Each change is a patch module and a recipe in `eco/` (`make
eco-revb-LEVEL`, runs/revision_b_eco.rst). The recipe binds the module's
inputs to signals of the routed database by register, pin, port or kept
module net, names the pins that read its outputs, and a simulation of every
register, macro and port against revision B's netlist must pass before
placement. The bank's patch adds 239 cells and the top's 179, against the
limit of 300, and both pass the sign-off's equivalence and frozen checks.
Each new flip-flop takes the clock leaf and scan-chain place of the nearest
register on its named register's clock, and only the nets that the patch
drives are free for the resizer. The bank's patch finds the pick of the
oldest beside the scheduler's search, from its class nets, rather than
behind it from the pick (an identity of the RTL), which took setup from
-282.0 ps (gb-27-revb2) to -230.0 ps and hold from -64.4 ps to -54.8 ps,
gb-27's level. The worst setup path is now gb-27's own (-53.4 ps there), the
request's valid bit to a queue clock gate, whose nets the patch's rewiring
routed again, longer, on gb-27's unfinished routing. The slew misses grew
to 522 pins (gb-27: 260), among them the patch's own inputs on the held
class nets, which the stage does not buffer. The top's ECO
first gives the bank master in its database the bank's revision B abstract,
and its timing misses are top-20r's own. Its five detailed-routing rounds
leave no routing marker (two rounds had left 80 on top-20, top-20-revb),
and the DRC markers rise from 953 to 1,026 (top-20r-revb). A clearing write to `STATUS` and a malformed
view in the same cycle now have a test, which catches the hand-made mutant
that once survived (runs/revision_b_function.rst, section 5.2).

### Closure

`decode_pack` is closed. The bank stands its four macros in a row with
every port on its north edge. Its final layout (gb-27,
runs/gather_bank_floorplans.rst) keeps an overflow of 694 after the tree and
22,115 routing markers. Eight later trials did not route better: a compact
logic spine between the macro pairs overflowed by 2,865 (gb-31); a scheduler
that reads the age matrix with four searches instead of six, proved equal
to the frozen one, overflowed by 4,305 and 2,793 (gb-33, gb-34), since the
searches carry only about 11% of the bank's wire; a core sized for the
measured growth of 1.21 overflowed by 1,333 (gb-35), against 979 for the
committed scripts (gb-30); and queue depth 16 loses long-string throughput
(31,724 at seed 1), so the depth stays 24 (runs/gather_bank_floorplans.rst,
sections 7 to 9). Clock gates moved to the registers that they clock
(gb-36, section 10) improved the worst gate-enable path by about 104 ps at
the global route with the overflow unchanged, but that run's hold repair
gave up, so the change is not committed. Routing gb-27's global route past
the committed three rounds (gb-37) cut the markers to 15,778 in a fourth
round of 52 minutes on 8 threads, so more rounds are not expected to
finish the bank in a session, and guides from the CUGR engine, which
routed the top, left more markers after two rounds (gb-38,
runs/gather_bank_floorplans.rst, section 11).

The top's final layout is top-20r (runs/svd_top_hold_repair.rst): top-19
(runs/svd_top_third_route.rst, section 7), the committed floorplan, which
follows a routing budget for every bus (specification, section 8.4) and was
reviewed twice (doc/design_review.rst, section 3), globally routed by the
router's CUGR engine, with a hold repair on its routed database. A rebuild
of the committed scripts (top-17a) showed that the 25 FastRoute rounds added
about 970 ps of setup to the same tree (-435.8 ps on the unroutable first
route, -1,402.4 ps after the rounds), because they sent single nets round
the die. With CUGR, detailed routing ends at 4 markers in five rounds
(top-12: 2,946 in its sign-off). The eco stage of the top now repairs hold
on the routed wires (`flow/scripts/eco_repair.tcl`), holding setup 40 ps
clear, and routes only the changed nets: 370 buffers, and in up to seven
rounds no routing marker (top-20r; four rounds left top-19's two M6
shorts, top-20). The sign-off of top-20r reads setup -641.6 ps (top-19: -638.4 ps; top-12:
-1,182.6 ps), hold -53.2 ps at FF at 179 endpoints (top-19: 326), hold at SS
and output hold met, 953 DRC markers (1,141) and IR drop within 2% on both
rails; structure, crossings, equivalence, gate-level simulation, port
buffers and the scan shift simulation through all 15 chains pass, and no
signal wire lies in the reserved M7 tracks. The hold misses left are port
registers of the DMA and view ingress, whose clock the tree delivers 120 ps
after the port budgets' reference register at FF and before it at SS, so
that a further hold buffer breaks setup; that is the same cause as the port
skew miss, and it needs a rebuild of the tree. A trial that also repaired
slew and load in the same round (top-20b) took the flow's slew misses from
239 to 19, but on wire-load estimates, and after routing the worst slew
grew to 1.6 ns and setup lost 10 ps, so it is not kept. Holding the DMA ingress in
its column, turning the lower banks, or spreading the banks' DMA pins
changed FastRoute's result only a little, each raising the overflow of its
report file (top-17b, top-17c, top-18). The setup miss itself comes
from single unbuffered nets that the global route sends round
decode_pack: `ret_data[66]` takes about 665 um of route between pins
154 um apart, 939 ps of wire, and the flow repairs setup only on
placement's Steiner estimates. A setup repair on the global route's
parasitics left that path at -657.8 ps (top-20g), and buffers on every wire
over 100 um fixed it but not the total, since the router's incremental
route detoured new pieces in turn (top-20w, runs/svd_top_return_detour.rst). A local
clock root among each stream's port registers (top-21b) cut the hold
misses at FF from 473 to 5 and the port skew by 44% at the global route,
but lost 132 ps of setup, so it is not committed
(runs/svd_top_ingress_tree.rst). Both revisions' hand-off views are
rebuilt on top-20r (runs/handoff_views.rst). doc/integration.rst gives
top-20's pin spans, drop and clock figures, which top-20r repeats (same
cells, pins and excerpts).
LVS cannot complete at the top on this machine. Run once more on the final
layout, top-20r (no routing marker), with nothing else on the machine from
start to end and without swap, it was killed by the out-of-memory handler
after 27 minutes 45 seconds at 46.7 GiB, in the sign-off's own process, as
on every earlier layout; on top-12, with 88 GB of swap added, it had reached
a virtual size of 153 GB (runs/svd_top_second_route.rst, section 4). It
stands as a `tool:` row, with the partitions' LVS, the flat-timing check and
the routing check's shorts standing in.

The table gives the targets against what has been measured for revision A.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Inline throughput | 2,000 views per 1,000 cycles | 2,000 | bench `test=workload` |
| Long-string throughput | 32,000 bytes per 1,000 cycles | 32,000 (seed 1); seeds 2 and 3 give 31,710 and 31,879 | bench `test=workload`, runs/bench_throughput.rst |
| Bench runs | all pass | 11 of 11 pass at every level; revision B 12 of 12 at the bank and the top | `signoff run --only bench` |
| Conflict-free line latency | at most 14 cycles | 11 at RTL and on the final netlists of every level | `make check-latency`, runs/bench_latency.rst |
| Coverage | 90% of lines and branches | 100% and 100% at every level | runs/coverage.rst |
| Mutants | 26 of 30 and 14 of 20 caught | top's draw: 28 of 30 and 20 of 20; decode_pack's own draw: 26 of 30 and 20 of 20 (one catch holds at seed 1 only) | `signoff run --only mutants` at the top |
| Gate-level simulation | every run from random starts | every run passes on the final netlists of decode_pack (dp-7) and the bank (gb-27); every run passes on the top's final netlist (top-20r) | `signoff run`, gatesim |
| Setup at SS, 1.0 GHz | met | decode_pack +6.3 ps in sign-off (dp-7); bank -56.3 ps in sign-off (gb-27); top -641.6 ps, from `u_bank0`'s return line to decode_pack (top-20r, as top-20; top-19 -638.4 ps, top-12 -1,182.6 ps); flat timing -1,543.4 ps on the same path | runs/signoff.csv |
| Hold at FF | met | decode_pack +4.2 ps (dp-7); bank -54.4 ps (gb-27); top -53.2 ps at 179 endpoints, the DMA and view ingress port registers, met at SS, output hold met (top-20r, after the hold repair on the routed database; top-19 -53.9 ps at 326); flat timing -148.8 ps | runs/signoff.csv |
| Utilization | 52% bank, 46% decode_pack | decode_pack 46.8% (dp-7); bank 55.4% (gb-27), which the own check fails | `make check-final-LEVEL` |
| SLVT share | at most 28% of cells | decode_pack 1.4% (dp-7); bank 13.6% after 1,805 swaps (gb-27); top 2.7% and the whole block 6.7% (top-20r) | flow/checks/final_targets.tcl |
| Cells | 19,000 bank, 25,000 decode_pack, 11,000 top (locked ceilings 38,000, 60,000, 22,000) | bank 18,398 placed (gb-27); decode_pack 80,293 placed (dp-7), whose logic cells pass the size check (1.5 times the ceiling); top 21,071 own cells placed (top-20r) | runs/runs.csv |
| Scan | full scan, balanced chains | 15 chains of 68 to 2,018 flip-flops; shift simulation passes on the final netlists of decode_pack (dp-7), the bank (gb-27) and the top, through all 15 chains (top-20r) | flow/checks/scan_shift.sh |
| Four-state simulation | no unknown control output after reset | pass | `make check-four-state` |
| Global-route overflow | none | decode_pack 0 (dp-7); bank 694 after the tree, and 22,115 markers after three detailed-routing rounds (gb-27); top: FastRoute left 14,905 in the final table (1,245 caused by nets) after 25 rounds on the committed floorplan (top-17a); CUGR counts 4,628 of wire overflow, and detailed routing ends at 4 markers in five rounds (top-19), and again at 4 after the hold repair (top-20), then at none after seven rounds (top-20r) | runs/gather_bank_floorplans.rst, runs/svd_top_second_route.rst, runs/svd_top_third_route.rst |
| Early constraint checks | pass | pass at every level | `make ci` |
| Routing, IR drop, DRC, LVS | as specified | decode_pack passes all four (DRC on 61 of 304 windows, dp-7); the bank passes IR drop and fails the other three on its routing markers (gb-27); the top passes routing (no marker, top-20r) and IR drop (1.97%) and fails DRC (953 markers), and its LVS cannot complete on this machine (killed at 46.7 GiB on top-20r, alone on the machine, as on top-20 and top-12), which a `tool:` row records (top-20r) | runs/signoff.csv |
| Slew, port buffers, port skew | as specified | decode_pack passes all three (port skew 25.6 ps, dp-7); the bank misses slew (260 pins up to 0.486 ns) and port skew (101.3 ps) (gb-27); the top passes port buffers and misses slew (239 pins up to 1.041 ns), capacitance (18 pins), port skew (111.5 ps) and clock slew (103.7 ps at 2 pins) (top-20r) | `signoff/pending` |
| Flat timing, channels, outline, M7 reservation | as specified; die at most 115,000 um² | outline 1.50:1 and 103,823 um², five channels and the M7 share (34.5%) pass, and no signal wire lies in the reserved M7 tracks (top-20r; top-12 had 32 shapes there); flat timing fails (func SS setup -1,543.4 ps, hold -133.8 ps; shift hold -138.3 ps at SS and -154.3 ps at FF), with every loaded driver extracted and every register clocked in both modes | `make check-floorplan` |
| Revision B ECO | at most 300 cells added or moved per level | bank 239 (gb-27-revb3), top 179 (top-20r-revb), both within; equivalence with the synthesized RTL passes at both | `eco_count.tcl`, `signoff run`, equiv |
| Revision B scan | shift passes at every level | passes: the bank's chain of 1,845 and the top's 15 chains (top-20r-revb) | `make check-scan-revb` |

## Required tools

These are installed on the build machine and are not fetched by the project:
the `signoff` command (the project's sign-off, which is the only judge of
SIGNOFF PASS), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, Python 3 and GNU make. `make model`
also needs Debian's `rumur` package and a C compiler. The sign-off's
`lvs` check needs more memory than the build machine has at the top (with
signoff 1.6d it was killed at 46.7 GiB without swap on the final layout,
alone on the machine, and after 64 minutes at 153 GB with 88 GB of swap); it is listed as a `tool:` row in
`signoff/pending`, and the checks named there stand in for it. Since the check runs inside the sign-off's own
process, a whole run of the top ends with it, so the top's runs leave `lvs`
out with `--only`.

## Test command

    make ci

`.ci/run` calls it. It runs, at every level, `signoff run --only
lock,design,bench,coverage` and `signoff run --early`, revision B's bench at
the bank and the top (`--only lock,design,bench`), the mutation check at the top,
the latency check at RTL, the flow of `decode_pack` through global placement with its checks on
unconstrained endpoints, unmatched constraints, macros and supplies, and the
floorplan check with its deliberately wrong input.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the three levels, the shared package and the wrappers |
| `tb/` | the self-checking top-level testbench (eleven runs, twelve in revision B) and the bank-level fairness bench |
| `model/` | the reference model, the case generator and the Murphi models |
| `tests/cases/` | directed cases written by the model, and the wrong floorplan for the check |
| `flow/` | ORFS configuration, constraints by level and mode, and the Tcl hooks |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the locked limits |
| `doc/` | specification, interface, partitions, review table and integration notes |
| `eco/` | revision B as patches on revision A's RTL and bench, and the ECO of each change as a patch module and a recipe |
| `runs/` | table of runs, run records and layout pictures |

## Main targets

| Target | Action |
|---|---|
| `make synth-LEVEL`, `place-LEVEL` | synthesize or place one level (`gather_bank`, `decode_pack`, `svd_top`) |
| `make views-LEVEL` | LEF and Liberty of a partition, one corner a session |
| `make early-LEVEL` | `signoff run --early` on the placed database |
| `make cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `eco-LEVEL`, `final-LEVEL` | clock tree with scan stitching, global and detailed routing, threshold swaps on the routed paths that miss setup, fill, final report and GDS |
| `make handoff`, `handoff-A`, `handoff-B` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode of every level, for revision A and B; `HANDOFF_LAYOUTS=existing` takes the final databases as they stand |
| `make signoff` | every level to GDS, `signoff run` at every level, and the project's own checks (hours; outside CI) |
| `make check-scan`, `check-four-state`, `check-flat-timing`, `check-final`, `check-latency` | the project's own checks: scan shift through every chain, four-state simulation, flat timing in sta, final-layout targets, conflict-free line latency at RTL and on the final netlists |
| `make revb-sources` | revision B's RTL and bench: the patches of eco/ applied to a copy under build/revb |
| `make eco-revb-LEVEL` | revision B as an ECO on the level's routed database, from its recipe in eco/, with its count of added and moved cells |
| `make views-revb-gather_bank`, `check-scan-revb`, `signoff-revb` | the bank's revision B views, scan shift and `signoff run` of revision B (part of `make signoff`) |
| `make check-floorplan` | utilization, keep-outs, pin sides, orientation, layers and scan ports |
| `make model` | the Murphi models (outside CI) |
| `make ci` | the checks above that CI runs |

Open items stand in `signoff/pending` with their figures.
