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
| `svd_top` | not signed off (top-22d, scripts of b9fe200): setup -330.1 ps, hold -26.2 ps at FF (7 endpoints), routing (3 M6 shorts), DRC (1,194 markers), slew, port skew, clock slew; hold at SS, output hold, capacitance, IR drop, equivalence, gate-level simulation and scan shift pass; LVS cannot complete here (killed at 46.7 GiB on top-20r, alone on the machine) | not signed off (top-22d-revb, top-22d with the recipe ECO of 59e160a in the five routing rounds of 9f87f45, on the bank's views of gb-27-revb3): 179 cells added; equivalence, frozen, macro, port-buffer checks pass and IR drop is within 2%; setup -330.1 ps, hold -26.0 ps at FF, routing (top-22d's 3 shorts), DRC (1,274 markers), slew, port skew as top-22d; run without LVS |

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
figures from b9fe200 (top-22d; top-20r, top-19 of 994a36b with the hold
repair stage of 9f87f45, and top-12, from 51f6832, were the final layouts
before it), and the revision B figures from the ECO stage of 59e160a (bank,
gb-27-revb3) and of 9f87f45 (top, top-22d-revb, built on top-22d).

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
runs/gather_bank_floorplans.rst, section 11), as did CUGR with only M2's
layer share, which cleared the top's detours: 36,929 markers after the
first round (gb-39).

The top's final layout is top-22d (runs/svd_top_layer_adjustments.rst),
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
LVS cannot complete at the top on this machine. Run once more on top-20r
(no routing marker), the final layout before top-22d, with nothing else on the machine from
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
| Gate-level simulation | every run from random starts | every run passes on the final netlists of decode_pack (dp-7) and the bank (gb-27); every run passes on the top's final netlist (top-22d) | `signoff run`, gatesim |
| Setup at SS, 1.0 GHz | met | decode_pack +6.3 ps in sign-off (dp-7); bank -56.3 ps in sign-off (gb-27); top -330.1 ps at 46 endpoints, from `dma_tvalid` to the DMA ingress's beat clock gate (top-22d; top-20r -641.6 ps, top-12 -1,182.6 ps); flat timing -400.3 ps, the DMA row address to `u_bank2` | runs/signoff.csv |
| Hold at FF | met | decode_pack +4.2 ps (dp-7); bank -54.4 ps (gb-27); top -26.2 ps at 7 endpoints, DMA port registers, met at SS, output hold met (top-22d; top-20r -53.2 ps at 179); flat timing -74.0 ps | runs/signoff.csv |
| Utilization | 52% bank, 46% decode_pack | decode_pack 46.8% (dp-7); bank 55.4% (gb-27), which the own check fails | `make check-final-LEVEL` |
| SLVT share | at most 28% of cells | decode_pack 1.4% (dp-7); bank 13.6% after 1,805 swaps (gb-27); top 2.1% and the whole block 6.6% (top-22d) | flow/checks/final_targets.tcl |
| Cells | 19,000 bank, 25,000 decode_pack, 11,000 top (locked ceilings 38,000, 60,000, 22,000) | bank 18,398 placed (gb-27); decode_pack 80,293 placed (dp-7), whose logic cells pass the size check (1.5 times the ceiling); top 20,893 own cells placed (top-22d) | runs/runs.csv |
| Scan | full scan, balanced chains | 15 chains of 68 to 2,018 flip-flops; shift simulation passes on the final netlists of decode_pack (dp-7), the bank (gb-27) and the top, through all 15 chains (top-22d) | flow/checks/scan_shift.sh |
| Four-state simulation | no unknown control output after reset | pass | `make check-four-state` |
| Global-route overflow | none | decode_pack 0 (dp-7); bank 694 after the tree, and 22,115 markers after three detailed-routing rounds (gb-27); top: FastRoute left 14,905 in the final table (1,245 caused by nets) after 25 rounds on the committed floorplan (top-17a); CUGR counts 2,602 of wire overflow with only M2's layer share (4,628 with 15% off M3 to M7, top-19), and detailed routing ends at 5 markers in five rounds, 3 after the eco stage (top-22d) | runs/gather_bank_floorplans.rst, runs/svd_top_third_route.rst, runs/svd_top_layer_adjustments.rst |
| Early constraint checks | pass | pass at every level | `make ci` |
| Routing, IR drop, DRC, LVS | as specified | decode_pack passes all four (DRC on 61 of 304 windows, dp-7); the bank passes IR drop and fails the other three on its routing markers (gb-27); the top passes IR drop (1.97%) and fails routing (3 M6 shorts; top-20r had none) and DRC (1,194 markers; top-20r 953) (top-22d), and its LVS cannot complete on this machine (killed at 46.7 GiB on top-20r, alone on the machine, as on top-20 and top-12), which a `tool:` row records | runs/signoff.csv |
| Slew, port buffers, port skew | as specified | decode_pack passes all three (port skew 25.6 ps, dp-7); the bank misses slew (260 pins up to 0.486 ns) and port skew (101.3 ps) (gb-27); the top passes port buffers and capacitance and misses slew (204 pins up to 1.093 ns), port skew (88.1 ps) and clock slew (123.6 ps at 6 pins) (top-22d) | `signoff/pending` |
| Flat timing, channels, outline, M7 reservation | as specified; die at most 115,000 um² | outline 1.50:1 and 103,823 um², five channels and the M7 share (34.5%) pass, and no signal wire lies in the reserved M7 tracks (top-22d; top-12 had 32 shapes there); flat timing fails (func SS setup -400.3 ps, hold -62.9 ps; func FF hold -74.0 ps; shift hold -72.0 ps at SS and -77.1 ps at FF), with every loaded driver extracted and every register clocked in both modes | `make check-floorplan` |
| Revision B ECO | at most 300 cells added or moved per level | bank 239 (gb-27-revb3), top 179 (top-22d-revb), both within; equivalence with the synthesized RTL passes at both | `eco_count.tcl`, `signoff run`, equiv |
| Revision B scan | shift passes at every level | passes: the bank's chain of 1,845 and the top's 15 chains (top-22d-revb) | `make check-scan-revb` |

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
