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

The run rel-3 (runs/release_run_3.rst) rebuilt every layout at 26170b8
from rel-2's placements (same stage keys) with the scan-out gates behind
the `scan_en` port buffer (c7b45f9), and ran each level's sign-off with
make signoff's commands one by one. **`decode_pack` is signed off, in
both revisions, by dp-rel3's SIGNOFF PASS**, a run under the sign-off
configuration of ac4966f, before the short-edge deck joined it (ce24777);
no whole sign-off run under the present configuration exists. Its DRC
rests on the sign-off's check of a sample of 61 of its 304 windows (no
marker) and on the short-edge deck over the whole GDS, rebuilt at 7ebd344
with dp-rel3's stage keys (no gap); the flow's deck over every window was
not completed. **The bank and the top of either revision are not signed
off**: the bank's runs of both revisions end OPEN, every miss under a row
of signoff/pending, and the top cannot pass while its `lvs` check is
killed by the out-of-memory handler (tried again on top-rel3: killed
after 29 minutes at 46.7 GiB).

| Level | Revision A | Revision B |
|---|---|---|
| `decode_pack` | **SIGNOFF PASS** (dp-rel3, configuration of ac4966f): setup +12.2 ps, hold +0.9 ps at FF in both modes, port skew 36.0 ps, routing and LVS clean; DRC: no marker in the sign-off's sample of 61 of 304 windows, no M1 to M3 gap under 18 nm over the whole GDS, the flow's deck over every window not completed (runs/drc_whole_die.rst) | unchanged; revision A's layout and views |
| `gather_bank` | not signed off (gb-rel3): OPEN; routing (15,201 markers), DRC (1,336 in the sign-off's sample of 36 of 110 windows; over the whole die 11,132 of the flow's deck and 1,807 M1 to M3 gaps under 18 nm, runs/drc_whole_die.rst), LVS (312 shorts), setup -119.7 ps, hold -4.0 ps, port skew 59.5 ps, slew (256 pins) | not signed off (gb-rel3-revb, 239 cells added): OPEN; setup -209.6 ps, hold -4.6 ps, 18,707 routing markers, 1,512 DRC markers in the sign-off's sample (over the whole die 12,592 of the flow's deck, 4 of them M6 bends where the ECO's wire overlaps a supply strap, and 1,965 M1 to M3 gaps under 18 nm), 288 LVS shorts, port skew, slew, capacitance |
| `svd_top` | not signed off (top-rel3, on gb-rel3's and dp-rel3's views): its timing checks with the shift SDC of d0b3840 leave only misses under rows (setup -397.1 ps at SS at 165 endpoints, dma_tvalid into the DMA beat clock gate; hold -15.7 ps at FF at 52; port skew 71.9 ps; clock slew 176.0 ps at TT; slew at 203 pins); routing 1 marker (shorts of net5033 with `u_bank0`'s obstruction, which the retry did not mend); the port buffer, IR drop, equivalence, gate-level simulation, bench, coverage and scan shift pass; DRC 954 markers at the east banks' pin edges; IR drop 1.97%; LVS killed at 46.7 GiB after 29 minutes | not built in rel-3: the revision B ECO on top-rel3 stops in its detailed route with DRT-1231 (a pin without access point in a cell it does not touch), so make signoff stops there; rel-2's figures (top-rel2-revb) stand in signoff/pending |

The sign-off's `drc` check runs the flow's deck on a sample of windows
of a large die, and that deck drops every M1 to M3 gap under 18 nm that
ends at a short edge. Every sign-off configuration therefore adds the
project's deck `flow/checks/drc_short_edges.drc` (`decks.own`), which
marks those gaps over the whole GDS, and `make check-drc-whole` runs the
flow's deck on every window of each final GDS (runs/drc_whole_die.rst).
On the layouts rebuilt at 7ebd344 the new deck finds no gap in
`decode_pack`, 1,807 in the bank (1,965 in revision B) and 1,948 in the
top (the bank's and 69 places at `decode_pack`'s north edge), all listed
in `signoff/pending`. No whole-die figure of the flow's deck exists for
`decode_pack` or the top, and no sign-off run of either with the new deck
has reached a verdict. On the part of `decode_pack` that it covered,
`make check-drc-whole` marks rules that the sign-off counts as stock
(M1.S.6, M4.S.3 to M4.S.5), so that own check would fail `decode_pack`
where its sign-off passes.

While the top's `lvs` check stands as a `tool:` row, its two runs are
PARTIAL at best, so `make signoff` fails and the top is not signed off
even with every other check passing.

rel-2 (runs/release_run_2.rst, make signoff at 1a1891e in 193 minutes)
ended "NOT SIGNED OFF" with `decode_pack` failing only on the `scan_en`
port buffer, which rel-3 mends.

`signoff run --release` was run once at every level of revision A, with
dp-7, gb-27 and top-12 as the layouts: `decode_pack` ended in SIGNOFF PASS
(28 checks passed, in 42 minutes), `gather_bank` in SIGNOFF FAIL on
routing, DRC, LVS, slack, clocks and electrical, and at `svd_top` the run
was killed by the out-of-memory handler in its LVS check after 31 minutes,
so it gave no verdict. It was not run again on later layouts.

Every miss stands in `signoff/pending` with its figure from rel-2 and its
cause. rel-1 (d122e98, runs/release_run.rst) and the runs of record before
it (dp-7 of 260786b, gb-27 of 624dadf, top-22d of b9fe200, and their
revision B) are kept in runs/ with their figures; the sections below give
their history.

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

`decode_pack` ends in SIGNOFF PASS in rel-3 (dp-rel3), with the scan-out gates behind the `scan_en` port buffer; in rel-2 (dp-rel2, which equals dp-8) it failed on that port buffer alone; dp-7 and dp-8 ended in SIGNOFF PASS under the earlier shift SDC, which held `scan_en` constant, so that the check passed over the port, and rel-1's dp-rel1, from the scripts before 134937d, missed port skew alone. The bank stands its four macros in a row with every port on
its north edge. The committed scripts give gb-rel1 and, figure for figure, gb-rel2 (runs/release_run.rst, runs/release_run_2.rst),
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

The top's layout of the committed scripts is top-rel3, built in rel-3 on
gb-rel3's and dp-rel3's views, whose figures stand in the tables above; its
hold repair's routing leaves shorts of one net with `u_bank0`'s
obstruction near (110.3, 145.9) um, which a retry from new guides did not
mend (top-rel2 kept 6 at the same place; top-rel1 routed clean). The layout of record before rel-1 was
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
LVS cannot complete at the top on this machine. Tried again in rel-3 on
top-rel3, with only the scan shift simulations beside it, it was killed
after 29 minutes at 46.7 GiB (48,964,032 kB). Run last in rel-2 on
top-rel2, it was killed by the out-of-memory handler after 33 minutes at
46.7 GiB, in the sign-off's own process; alone in rel-1 on top-rel1 (no
routing marker), after 26 minutes, as on top-20r (27 minutes 45 seconds, alone) and every earlier
layout; on top-12, with 88 GB of swap added, it had reached
a virtual size of 153 GB (runs/svd_top_second_route.rst, section 4). It
stands as a `tool:` row, with the partitions' LVS, the flat-timing check and
the routing check's shorts standing in.

