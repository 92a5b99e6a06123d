# Bytownite-AHQ

Bytownite-AHQ is the ordered any-hit candidate queue of a GPU ray-tracing core, in ASAP7 at 1.18 GHz (847 ps). The traversal unit opens rays and sends candidate hits on two ingress ports. The block keeps up to eight candidates per ray in distance order, offers them nearest first to a batch former that groups them by hit-group key, dispatches one record per cycle to the shader scheduler, takes results two per cycle, prunes and commits in distance order, and sends each ray's closest accepted hit on a commit port. It has two levels: the top `ahq` (spine, batch former, ports, APB registers) and six mirrored copies of the hardened slice partition `ahq_slice`, each holding 128 rays and ten SRAM macros.

<img src="runs/ahq_route_k11.png" alt="Routed top level K11: the clock H-tree and the head branch on M6 and M7 over the six slices, the spine and the head" height="420">

The picture is the routed top level of run K11 (the clock tree of commit e744255) with only its clock nets on M6 and M7 drawn: the H-tree from the clock port at the south edge up the spine, the head's own branch beside the trunk to the batch former's registers, the spine's local and port trees, and the outlines of the six slices and of the head with its four macros. The routed top of T14, which M1 signed off, is in runs/ahq_route.png.

## Status

**Not signed off.** One `make signoff` run from a clean clone of commit f84377e (run M1, runs/make_signoff.rst) ends **SIGNOFF PASS ahq_slice** and **SIGNOFF OPEN ahq**: every check of the top passes but the static IR drop, which stays open as a tool item in `signoff/pending`. The project's own checks, both equivalence checks, both scan-shift simulations and the four-state run passed in the same run. Figures below are from M1 unless the table names another run.

- RTL freeze is declared: the RTL and macro models are frozen as of commit 6cb2665 (Bytownite-AHQ specification, section 9.1), and the slice outline is fixed at 102.384 x 194.4 um from the measured routed area at 62% utilization (section 6.1).
- `ahq_slice`: SIGNOFF PASS, 29 checks passed (coverage and mutants included), in M1 as in S10 before it.
- `ahq`: 29 checks passed (lvs, drc, slack, clocks, bench, coverage, mutants, gatesim, rtl and levels among them) and `ir` open. The `ir` check draws each slice's whole current along one line across the slice's middle and reads 5.88% against the top's 2.5%, while the top's own cells read 1.84%; it stays open as a tool item in `signoff/pending`, with `make check-slice-feed` standing in. It was tried again with sign-off 1.6d on 2026-12-24 and read the same figures.
- M1 rebuilt both layouts from committed files, and its final DEF and netlist of each level are the same byte for byte as those of S10 and T14.
- After M1 the top's clock was rebuilt so that its port registers sit near the neighbours' clock, and the flow's port margin was dropped (runs K1 to K12, runs/top_clock.rst). On the routed top K6 every project check passes (K7), the new neighbour check included: port registers at 595.1 to 620.0 ps, latest clock pin 620.0 ps. K6 has not been through `signoff run`, so the sign-off verdicts above are still those of T14's clock.
- The project's own static drop check of the top (`make check-ir-top`), with each slice's current at its own supply joints, also misses: 3.00% (VDD) and 6.27% (VSS) at the bottom edge of slices 0 and 1, against 2.5%. The grid at the south edge is short of feed points; this is listed as `ir-top` in `signoff/pending`.
- The project's checks (`make check`, as CI runs them) passed on a clean clone of commit 48da74d in 25 minutes: 13 passed, 0 failed, both levels routed with the new clock tree (top final setup +27.4 ps, hold +9.8 ps, 0 router violations; runs/runs.rst, section 2). That top differs from K6, because its slice views came through the SPEF, and the project's own checks were not run on it.
- Open items stand with their figures in `signoff/pending`; weaknesses that no check fails are listed under "Known weaknesses" below.

