# Bytownite-AHQ

Bytownite-AHQ is the ordered any-hit candidate queue of a GPU ray-tracing core, in ASAP7 at 1.18 GHz (847 ps). The traversal unit opens rays and sends candidate hits on two ingress ports. The block keeps up to eight candidates per ray in distance order, offers them nearest first to a batch former that groups them by hit-group key, dispatches one record per cycle to the shader scheduler, takes results two per cycle, prunes and commits in distance order, and sends each ray's closest accepted hit on a commit port. It has two levels: the top `ahq` (spine, batch former, ports, APB registers) and six mirrored copies of the hardened slice partition `ahq_slice`, each holding 128 rays and ten SRAM macros.

<img src="runs/ahq_route.png" alt="Routed top level: the clock H-tree on M6 and M7 over the six slices, the spine and the head" height="420">

The picture is the routed top level of run T14 with only its clock nets on M6 and M7 drawn: the H-tree from the clock port at the south edge up the spine to its three row branches and six slice taps, the spine's local trees, and the outlines of the six slices and of the head with the batch former's four macros.

## Status

**Not signed off.** One `make signoff` run from a clean clone of commit f84377e (run M1, runs/make_signoff.rst) ends **SIGNOFF PASS ahq_slice** and **SIGNOFF OPEN ahq**: every check of the top passes but the static IR drop, which stays open as a tool item in `signoff/pending`. The project's own checks, both equivalence checks, both scan-shift simulations and the four-state run passed in the same run. Figures below are from M1 unless the table names another run.

- RTL freeze is declared: the RTL and macro models are frozen as of commit 6cb2665 (Bytownite-AHQ specification, section 9.1), and the slice outline is fixed at 102.384 x 194.4 um from the measured routed area at 62% utilization (section 6.1).
- `ahq_slice`: SIGNOFF PASS, 29 checks passed (coverage and mutants included), in M1 as in S10 before it.
- `ahq`: 29 checks passed (lvs, drc, slack, clocks, bench, coverage, mutants, gatesim, rtl and levels among them) and `ir` open. The `ir` check draws each slice's whole current along one line across the slice's middle and reads 5.88% against the top's 2.5%, while the top's own cells read 1.84%; it stays open as a tool item in `signoff/pending`, with `make check-slice-feed` standing in. It was tried again with sign-off 1.6d on 2026-12-24 and read the same figures.
- M1 rebuilt both layouts from committed files, and its final DEF and netlist of each level are the same byte for byte as those of S10 and T14.
- The project's checks (`make check`, as CI runs them) passed on a clean clone of commit b711aa2 in 29 minutes: 13 passed, 0 failed, both levels routed (runs/runs.rst, section 2).
- Open items stand with their figures in `signoff/pending`; weaknesses that no check fails are listed under "Known weaknesses" below.

The table below sets the specification's targets against what has been measured, with the run (runs/runs.rst) and the commit of its inputs. M1, on commit f84377e, gave the same figures as C7, S10 and T15 in every row that it measures. The four-slice dispatch rate and the 1.84% at the top's own cells come only from the runs named beside them.

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup, SS, both modes, flat, extracted | slack >= 0 | +20.6 ps func, +310.4 ps shift | C7 on T14 and S8, a66f5bc |
| Hold, SS and FF, both modes, flat | slack >= 0 | +25.6 ps SS, +10.3 ps FF (both modes) | C7, a66f5bc |
| Clock insertion, port to any flop or SRAM pin | <= 640 ps | 577.3 ps (618.5 ps with the late derate) | C7, a66f5bc |
| Skew across the hierarchy | <= 120 ps | 70.3 ps | C7, a66f5bc |
| Arrival spread across slice taps | <= 20 ps | 6.2 ps | C7, a66f5bc |
| Hold buffers | < 7% of cell area | 6.33% of the whole design (the top alone 8.97%) | C7, a66f5bc |
| SLVT cells | <= 32% | 10.47% | C7, a66f5bc |
| Slice utilization | 62% | 62.05% (outline 102.384 x 194.4 um, fixed) | C7, a66f5bc; S10, bdd42b7 |
| Static IR drop | <= 3% (0.5% slice, 2.5% top) | slice 0.27%; top 5.84% VDD and 5.88% VSS at the slices as sign-off models them (open, tool item), 1.84% at the top's own cells | S10, bdd42b7; T15, a66f5bc |
| Ingress rate | >= 1,900 per 1,000 cycles | 1910 | S10, bdd42b7 |
| Dispatch rate | >= 950 per 1,000 cycles | 987; with SLICES = 4 (design review R6) 937, open | S10, bdd42b7; bench-slices4, d84051a |
| Result rate | >= 1,900 per 1,000 cycles | 1995 | S10, bdd42b7 |
| Cells | about 270,000 | 277,703 standard cells (6 slices and the top, fillers, decaps and taps left out) | C7, a66f5bc |

## Known weaknesses

- The port registers are clocked 543 to 575 ps after the clock port (C7), earlier than the plan's 600 to 640 ps, because the latest register of the spine's local trees limits the common delay; the integration notes give the arrival that the neighbours should expect.
- The spine's local trees end about 30 ps after the slices' own trees, because the head's tree reaches 9,800 sinks far from its tap. The layout flow therefore repairs input hold against a reference 25 ps earlier than the constraints give, which costs the top hold buffers: 8.97% of its own cell area, while the whole design is at 6.33%.
- The flow scripts call the router's own extraction option for timing (`extract_parasitics -for_timing`) outside `tools/`; portable scripts would write and read the SPEF instead.
- Two mutants of the top's control draw (95 and 110, the room update of one ray in one slice) survive without an explanation, and four survivors of the slice's draw change nothing at the ports (runs/bench.rst).
- The bench does not drive an open sent while the ray's commit is still inside the slice.

## Using it

The project needs the machine's sign-off command `signoff` (its verdict SIGNOFF PASS is the only sign-off), the four flow tools listed with their versions and steps in [tools/README.rst](tools/README.rst), and the open tools Verilator, OpenROAD, KLayout and rumur. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
| --- | --- |
| `make check` | the test command (`scripts/checks.sh`, which CI's `.ci/run` calls after its installs): sign-off source checks with mutants and coverage at both levels, beside both layout flows through routing and the final stage, equivalence and scan shift of both final netlists, early sign-off and the floorplan checker |
| `make` | every hand-off view of both levels from committed files: GDS, LEF, Liberty per corner, netlist, SPEF and SDC, in `build/ahq_slice` and `build/ahq` |
| `make signoff` | `make`, then the floorplan checker, `signoff run` of `ahq_slice` and of `ahq`, the project's own checks, the equivalence checks, the scan-shift simulations and the four-state run; run it in a clean checkout |
| `make own-checks` | flat timing across both levels, clock insertion, skew and tap spread, slice utilization, SLVT and hold-buffer share (`scripts/checks.mk`) |
| `make equiv-slice`, `make equiv-top` | equivalence of each level's final netlist with its RTL |
| `make scan-shift-slice`, `make scan-shift-top` | scan-shift simulation of each level's final netlist through every chain |
| `make bench` | the eleven testbench runs in Verilator, as sign-off runs them |
| `make bench-slices4` | the workload with four slices (design review R6) |
| `make bench-fourstate` | four-state run: no control output unknown after each reset |
| `make model` | both protocol models (outside CI) |
| `make place-slice`, `route-slice`, `eco-slice`, `place-top`, `cts-top`, `route-top`, `final-top`, `gds-top`, `views-top` | layout stages; each is redone when the content of its inputs changes |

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
