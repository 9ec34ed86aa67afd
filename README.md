# Bharani-SVD

Bharani-SVD is the string-view array decoder of a query-offload accelerator.
It turns Arrow string-view arrays into offset-encoded strings: views arrive
two per cycle on a 256-bit AXI4-Stream, long strings are gathered from a
64 KB staging memory through four gather banks and a reorder buffer, and the
block emits the string bytes on a 256-bit stream and the end offsets on a
64-bit stream. It is built in ASAP7 at 1.0 GHz with OpenROAD-flow-scripts, in
two levels: the top `svd_top` and the partitions `gather_bank` (four copies)
and `decode_pack`, with 20 SRAM macros.

![svd_top placed](runs/svd_top_placed.png)

**Status: not signed off.** The RTL is frozen at commit 7eab373 (revision A).
Every level has been placed, scan-stitched and given its clock tree.
`decode_pack` has routed with no violation and reached GDS (dp-5, picture in runs/decode_pack_routed.png). The bank does not
route: its spine overflows in global routing after the tree
(runs/clock_tree_and_routing.rst). The top has been taken through its tree
and global routing once, on earlier partition views, and has not been
routed. Only decode_pack has reached GDS, and sign-off has not yet run on
its layout. The whole sign-off runs of the bank and
the top (runs/signoff_first_pass.rst) pass every check that needs no layout,
and every check of the missing final layout stands in `signoff/pending`.
The table gives the targets against what has been measured, from commit
1228a29.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Inline throughput | 2,000 views per 1,000 cycles | 2,000 | bench `test=workload` |
| Long-string throughput | 32,000 bytes per 1,000 cycles | 32,000 (seed 1); seeds 2 and 3 give 31,710 and 31,879 | bench `test=workload`, runs/bench_throughput.rst |
| Bench runs | all pass | 11 of 11 pass at every level | `signoff run --only bench` |
| Coverage | 90% of lines and branches | 100% and 100% at every level | runs/coverage.rst |
| Mutants | 26 of 30 and 14 of 20 caught | top's draw: 28 of 30 and 20 of 20; decode_pack's own draw: 26 of 30 and 20 of 20 (one catch holds at seed 1 only) | `signoff run --only mutants` at the top |
| Gate-level simulation | every run from random starts | 11 of 11 on the bank's and the top's synthesized netlists; final netlists not yet built | `signoff run --only gatesim` |
| Setup at SS, 1.0 GHz | met | bank -30.1 ps after its tree (gb-9); decode_pack -12.2 ps (TNS -19.3 ps, 7 endpoints) in sign-off on its routed layout (dp-5); top -848 ps after its tree on earlier views (top-3) | runs/runs.csv |
| Hold at FF | met | bank +6.1 ps after its tree; decode_pack passes at both corners in sign-off on its routed layout (dp-5) | runs/runs.csv |
| Utilization | 52% bank, 46% decode_pack | bank 53.6% after its tree; decode_pack 47.3% after global routing (dp-5, resized from 51.8% in dp-4) | runs/clock_tree_and_routing.rst |
| SLVT share | at most 28% of cells | 0.4% (bank), 0.1% (decode_pack), 0.0% (top), placed | flow/checks/final_targets.tcl |
| Cells | 19,000 bank, 25,000 decode_pack, 11,000 top (locked ceilings 38,000, 50,000, 22,000) | 18,942 bank and 86,557 decode_pack after the tree; top 17,094 synthesized; decode_pack's 69,179 logic cells pass the size check (1.5 times 50,000) | runs/runs.csv |
| Scan | full scan, balanced chains | 15 chains of 68 to 2,018 flip-flops; shift simulation passes on the bank and decode_pack after the tree | flow/checks/scan_shift.sh |
| Four-state simulation | no unknown control output after reset | pass | `make check-four-state` |
| Global-route overflow | none | bank 8,118 to 10,331 (not converging); decode_pack 0, and detailed routing ends with 0 violations and 0 antenna violations (dp-5); top on M6 and M7 | runs/clock_tree_and_routing.rst |
| Early constraint checks | pass | pass at every level | `make ci` |
| Routing, IR drop, DRC, LVS, flat timing, channels, outline, M7 reservation on the final layout | as specified | not run | |

The bank's spine does not route, which stands in `signoff/pending` with
every check of the missing final layouts.

## Required tools

These are installed on the build machine and are not fetched by the project:
the `signoff` command (the project's sign-off, which is the only judge of
SIGNOFF PASS), OpenROAD-flow-scripts with OpenROAD and Yosys (with
`read_slang`), Verilator, Icarus Verilog, Python 3 and GNU make. `make model`
also needs Debian's `rumur` package and a C compiler.

## Test command

    make ci

`.ci/run` calls it. It runs, at every level, `signoff run --only
lock,design,bench,coverage` and `signoff run --early`, the mutation check at the top,
the flow of `decode_pack` through global placement with its checks on
unconstrained endpoints, unmatched constraints, macros and supplies, and the
floorplan check with its deliberately wrong input.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of the three levels, the shared package and the wrappers |
| `tb/` | the self-checking top-level testbench (eleven runs) |
| `model/` | the reference model, the case generator and the Murphi models |
| `tests/cases/` | directed cases written by the model, and the wrong floorplan for the check |
| `flow/` | ORFS configuration, constraints by level and mode, and the Tcl hooks |
| `designs/`, `signoff/` | design descriptions and sign-off configurations, with the locked limits |
| `doc/` | specification, interface, partitions, review table and integration notes |
| `runs/` | table of runs, run records and layout pictures |

## Main targets

| Target | Action |
|---|---|
| `make synth-LEVEL`, `place-LEVEL` | synthesize or place one level (`gather_bank`, `decode_pack`, `svd_top`) |
| `make views-LEVEL` | LEF and Liberty of a partition, one corner a session |
| `make early-LEVEL` | `signoff run --early` on the placed database |
| `make cts-LEVEL`, `grt-LEVEL`, `route-LEVEL`, `final-LEVEL` | clock tree with scan stitching, global and detailed routing, fill, final report and GDS |
| `make handoff` | GDS, netlist, SPEF and SDC of every level, and the partitions' LEF and Liberty per corner |
| `make signoff` | every level to GDS, `signoff run` at every level, and the project's own checks (hours; outside CI) |
| `make check-scan`, `check-four-state`, `check-flat-timing`, `check-final` | the project's own checks: scan shift through every chain, four-state simulation, flat timing in sta, final-layout targets |
| `make check-floorplan` | utilization, keep-outs, pin sides, orientation, layers and scan ports |
| `make model` | the Murphi models (outside CI) |
| `make ci` | the checks above that CI runs |

Open items stand in `signoff/pending` with their figures.
