# Bytownite-AHQ

Bytownite-AHQ is the ordered any-hit candidate queue of a GPU ray-tracing core, in ASAP7 at 1.18 GHz (847 ps). The traversal unit opens rays and sends candidate hits on two ingress ports. The block keeps up to eight candidates per ray in distance order, offers them nearest first to a batch former that groups them by hit-group key, dispatches one record per cycle to the shader scheduler, takes results two per cycle, prunes and commits in distance order, and sends each ray's closest accepted hit on a commit port. It has two levels: the top `ahq` (spine, batch former, ports, APB registers) and six mirrored copies of the hardened slice partition `ahq_slice`, each holding 128 rays and ten SRAM macros.

<img src="runs/ahq_route_m2.png" alt="Routed top level of the closing run M2: clock nets on M6 and M7 over the six slices, the spine and the head" height="420">

The picture is the routed top level of the closing run M2 (commit 34043f8), which the release run R1 repeats byte for byte, with only its clock nets on M6 and M7 drawn: the H-tree from the clock port at the south edge up the spine, the head's branch to the batch former's registers, the spine's local and port trees, and the outlines of the six slices and of the head with its four macros.

## Status

**Release 1.0, not signed off at the top.** The release run R1, one `make signoff` from a clean clone of commit c1dbe4d (runs/release.rst), ends **SIGNOFF PASS ahq_slice** and **SIGNOFF OPEN ahq**. Every check of the top passes but the static IR drop, which stays open as a fault of the sign-off command (a `tool:` row in `signoff/pending`). The release sign-off, `signoff run --release` on R1's build, gives **SIGNOFF PASS ahq_slice** (R2) and **SIGNOFF FAIL ahq** (R3), because the release bars allow no open item. The project's own checks, the top's static drop solve among them, passed in R1. R1 repeats the layouts of the closing runs M2 and M3 byte for byte, and every figure below comes from R1 unless the row names another run.

- RTL freeze is declared: the RTL and macro models are frozen as of commit 6cb2665 (Bytownite-AHQ specification, section 9.1), and the slice outline is fixed at 102.384 x 194.4 um (section 6.1).
- `ahq_slice`: SIGNOFF PASS, 29 checks passed, in R1 and with the release bars in R2, as in M3, M2, M1 and S10.
- `ahq`: 29 checks passed in R1, lvs, drc, slack, clocks, bench, coverage, mutants, gatesim, rtl, record and levels among them. `ir` is open: the sign-off analysis draws each slice's whole current from 38 nodes on the line across the slice's middle and reads 4.41% (VDD) and 4.85% (VSS) against the top's 2.5%, the same in R1 as in M3. The project's own solve (`make check-ir-top`), with each slice's current at its own supply joints, reads 1.64% (VDD) and 2.24% (VSS) in the top and 1.90% and 2.50% with the slice's own drop, within 2.5% and 3%, and stands in for it.
- The top's supply grid was rebuilt for the south edge of the die, where the slices' register files draw most (runs P1 to P12, runs/top_power.rst). Before it, the own solve read 6.27% on VSS.
- The top's clock puts the port registers at 599.3 to 635.4 ps against the neighbours' 640 ps, and the neighbour check passes at every port in both modes and corners (worst setup +21.1 ps, hold +18.9 ps).
- Open items stand with their figures in `signoff/pending`; weaknesses that no check fails are listed under "Known weaknesses" below.

The table below sets the specification's targets against the release run R1 (commit c1dbe4d, the layout of M2 and M3) unless the row names another run (runs/runs.rst).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup, SS, both modes, flat, extracted | slack >= 0 | +23.7 ps func, +277.3 ps shift | R1 |
| Setup, SS, top with slice views (sign-off) | slack >= 0 | +14.3 ps | R1 |
| Hold, SS and FF, both modes, flat | slack >= 0 | +17.4 ps SS, +1.8 ps FF | R1 |
| Clock insertion, port to any flop or SRAM pin | <= 640 ps | 635.4 ps (675.9 ps late derated) | R1 |
| Skew across the hierarchy | <= 120 ps | 62.1 ps | R1 |
| Port registers against the neighbours' clock at 640 ps | setup and hold >= 0 at every port | all pass, worst setup +21.1 ps, hold +18.9 ps; port registers 599.3 to 635.4 ps | R1 |
| Arrival spread across slice taps | <= 20 ps | 14.0 ps | R1 |
| Hold buffers | < 7% of cell area | 6.07% of the whole design, the top alone 8.09% | R1 |
| SLVT cells | <= 32% | 10.48% | R1 |
| Slice utilization | 62% | 62.05% (outline 102.384 x 194.4 um, fixed) | R1 |
| Static IR drop | <= 3% (0.5% slice, 2.5% top) | slice 0.27%; top 1.64% VDD and 2.24% VSS, 1.90% and 2.50% with the slice (`make check-ir-top`); 4.41% and 4.85% as sign-off models the slices (open, tool item) | R1 |
| Ingress rate | >= 1,900 per 1,000 cycles | 1910 | R1 |
| Dispatch rate | >= 950 per 1,000 cycles | 987; with SLICES = 4 (design review R6) 937, open | R1; bench-slices4, d84051a |
| Result rate | >= 1,900 per 1,000 cycles | 1995 | R1 |
| Mutants caught | >= 85%, control >= 70% | slice 86.7%, control 95%; top 90%, control 90% in R1 and 95% with the bench's cancel sweep (B18) | R1; B18, 80f8dbf |
| Coverage, lines and branches | >= 90% | 100% at both levels | R1 |
| Cells | about 270,000 | 276,462 standard cells (6 slices and the top, fillers, decaps and taps left out) | R1 |

