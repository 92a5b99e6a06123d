# Bytownite-AHQ

Bytownite-AHQ is the ordered any-hit candidate queue of a GPU ray-tracing core, in ASAP7 at 1.18 GHz (847 ps). The traversal unit opens rays and sends candidate hits on two ingress ports. The block keeps up to eight candidates per ray in distance order, offers them nearest first to a batch former that groups them by hit-group key, dispatches one record per cycle to the shader scheduler, takes results two per cycle, prunes and commits in distance order, and sends each ray's closest accepted hit on a commit port. It has two levels: the top `ahq` (spine, batch former, ports, APB registers) and six mirrored copies of the hardened slice partition `ahq_slice`, each holding 128 rays and ten SRAM macros.

<img src="runs/ahq_place.png" alt="Placed top level: six slices in three mirrored rows around the spine, the batch former's head at the north edge" height="420">

The picture is the placed top level of run T5: placement density over the floorplan, with the six slice views in red, the spine between them and the head with the batch former's four macros at the north edge.

## Status

**Not signed off.** RTL freeze has not been declared. The RTL, the testbench, the protocol models and the documents cover the whole design at full size with six slices (runs/sizing.rst). The slice is routed with no router violation, and its whole sign-off run S7 passes every check but the mutant bar (20 of 30 caught in the slice's own draw, bar 26). The top is placed and meets the placement goal. The top's H-tree, routing, GDS and whole sign-off, flat timing across both levels, and the project's own checks of clock insertion, hierarchy skew, tap spread, hold-buffer and SLVT share on the routed block are not built yet. Open items stand with their figures in `signoff/pending`. The project's checks passed on a clean clone of commit 6e3bcd8 in 29 minutes (runs/runs.rst, section 2).

The table below sets the specification's targets against what has been measured. Runs are those of runs/runs.rst, each with the commit of its inputs.

| Target | Limit | Measured | Run, commit |
| --- | --- | --- | --- |
| Setup, SS, both modes, flat, extracted | slack >= 0 | not run flat; slice alone +33.0 ps (extracted, every corner and mode); top placement estimate +59.7 ps | S7 a85844b; T5 a85844b |
| Hold, SS and FF, both modes, flat | slack >= 0 | not run flat; slice alone +8.3 ps SS, +5.1 ps FF | S7 a85844b |
| Clock insertion, port to any flop or SRAM pin | <= 640 ps | top tree not built; slice alone 219.6 ps at SS | S7 a85844b |
| Skew across the hierarchy | <= 120 ps | top tree not built; slice alone 24.7 ps | S7 a85844b |
| Arrival spread across slice taps | <= 20 ps | not built | -- |
| Hold buffers | < 7% of cell area | not measured | -- |
| SLVT cells | <= 32% | 4.2% of the routed slice's cells, 6.0% of the placed spine's (counted from the DEFs by hand; the project's own check is not written yet) | S7, T5 a85844b |
| Slice utilization | 62% | 58.6% (outline 108.0 x 194.4 um, not frozen) | S7 a85844b |
| Static IR drop | <= 3% (0.5% slice, 2.5% top) | slice 0.27%; top not run by sign-off | S7 a85844b |
| Ingress rate | >= 1,900 per 1,000 cycles | 1910 | S7 a85844b |
| Dispatch rate | >= 950 per 1,000 cycles | 987; with SLICES = 4 (design review R6) 937, open | S7 a85844b; bench-slices4 6cb2665 |
| Result rate | >= 1,900 per 1,000 cycles | 1995 | S7 a85844b |
| Placed cells | about 270,000 | 6 x 31,406 + 53,073 = 241,509 | S7, T5 a85844b |

## Using it

The project needs the machine's sign-off command `signoff` (its verdict SIGNOFF PASS is the only sign-off), the four flow tools listed with their versions and steps in [tools/README.rst](tools/README.rst), and the open tools Verilator, OpenROAD, KLayout and rumur. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
| --- | --- |
| `make check` | the test command (`scripts/checks.sh`, which CI's `.ci/run` calls after its installs): sign-off source checks and mutants at both levels, both flows through slice routing and top placement, early sign-off, floorplan checker |
| `make` | every result from committed files, through the slice's GDS and views and the top's placement |
| `make bench` | the eleven testbench runs in Verilator, as sign-off runs them |
| `make bench-slices4` | the workload with four slices (design review R6) |
| `make bench-fourstate` | four-state run: no control output unknown after reset |
| `make model` | both protocol models (outside CI) |
| `make place-slice`, `make route-slice`, `make place-top` | layout stages; each is redone when the content of its inputs changes |
| `make signoff` | the whole sign-off as far as the levels are built; fails while the top is unrouted |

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