The table gives the targets against what has been measured for revision A,
from the release run rel-2 where it gives the figure.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Inline throughput | 2,000 views per 1,000 cycles | 2,000 | bench `test=workload` |
| Long-string throughput | 32,000 bytes per 1,000 cycles | missed: 32,000 at seed 1, 31,710 and 31,879 at seeds 2 and 3; the interface specification states at least 31,700 | bench `test=workload`, runs/bench_throughput.rst |
| Bench runs | all pass | every run passes at every level of both revisions (rel-2) | `signoff run`, bench |
| Conflict-free line latency | at most 14 cycles | 11 at RTL and on the final netlists of every level (rel-2) | `make check-latency`, runs/bench_latency.rst |
| Coverage | 90% of lines and branches | 100% and 100% at every level (rel-2) | runs/coverage.rst |
| Mutants | 26 of 30 and 14 of 20 caught | rel-2: top 28 of 30 and 20 of 20 (revision B the same); decode_pack 27 of 30 (one more proved equivalent) and 20 of 20; bank 29 of 30 and 18 of 20 (revision B 29 of 30 and 20 of 20) | `signoff run`, mutants |
| Gate-level simulation | every run from random starts | every run passes on the final netlists of every level of both revisions in rel-2 | `signoff run`, gatesim |
| Setup at SS, 1.0 GHz | met | rel-2: decode_pack +10.2 ps; bank -86.7 ps at 76 endpoints (gb-27 -56.3 ps); top -398.0 ps at 49 endpoints, from `dma_tvalid` to the DMA ingress's beat clock gate (top-rel1 -390.3 ps, top-22d -330.1 ps); flat timing -415.2 ps; shift mode met at every level, every register behind a clock gate timed | runs/signoff.csv, runs/release_run_2.rst |
| Hold at FF | met | rel-2, both modes: decode_pack +2.4 ps; bank -3.7 ps (gb-27 -54.4 ps); top -16.7 ps at 2 endpoints, DMA port registers, met at SS, output hold met (top-rel1 -35.4 ps at 189); flat timing -60.3 ps (-61.0 ps at SS) | runs/signoff.csv |
| Utilization | 52% bank, 46% decode_pack | rel-2: decode_pack 46.8%; bank 55.4%, which the own check fails | `make check-final-LEVEL` |
| SLVT share | at most 28% of cells | rel-2: decode_pack 1.5%; bank 11.8%; top 1.9% and the whole block 5.9% | flow/checks/final_targets.tcl |
| Cells | 19,000 bank, 25,000 decode_pack, 11,000 top (locked ceilings 38,000, 60,000, 22,000) | rel-2: bank 18,378 placed; decode_pack 80,282 placed, whose logic cells pass the size check (1.5 times the ceiling); top 20,887 own cells placed | runs/runs.csv |
| Scan | full scan, balanced chains | 15 chains of 68 to 2,018 flip-flops; shift simulation passes through every chain on the final netlists of every level of revision A (rel-3) and of both revisions (rel-2) | flow/checks/scan_shift.sh |
| Four-state simulation | no unknown control output after reset | pass (rel-2) | `make check-four-state` |
| Global-route overflow | none | decode_pack 0 (dp-7); bank 979 after the tree, and 15,436 markers after three detailed-routing rounds (rel-2, as rel-1; gb-27: 694 and 22,115); top: CUGR with only M2's layer share, and the eco stage's rounds end at 6 markers (rel-2; rel-1: none, top-22d: 3) | runs/gather_bank_floorplans.rst, runs/svd_top_layer_adjustments.rst, runs/release_run_2.rst |
| Early constraint checks | pass | pass at every level | `make ci` |
| Routing, IR drop, DRC, LVS | as specified | DRC over the whole die (7ebd344's rebuild): the bank 11,132 markers of the flow's deck and 1,807 M1 to M3 gaps under 18 nm, revision B 12,592 and 1,965, decode_pack no gap, the top 1,948 gaps (runs/drc_whole_die.rst); rel-2: decode_pack passes all four; the bank passes IR drop (0.55%) and fails the other three on its routing markers; the top passes IR drop (1.97%), fails routing (6 shorts with `u_bank0`'s obstruction) and DRC (841 markers at the east banks' pin edges), and its LVS cannot complete on this machine (killed at 46.7 GiB after 33 minutes, as on every earlier layout), which a `tool:` row records | runs/release_run_2.rst |
| Slew, port buffers, port skew | as specified | rel-3: the port buffers pass at both partitions; decode_pack passes slew and port skew (36.0 ps); the bank misses slew (256 pins up to 0.530 ns) and port skew (59.5 ps); rel-2: the top passes capacitance and misses slew (199 pins up to 0.960 ns), port skew (79.7 ps at 19 registers) and clock slew (111.3 ps at 7 pins) | `signoff/pending` |
| Flat timing, channels, outline, M7 reservation | as specified; die at most 115,000 um² | rel-2: outline 394.0 by 263.5 um (1.50:1, 103,823 um²), five channels and the M7 share (34.5%) pass, and no wire lies in the 65 reserved M7 columns; flat timing fails (func SS setup -415.2 ps, hold -61.0 ps; func FF hold -60.3 ps; shift hold -61.0 ps at SS and -60.3 ps at FF, shift setup met), with every loaded driver extracted and every register clocked in both modes | `make check-floorplan`, `make check-flat-timing` |
| Revision B ECO | at most 300 cells added or moved per level | rel-2: bank 239, top 179, both within; equivalence with the synthesized RTL passes at both | `eco_count.tcl`, `signoff run`, equiv |
| Revision B scan | shift passes at every level | passes: the bank's chain of 1,845 and the top's 15 chains (rel-2) | `make check-scan-revb` |

## Required tools

These are installed on the build machine and are not fetched by the project:
the `signoff` command (the project's sign-off, which is the only judge of
SIGNOFF PASS), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), KLayout, Verilator, Icarus Verilog, Python 3 and GNU make. `make model`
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
| `make signoff` | every level of both revisions to GDS and views, `signoff run` at every level, the project's own checks, and the top's `lvs` last and alone, then judges each of its six runs (both partitions, the top without and with only `lvs`, revision B's bank and top) by its last SIGNOFF line and fails, naming them, unless every one says SIGNOFF PASS; while the top's `lvs` stands as a `tool:` row its two runs are PARTIAL, so `make signoff` fails and the top is not signed off; levels run side by side on their own cores (`SIGNOFF_PLACEMENT`, set for this 15-core machine; give `SIGNOFF_PLACEMENT=` elsewhere); rel-1's parts gave an estimate of 4 h 10 min to 4 h 35 min, and rel-2's added to about 7 h 20 min on a shared machine (runs/release_run_2.rst); not timed whole on a free machine; outside CI |
| `make check-scan`, `check-four-state`, `check-flat-timing`, `check-final`, `check-latency` | the project's own checks: scan shift through every chain, four-state simulation, flat timing in sta, final-layout targets, conflict-free line latency at RTL and on the final netlists |
| `make check-drc-whole`, `check-drc-whole-LAYOUT`, `drc-stock-rules` | the flow's deck on every 20 um window and the short-edge deck on the whole die of each final GDS of both revisions; `drc-stock-rules` rewrites the list of rules that stock layouts break |
| `make revb-sources` | revision B's RTL and bench: the patches of eco/ applied to a copy under build/revb |
| `make eco-revb-LEVEL` | revision B as an ECO on the level's routed database, from its recipe in eco/, with its count of added and moved cells |
| `make views-revb-gather_bank`, `check-scan-revb`, `signoff-revb` | the bank's revision B views, scan shift and `signoff run` of revision B (part of `make signoff`) |
| `make check-floorplan` | utilization, keep-outs, pin sides, orientation, layers and scan ports |
| `make model` | the Murphi models (outside CI) |
| `make ci` | the checks above that CI runs |

Open items stand in `signoff/pending` with their figures.
