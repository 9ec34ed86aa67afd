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
revisions (doc/integration.rst).

`make signoff` was run once from a clean clone of commit d122e98 with
`build/` empty (rel-1, runs/release_run.rst). In 197 minutes it built every
level of revision A and revision B's bank with their views, ran `signoff
run` at both partitions and at revision B's bank, ran the project's own
checks, and ran the top's `lvs` check last and alone. It found two faults
in make signoff itself, mended in 556ba65: the partitions' failed runs kept
the top's run from starting, and revision B's top started its synthesis
before `decode_pack`'s views existed. The steps that they had left out (the
top's sign-off run, and revision B's top with its ECO, views and sign-off
run) were run after it in the same clone at 556ba65, whose stage keys are
d122e98's. With the faults mended, a whole run is estimated at about 4 h
10 min to 4 h 35 min from its parts, within the 6 h goal; that has not been
timed in one run. The table gives each level's verdict in that run and
in dp-8, which rebuilt `decode_pack` from its clock tree with the fix of
its port skew. `decode_pack` is signed off (dp-8); the bank and the top
are not.

| Level | Revision A | Revision B |
|---|---|---|
| `decode_pack` | **SIGNOFF PASS** (dp-8, the committed scripts of 134937d, built from the clock tree on rel-1's placement): setup +10.2 ps, hold +2.4 ps, port skew 34.5 ps; in rel-1 (dp-rel1, d122e98) not signed off: port skew 99.7 ps at 2 of 1,591 port registers, every other check passing | unchanged; revision A's layout (in rel-1, dp-rel1's layout and views) |
| `gather_bank` | not signed off (gb-rel1): routing (14,797 markers in the sign-off, 15,436 by the router after three rounds), DRC, LVS, setup -86.7 ps, hold -3.7 ps, port skew 66.1 ps, slew; its run said FAIL on a pending row with nothing left under it (clock slew) and on a miss without a row (output setup -0.5 ps), both since mended in signoff/pending | not signed off (gb-rel1-revb, 239 cells added): OPEN, every miss pending; equivalence, frozen and scan pass; setup -235.8 ps, hold -4.3 ps, routing, DRC, LVS, port skew, slew |
| `svd_top` | not signed off (top-rel1): routing clean; setup -390.3 ps, hold -35.4 ps at FF (189 endpoints), DRC 884 markers, port skew 69.3 ps, clock slew 136.7 ps, slew; IR drop, equivalence, gate-level simulation and scan pass; LVS killed at 46.7 GiB after 26 minutes alone on the machine | not signed off (top-rel1-revb, top-rel1 with the recipe ECO): 179 cells added, count PASS; equivalence, frozen, IR drop, gate-level simulation and scan pass, routing clean; setup -388.8 ps, hold -35.1 ps at FF (185 endpoints), DRC 769 markers, port skew 69.5 ps, clock slew 136.8 ps, slew; its run said FAIL on two routing rows with nothing left under them and on the levels check (dp-rel1's FAIL), rows since mended; run without LVS |

`decode_pack`'s port skew is a regression of the scripts: its port
registers may take a clock leaf at most 20 um away since the limit was set
for the bank, and two of them needed 21.8 and 22.2 um, as in dp-7, which
was signed off before the limit. Commit 134937d gives `decode_pack` 25 um,
and dp-8 signs off with it (runs/release_run.rst, section 4).

`signoff run --release` was run once at every level of revision A, with
dp-7, gb-27 and top-12 as the layouts: `decode_pack` ended in SIGNOFF PASS
(28 checks passed, in 42 minutes), `gather_bank` in SIGNOFF FAIL on
routing, DRC, LVS, slack, clocks and electrical, and at `svd_top` the run
was killed by the out-of-memory handler in its LVS check after 31 minutes,
so it gave no verdict. It was not run again on rel-1's layouts.

Every miss stands in `signoff/pending` with its figure from rel-1 and its
cause. The runs of record before rel-1 (dp-7 of 260786b, gb-27 of 624dadf,
top-22d of b9fe200, and their revision B) are kept in runs/ with their
figures; the sections below give their history.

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
and its timing misses are top-22d's own. Its five detailed-routing rounds
leave none of their own (top-22d's 3 shorts stay), and the DRC markers rise
from 1,194 to 1,274 (top-22d-revb). A clearing write to `STATUS` and a malformed
view in the same cycle now have a test, which catches the hand-made mutant
that once survived (runs/revision_b_function.rst, section 5.2).

### Closure

`decode_pack` is signed off (dp-8, and dp-7 before it); the release run's dp-rel1, from the scripts before 134937d, missed port skew alone (see above). The bank stands its four macros in a row with every port on
its north edge. The committed scripts give gb-rel1 (runs/release_run.rst),
with an overflow of 979 after the tree and 15,436 routing markers after
three rounds; its layout of record before that, gb-27
(runs/gather_bank_floorplans.rst), kept 694 and 22,115. Eight later trials
on gb-27's floorplan did not route better: a compact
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
runs/gather_bank_floorplans.rst, section 11), as did CUGR with only M2's
layer share, which cleared the top's detours: 36,929 markers after the
first round (gb-39).

The top's layout of the committed scripts is top-rel1, built in the
release run on gb-rel1's and dp-rel1's views, which routes clean and whose
figures stand in the tables above. Its layout of record before that was
top-22d (runs/svd_top_layer_adjustments.rst),
built by the committed scripts of b9fe200 from top-19's floorplan and
placement (runs/svd_top_third_route.rst, section 7; the floorplan follows a
routing budget for every bus, specification, section 8.4, and was reviewed
twice, doc/design_review.rst, section 3). Three changes went in, each at a
cause found in the route guides and the paths:

- The global route (CUGR) keeps only M2's layer share for pin access. With
  15% off M3 to M7 it had sent single return and DMA nets round
  decode_pack (`ret_data[66]`: about 690 um of guides between pins 154 um
  apart, 885 ps of wire) through a side channel that held about 140 nets on
  its 298 M3 tracks. On the same tree the route's setup at SS went from
  -755.5 ps to -650.1 ps and TNS from -27.7 ns to -15.6 ns, with less
  overflow by CUGR's own count (2,781 against 4,628).
- Each stream's 256 port registers get a local clock root before the tree
  is built (runs/svd_top_ingress_tree.rst); on the committed route this
  had cut the hold misses at FF from 473 to 5 (top-21b).
- The eco stage buffers the 64 nets whose route guides still run more than
  150 um beyond their pins' box, in the nearer side channel, before its
  hold repair. Without it (top-22) the worst path was `ret_data[5]` at
  -789.7 ps.

The sign-off of top-22d reads setup -330.1 ps at SS (46 endpoints;
top-20r, the final layout before it: -641.6 ps, 71), hold -26.2 ps at FF at 7
endpoints (179) and -6.3 ps at TT, hold at SS and output hold met, port
skew 88.1 ps (111.5 ps), and IR drop 1.97%; structure, crossings,
equivalence, gate-level simulation, port buffers and the scan shift
simulation through all 15 chains pass. It loses against top-20r in three
places: 3 M6 shorts at the pin edges of decode_pack and `u_bank0` (top-20r:
none; routing the named nets again from their guides raised them to 6,
top-22e), 1,194 DRC markers at the east banks' pin edges (953), and clock
slew 123.6 ps at 6 pins (103.7 ps at 2). The worst setup paths now run from
`dma_tvalid` into the DMA ingress's control: its beat clock gate stands at
the root of its registers' tree, so its clock arrives about 460 ps before
the port budgets' reference, and that control logic stands on the south
edge and in the west bank channel, about 260 um from its ports. A placement
region for the DMA ingress stopped in global placement (RSZ-2008, top-23).
Both revisions' hand-off views are rebuilt on top-22d
(runs/handoff_views.rst).
LVS cannot complete at the top on this machine. Run last and alone in the
release run on top-rel1 (no routing marker), it was killed by the
out-of-memory handler after 26 minutes at 46.7 GiB, in the sign-off's own
process, as on top-20r (27 minutes 45 seconds, alone) and every earlier
layout; on top-12, with 88 GB of swap added, it had reached
a virtual size of 153 GB (runs/svd_top_second_route.rst, section 4). It
stands as a `tool:` row, with the partitions' LVS, the flat-timing check and
the routing check's shorts standing in.

The table gives the targets against what has been measured for revision A,
from the release run (rel-1) where it gives the figure.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Inline throughput | 2,000 views per 1,000 cycles | 2,000 | bench `test=workload` |
| Long-string throughput | 32,000 bytes per 1,000 cycles | 32,000 (seed 1); seeds 2 and 3 give 31,710 and 31,879 | bench `test=workload`, runs/bench_throughput.rst |
| Bench runs | all pass | every run passes at every level of both revisions (rel-1) | `signoff run`, bench |
| Conflict-free line latency | at most 14 cycles | 11 at RTL and on the final netlists of every level (rel-1) | `make check-latency`, runs/bench_latency.rst |
| Coverage | 90% of lines and branches | 100% and 100% at every level (rel-1) | runs/coverage.rst |
| Mutants | 26 of 30 and 14 of 20 caught | rel-1: top 28 of 30 and 20 of 20; decode_pack 27 of 30 (one more proved equivalent) and 20 of 20; bank 29 of 30 and 18 of 20 (revision B 29 of 30 and 20 of 20) | `signoff run`, mutants |
| Gate-level simulation | every run from random starts | every run passes on the final netlists of every level in rel-1, and of revision B's bank | `signoff run`, gatesim |
| Setup at SS, 1.0 GHz | met | decode_pack +10.2 ps (dp-8; dp-rel1 +3.4 ps); rel-1: bank -86.7 ps at 76 endpoints (gb-27 -56.3 ps); top -390.3 ps at 34 endpoints, from `dma_tvalid` to the DMA ingress's beat clock gate (top-22d -330.1 ps, top-12 -1,182.6 ps); flat timing -336.3 ps | runs/signoff.csv, runs/release_run.rst |
| Hold at FF | met | decode_pack +2.4 ps (dp-8; dp-rel1 +0.8 ps); rel-1: bank -3.7 ps (gb-27 -54.4 ps); top -35.4 ps at 189 endpoints, DMA port registers, met at SS, output hold met (top-22d -26.2 ps at 7); flat timing -58.4 ps | runs/signoff.csv |
| Utilization | 52% bank, 46% decode_pack | rel-1: decode_pack 46.8%; bank 55.4%, which the own check fails | `make check-final-LEVEL` |
| SLVT share | at most 28% of cells | rel-1: decode_pack 1.5%; bank 11.8%; top 2.5% and the whole block 6.0% | flow/checks/final_targets.tcl |
| Cells | 19,000 bank, 25,000 decode_pack, 11,000 top (locked ceilings 38,000, 60,000, 22,000) | rel-1: bank 18,378 placed; decode_pack 80,293 placed (dp-8: 80,282), whose logic cells pass the size check (1.5 times the ceiling); top 20,857 own cells placed | runs/runs.csv |
| Scan | full scan, balanced chains | 15 chains of 68 to 2,018 flip-flops; shift simulation passes through every chain on the final netlists of every level of both revisions (rel-1) | flow/checks/scan_shift.sh |
| Four-state simulation | no unknown control output after reset | pass (rel-1) | `make check-four-state` |
| Global-route overflow | none | decode_pack 0 (dp-7); bank 979 after the tree, and 15,436 markers after three detailed-routing rounds (rel-1; gb-27: 694 and 22,115); top: CUGR with only M2's layer share, detailed routing ends at 12 markers and the eco stage's rounds at none (rel-1; top-22d: 3 left) | runs/gather_bank_floorplans.rst, runs/svd_top_layer_adjustments.rst, runs/release_run.rst |
| Early constraint checks | pass | pass at every level | `make ci` |
| Routing, IR drop, DRC, LVS | as specified | decode_pack passes all four (dp-8, and dp-rel1 in rel-1); rel-1: the bank passes IR drop (0.55%) and fails the other three on its routing markers; the top passes routing and IR drop (1.97%), fails DRC (884 markers at the east banks' pin edges), and its LVS cannot complete on this machine (killed at 46.7 GiB after 26 minutes, alone on the machine, as on every earlier layout), which a `tool:` row records | runs/release_run.rst |
| Slew, port buffers, port skew | as specified | decode_pack passes all three in dp-8 (port skew 34.5 ps), and missed port skew in rel-1 (99.7 ps at 2 registers, section above); rel-1: the bank misses slew (197 pins up to 0.640 ns) and port skew (66.1 ps), and its clock slew now passes; the top passes port buffers and capacitance and misses slew (211 pins up to 0.924 ns), port skew (69.3 ps at 1 register) and clock slew (136.7 ps at 7 pins) | `signoff/pending` |
| Flat timing, channels, outline, M7 reservation | as specified; die at most 115,000 um² | rel-1: outline 394.0 by 263.5 um (1.50:1, 103,823 um²), five channels and the M7 share (34.5%) pass, and no wire lies in the 65 reserved M7 columns; flat timing fails (func SS setup -336.3 ps, hold -15.6 ps; func FF hold -58.4 ps; shift hold -20.0 ps at SS and -60.9 ps at FF), with every loaded driver extracted and every register clocked in both modes | `make check-floorplan`, `make check-flat-timing` |
| Revision B ECO | at most 300 cells added or moved per level | rel-1: bank 239, top 179, both within; equivalence with the synthesized RTL passes at both | `eco_count.tcl`, `signoff run`, equiv |
| Revision B scan | shift passes at every level | passes: the bank's chain of 1,845 and the top's 15 chains (rel-1) | `make check-scan-revb` |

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
| `make signoff` | every level of both revisions to GDS and views, `signoff run` at every level, the project's own checks, and the top's `lvs` last and alone, then judges each of its six runs (both partitions, the top without and with only `lvs`, revision B's bank and top) by its last SIGNOFF line and fails, naming them, unless every one says SIGNOFF PASS; while the top's `lvs` stands as a `tool:` row its two runs are PARTIAL, so `make signoff` fails and the top is not signed off; levels run side by side on their own cores (`SIGNOFF_PLACEMENT`, set for this 15-core machine; give `SIGNOFF_PLACEMENT=` elsewhere); about 4 h 10 min to 4 h 35 min (estimate from rel-1, runs/release_run.rst; outside CI) |
| `make check-scan`, `check-four-state`, `check-flat-timing`, `check-final`, `check-latency` | the project's own checks: scan shift through every chain, four-state simulation, flat timing in sta, final-layout targets, conflict-free line latency at RTL and on the final netlists |
| `make revb-sources` | revision B's RTL and bench: the patches of eco/ applied to a copy under build/revb |
| `make eco-revb-LEVEL` | revision B as an ECO on the level's routed database, from its recipe in eco/, with its count of added and moved cells |
| `make views-revb-gather_bank`, `check-scan-revb`, `signoff-revb` | the bank's revision B views, scan shift and `signoff run` of revision B (part of `make signoff`) |
| `make check-floorplan` | utilization, keep-outs, pin sides, orientation, layers and scan ports |
| `make model` | the Murphi models (outside CI) |
| `make ci` | the checks above that CI runs |

Open items stand in `signoff/pending` with their figures.