The table below sets the specification's targets against what has been measured, with the run (runs/runs.rst) and the commit of its inputs. M1, on commit f84377e, gave the same figures as C7, S10 and T15 in every row that it measures. The four-slice dispatch rate and the 1.84% at the top's own cells come only from the runs named beside them.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup, SS, both modes, flat, extracted | slack >= 0 | +20.6 ps func, +310.4 ps shift (T14); +23.7 ps func, +187.1 ps shift (K6) | C7 on T14 and S8, a66f5bc; K7 on K6 (clock of e744255) |
| Hold, SS and FF, both modes, flat | slack >= 0 | +25.6 ps SS, +10.3 ps FF (T14, with the flow's port margin); +31.3 ps SS, +10.3 ps FF (K6, no margin) | C7, a66f5bc; K7 (clock of e744255) |
| Clock insertion, port to any flop or SRAM pin | <= 640 ps | 577.3 ps (618.5 ps late derated) on T14; 620.0 ps (660.5 ps late derated) on K6 | C7, a66f5bc; K7 (clock of e744255) |
| Skew across the hierarchy | <= 120 ps | 70.3 ps (T14); 55.2 ps (K6) | C7, a66f5bc; K7 (clock of e744255) |
| Port registers against the neighbours' clock at 640 ps | setup and hold >= 0 at every port | 5 of 8 items fail on T14 (hold -22.8 ps at FF); all pass on K6, worst setup +15.7 ps, hold +18.6 ps, port registers 595.1 to 620.0 ps | K1 on T14; K7 (clock of e744255) |
| Arrival spread across slice taps | <= 20 ps | 6.2 ps (T14); 5.3 ps (K6) | C7, a66f5bc; K7 (clock of e744255) |
| Hold buffers | < 7% of cell area | 6.33% of the whole design, the top alone 8.97% (T14); 6.30%, the top alone 8.89% (K6) | C7, a66f5bc; K7 (clock of e744255) |
| SLVT cells | <= 32% | 10.47% | C7, a66f5bc |
| Slice utilization | 62% | 62.05% (outline 102.384 x 194.4 um, fixed) | C7, a66f5bc; S10, bdd42b7 |
| Static IR drop | <= 3% (0.5% slice, 2.5% top) | slice 0.27%; top 3.00% VDD and 6.27% VSS at the bottom edge of slices 0 and 1, 3.26% and 6.53% with the slice (missed, `make check-ir-top`); 5.84% and 5.88% as sign-off models the slices (open, tool item) | S10 and M1; check-ir-top on T14 with the power of T15 |
| Ingress rate | >= 1,900 per 1,000 cycles | 1910 | S10, bdd42b7 |
| Dispatch rate | >= 950 per 1,000 cycles | 987; with SLICES = 4 (design review R6) 937, open | S10, bdd42b7; bench-slices4, d84051a |
| Result rate | >= 1,900 per 1,000 cycles | 1995 | S10, bdd42b7 |
| Cells | about 270,000 | 277,703 standard cells (6 slices and the top, fillers, decaps and taps left out) | C7, a66f5bc |

## Known weaknesses

- The top's own hold buffers are 8.89% of its cell area on K6, over 7% if the limit is read per level; the whole design is at 6.30%. The input port registers sit 11 to 36 ps after the constraints' mean reference, so their inputs need hold buffers against it.
- The port registers of K6 end 20 to 45 ps before the neighbours' 640 ps, because the head's latest register is 24 ps after its mean and 15 ps are kept for routing; that margin rests on two routed runs.
- On the routed T14 the top's side of five slice link groups takes up to 648 ps of its 600 ps budget; every link still closes with 63 ps or more, because the slice uses at most 146 ps of its 222 ps (specification, section 7.4).
- The stage prologues of the placement and clock-tree stages of both levels do not use the shared procedures yet (flow/common/level.tcl), to leave those stages' results unchanged.
- The batch former issues about one record in six cycles once all 32 batches stay open (a CONFIG.TIMEOUT of 64 and more with 256 keys); with the sustained workload's timeout of 16 the many-keys run reaches 987 per 1,000 cycles (`make bench-keys256`).
- Six mutants of the slice's draws survive (17, 25, 26, 28 and control 93, 107). Mutants 17 and 93 move port transfers to other cycles with the same outcome; the others changed nothing in the runs made, but no equivalence run shows that they change nothing at the ports (runs/bench.rst, section 8). The top's control mutants 95 and 110 are now killed by the full-list sweep of the lists run.
- The specification does not say, as seen from the ports, when a finished ray's commit counts as due, so the bench opens a ray behind its commit only when all its results have long returned; the order of two commits of one ray ID at the commit ports is not stated either, and the bench takes both orders.

## Using it

The project needs the machine's sign-off command `signoff` (its verdict SIGNOFF PASS is the only sign-off), the four flow tools listed with their versions and steps in [tools/README.rst](tools/README.rst), and the open tools Verilator, OpenROAD, KLayout and rumur. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
| --- | --- |
| `make check` | the test command (`scripts/checks.sh`, which CI's `.ci/run` calls after its installs): sign-off source checks with mutants and coverage at both levels, beside both layout flows through routing and the final stage, equivalence and scan shift of both final netlists, early sign-off and the floorplan checker |
| `make` | every hand-off view of both levels from committed files (table below) |
| `make signoff` | `make`, then the floorplan checker, `signoff run` of `ahq_slice` and of `ahq`, the project's own checks, the equivalence checks, the scan-shift simulations and the four-state run; run it in a clean checkout |
| `make own-checks` | flat timing across both levels, port timing against the neighbours' clock, clock insertion, skew and tap spread, slice utilization, SLVT and hold-buffer share, slice supply joints and the top's static drop (`scripts/checks.mk`; the drop check needs Python with SciPy and reads both sign-off runs) |
| `make equiv-slice`, `make equiv-top` | equivalence of each level's final netlist with its RTL |
| `make scan-shift-slice`, `make scan-shift-top` | scan-shift simulation of each level's final netlist through every chain |
| `make bench` | the eleven testbench runs in Verilator, as sign-off runs them |
| `make bench-slices4` | the workload with four slices (design review R6) |
| `make bench-keys256` | the sustained workload with hit-group keys drawn from 256 values |
| `make bench-fourstate` | four-state run: no control output unknown after each reset |
| `make model` | both protocol models (outside CI) |
| `make place-slice`, `route-slice`, `eco-slice`, `place-top`, `cts-top`, `route-top`, `final-top`, `gds-top`, `views-top` | layout stages; each is redone when the content of its inputs changes |

The hand-off views that `make` builds are listed below.

| Target | Files |
| --- | --- |
| `gds-top` | `build/ahq/ahq.gds`, the top with the slice's GDS merged in |
| `netlist-top` | `build/ahq/ahq_flat.v`, the whole block in one Verilog file, linked with the kit's cells and the SRAM macros alone |
| `views-slice` | `build/ahq_slice/ahq_slice.lef`, `ahq_slice_slow.lib`, `ahq_slice_typical.lib`, `ahq_slice_fast.lib`, `ahq_slice.v`, `ahq_slice.spef`, `ahq_slice_func.sdc`, `ahq_slice_shift.sdc` |
| `views-top` | `build/ahq/ahq.lef`, `ahq_slow.lib`, `ahq_typical.lib`, `ahq_fast.lib`, `ahq.v`, `ahq.spef`, `ahq_func.sdc`, `ahq_shift.sdc` |
| `budgets-slice` | `build/ahq_slice/ahq_slice_budgets.sdc`, every slice port's budget with the tap arrival it assumes |
| `tap-report` | `build/ahq/reports/tap_report.txt`, each tap's arrival at SS and FF, the spread, the port-register window and the latest sink |
| `gds-slice` | `build/ahq_slice/ahq_slice.gds` |

One SPEF serves every corner of a level, because ASAP7 has one set of extraction rules.

`build/` is a scratch folder and is never committed.

## Contents

| Folder | Contents |
| --- | --- |
| `rtl/`, `models/` | SystemVerilog RTL, one module per file; simulation models of the three SRAM macros |
| `tb/`, `model/`, `tests/cases/` | testbench, Python reference model and scenario generator, generated scenarios |
| `model/murphi/` | protocol models of the message flow and the list pipeline |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/`, `tools/` | layout scripts by stage, checkers, tool layer |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | runs table, run records, pictures |