## Release 1.0

Release 1.0 is the layout of the closing runs M2 and M3 with its documents and run records (runs/release.rst). Its files are those of commit c1dbe4d, on which the release runs were made, and the release commit 7f97ec8 (tag `release-1.0`) adds only documents and run records. Later commits add the bench's cancel sweep (runs B17 to B21) and a second draw of the top's rule-deck windows (R4), which the release runs did not use.

- Runs: R1, `make signoff` from a clean clone with an empty HOME (1 h 40 min on fourteen cores, exit 0); R2 and R3, `signoff run signoff/NAME.toml --release` on R1's build at the slice and at the top.
- Verdicts: the slice passes with the release bars (R2, SIGNOFF PASS ahq_slice). The top does not (R3, SIGNOFF FAIL ahq, exit 1), because the release bars allow no open item and its sign-off static drop stays open.
- Contents: the RTL and SRAM models, the testbench with its reference model, scenarios and protocol models, the constraints, the layout flow of both levels, the project's own checks, the sign-off configurations and open items, the documents and the run records. No built file is committed.
- Open items with their figures: the top's sign-off static drop, 4.41% (VDD) and 4.85% (VSS) against 2.5% as the command models the slices, with the project's own solve at 1.64% and 2.24% in the top and 2.50% at most with the slice (tool item); the dispatch rate with four slices, 937 of 950 per 1,000 cycles (design review R6). The weaknesses below stand as well.
- Rebuilding: clone the repository, link `build/` to a scratch folder if wanted, and run `make` for the views in the table below, or `make signoff` to build and judge them as R1 did. The flow runs its tools at four threads and repeats exactly, so a rebuild gives the same DEFs and netlists.

## Known weaknesses

- The top's own hold buffers are 8.09% of its cell area in M2, over 7% if the limit is read per level; the whole design is at 6.07%.
- The margins that the clock structure left on K6 are mostly spent in M2: the latest clock pin is 4.6 ps inside its 640 ps and flat hold at FF 1.8 ps, because the supply grid moved the top's clock trees and taps.
- The tap spread grew from 5.3 ps on K6 to 14.0 ps in M2, within its 20 ps. The middle row's branch shares an M7 column with the trunk, and the router ran other nets beside it. A trial with that branch moved 3.24 um west (K15) spread the taps by 1.8 ps; it is not in the layout (runs/top_taps.rst).
- The H-tree's wide-wire rule asks for a doubled width of 0.064 um on M6 and M7, which the kit's width table does not allow, so the router draws the tree at the minimum width and does not keep the doubled spacing, while the clock tree stage's estimate takes the doubled width (31.5 ps earlier taps than a minimum-width tree, runs/top_taps.rst).
- The flat check and the flow take the port budgets' reference register over different sets of registers (all sinks against the top's own). They agree only while the top's clock trees end with the slices'; with M7 straps every 5.4 um they did not, and flat hold at FF failed by 10.6 ps (run P8).
- On the routed T14 the top's side of five slice link groups took up to 648 ps of its 600 ps budget; every link still closes, because the slice uses at most 146 ps of its 222 ps (specification, section 7.4). This was not measured again on M2.
- The batch former issues about one record in six cycles once all 32 batches stay open (a CONFIG.TIMEOUT of 64 and more with 256 keys); with the sustained workload's timeout of 16 the many-keys run reaches 987 per 1,000 cycles (`make bench-keys256`).
- Five mutants of the slice's draws survive: 17, 26 and 93 change only the cycles of transfers, and 25 and 28 cannot change a port by arguments read from the RTL that no equivalence run backs (runs/bench.rst, section 9). The top's survivors are 2, 12 and 26 of its draw and 94 of its control draw, which only holds an offer longer in the match stage by an argument read from the RTL (runs/bench.rst, section 10).
- The sign-off rule deck runs on a fifth of each die's 10 um windows a draw: R1 to R3 checked 350 of the top's 1,750 and 44 of the slice's 220, and R4 another 350 of the top's. The rest of the layout has not been through the deck.
- The bench's bound on a due commit (`commit_wait`, 500 cycles in the terminate run) is the bench's own; the specification gives no number.
- The specification does not say, as seen from the ports, when a finished ray's commit counts as due, nor the order of two commits of one ray ID at the commit ports.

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
