# Bytownite-AHQ

Bytownite-AHQ is the ordered any-hit candidate queue of a GPU ray-tracing core, in ASAP7 at 1.18 GHz (847 ps). The traversal unit opens rays and sends candidate hits on two ingress ports. The block keeps up to eight candidates per ray in distance order, offers them nearest first to a batch former that groups them by hit-group key, dispatches one record per cycle to the shader scheduler, takes results two per cycle, prunes and commits in distance order, and sends each ray's closest accepted hit on a commit port. It has two levels: the top `ahq` (spine, batch former, ports, APB registers) and six mirrored copies of the hardened slice partition `ahq_slice`, each holding 128 rays and ten SRAM macros.

<img src="runs/ahq_route_m5.png" alt="Routed top level of the release run M5: clock nets on M6 and M7 over the six slices, the spine and the head" height="420">

The picture is the routed top level of the release run M5 (commit 1b005a9), which repeats the closing run M4 byte for byte, with only its clock nets on M6 and M7 drawn: the H-tree from the clock port at the south edge up the spine, the head's branch to the batch former's registers, the spine's local and port trees, and the outlines of the six slices and of the head with its four macros.

## Status

**Release 1.1, not signed off at the top.** The release run M5, one `make signoff` from a clean clone of commit 1b005a9 (runs/release_1_1.rst), ends **SIGNOFF PASS ahq_slice** and **SIGNOFF OPEN ahq**. Every check of the top passes but the static IR drop, which stays open as a fault of the sign-off command (a `tool:` row in `signoff/pending`). The release sign-off, `signoff run --release` on M5's build, gives **SIGNOFF PASS ahq_slice** (M6) and **SIGNOFF FAIL ahq** (M7), because the release bars allow no open item. The project's own checks, the top's static drop solve among them, passed in M5. Release 1.1 differs from release 1.0 in the top's clock tree (the middle row's H-tree branch in a column of its own and a wide-spacing rule that the router keeps; specification, section 7.1), which M4 laid out first; M5 repeats M4's layouts byte for byte, and every figure below comes from M5 unless the row names another run.

- RTL freeze is declared: the RTL and macro models are frozen as of commit 6cb2665 (Bytownite-AHQ specification, section 9.1), and the slice outline is fixed at 102.384 x 194.4 um (section 6.1).
- `ahq_slice`: SIGNOFF PASS, 29 checks passed, in M5 and with the release bars in M6, as in M4, R1, M3, M2, M1 and S10.
- `ahq`: 29 checks passed in M5, lvs, drc, slack, clocks, bench, coverage, mutants, gatesim, rtl, record and levels among them. `ir` is open: the sign-off analysis draws each slice's whole current from 38 nodes on the line across the slice's middle and reads 3.04% (VDD) and 3.35% (VSS) against the top's 2.5% (run W2 on release 1.1's layout, with each SRAM counted once as the corrected limits of the specification have it; 4.41% and 4.85% in M5, M4, R1 and M3, which counted every SRAM twice). M4 itself failed the record check, because the new clock tree moved the top's setup slack from +14.3 to +41.2 ps, beyond the 2% of the period that the check allows; `runs/signoff.csv` now holds M4's figures (commit 1b005a9). The project's own solve (`make check-ir-top`, run W3), with each slice's current at its own supply joints, reads 1.19% (VDD) and 1.61% (VSS) in the top and 1.39% and 1.82% with the slice's own drop, within 2.5% and 3%, and stands in for it (runs/sram_power.rst).
- The top's supply grid was rebuilt for the south edge of the die, where the slices' register files draw most (runs P1 to P12, runs/top_power.rst). Before it, the own solve read 6.27% on VSS.
- The top's clock puts the port registers at 595.1 to 626.9 ps against the neighbours' 640 ps, and the neighbour check passes at every port in both modes and corners (worst setup +27.2 ps, hold +14.6 ps). The six slice taps now arrive within 2.9 ps of each other (14.0 ps in release 1.0; runs/top_taps.rst).
- ECO 1, a functional change of the batch former towards release 1.2, is specified, reviewed and tested as patches on release 1.1, and its layout is closed (run L17). One `make signoff` from a clean clone (M8, with the design-file fix of commit 83029cc for the ECO's sign-off, runs E4 and E5) rebuilt release 1.1's layouts byte for byte and the ECO's layout; the ECO's sign-off passed 29 checks and failed only the static drop, the same tool item as at the top, now listed in `signoff/pending`, and every own check passed on it (section "ECO 1" below). The release runs of release 1.2 have not been made, so release 1.1 is still the released design.
- Open items stand with their figures in `signoff/pending`; weaknesses that no check fails are listed under "Known weaknesses" below.

The table below sets the specification's targets against the release run M5 (commit 1b005a9, the layout of M4) unless the row names another run (runs/runs.rst).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup, SS, both modes, flat, extracted | slack >= 0 | +17.4 ps func, +263.4 ps shift | M5 |
| Setup, SS, top with slice views (sign-off) | slack >= 0 | +41.2 ps (hold +7.3 ps) | M5 |
| Hold, SS and FF, both modes, flat | slack >= 0 | +28.8 ps SS, +5.9 ps FF | M5 |
| Clock insertion, port to any flop or SRAM pin | <= 640 ps | 626.9 ps (666.9 ps late derated) | M5 |
| Skew across the hierarchy | <= 120 ps | 61.2 ps | M5 |
| Port registers against the neighbours' clock at 640 ps | setup and hold >= 0 at every port | all pass, worst setup +27.2 ps, hold +14.6 ps; port registers 595.1 to 626.9 ps | M5 |
| Arrival spread across slice taps | <= 20 ps | 2.9 ps (2.1 ps at FF) | M5 |
| Hold buffers | < 7% of cell area | 6.06% of the whole design, the top alone 8.06% | M5 |
| SLVT cells | <= 32% | 10.55% | M5 |
| Slice utilization | 62% | 62.05% (outline 102.384 x 194.4 um, fixed) | M5 |
| Static IR drop | <= 3% (0.5% slice, 2.5% top) | slice 0.21%; top 1.19% VDD and 1.61% VSS, 1.39% and 1.82% with the slice (`make check-ir-top`); 3.04% and 3.35% as sign-off models the slices (open, tool item) | W1 to W3 (layout of M5, rebuilt from e524c24, with the corrected limits of 4f6d5a8) |
| Ingress rate | >= 1,900 per 1,000 cycles | 1910 | M5 |
| Dispatch rate | >= 950 per 1,000 cycles | 987; with SLICES = 4 (design review R6) 937, open | M5; bench-slices4, d84051a |
| Result rate | >= 1,900 per 1,000 cycles | 1995 | M5 |
| Mutants caught | >= 85%, control >= 70% | slice 86.7%, control 95%; top 90%, control 95% | M5 |
| Coverage, lines and branches | >= 90% | 100% at both levels | M5 |
| Cells | about 270,000 | 275,869 standard cells (6 slices and the top, fillers, decaps and taps left out) | M5 |

## ECO 1

With hit-group keys drawn from 256 values and a `CONFIG.TIMEOUT` of 64 or 256 cycles, release 1.1 dispatches only 519 and 179 records per 1,000 cycles, because a new key waits for a displaced batch to issue and be freed. ECO 1 keeps at most 24 of the 32 batches open and displaces the oldest in the cycle in which a new key opens a batch (specification, sections 4.1 to 4.4). As the requirements' ECO rules ask, release 1.1's RTL and scripts stay as they are, and the RTL and testbench changes are patches in `eco/eco1/` that `make` applies to a copy in `build/eco1/src` (runs/eco1.rst).

The table below gives the state of each part of the ECO. The layout's figures come from run L17 and its checks E1 to E3 on the files of commit 73a2da7, and from E4 and E5 on the clean build M8 with the files of commit 83029cc, whose ECO layout is L17's byte for byte (runs/eco1.rst, sections 7 to 9).

| Item | State | Run |
| --- | --- | --- |
| Failing case on release 1.1 | `keys256` fails its goals at timeouts 64 and 256 (519 and 179 against 950) | X1, X5 |
| Many-keys dispatch, ECO goals (>= 950 per 1,000 cycles) | 987, 969 and 967 at timeouts 16, 64 and 256 | X5 |
| Sustained workload (ingress 1,900, dispatch 950, result 1,900) | 1910, 987, 1995, unchanged | X5 |
| Every release bench run on the patched RTL | all pass, with the commit latency bound of the interface document, section 7.2, checked in every run | X3, X5 |
| Mutants and coverage on the patched RTL | 28 of 30 and 19 of 20 caught (90% and 95% by the main bench alone, the release's bar), 100% lines and branches | X9 |
| Sign-off source checks of `signoff/ahq_eco1.toml` | lock, design, bench and coverage pass with the extra bench | X7 |
| Design review of the change | 13 cases worked, 4 faults (design review, section 6); E1 not met, see below | -- |
| ECO layout (`make eco1`) | closed: 0 router violations, flow setup +14.1 ps and hold +7.6 ps; 3,916 cells added (fillers aside), 483 removed, 0 moved, the six new registers as scan flops on chain 31 | L17 |
| ECO sign-off (`signoff/ahq_eco1.toml`) | 29 checks passed (frozen, slack, bench, goals, mutants, lvs and drc among them), setup +28.5 ps, hold +7.1 ps, 410.98 mW; failed: static drop 3.04% (VDD) and 3.35% (VSS), release 1.1's figures, now the tool item `ahq_eco1:ir` in `signoff/pending`; its figures are recorded in `runs/signoff.csv` | E4 |
| Own checks on the ECO's layout (`make checks-eco1`) | flat setup +14.1 ps, flat hold at FF +6.3 ps, neighbour check, insertion 627.0 ps, skew 61.4 ps, tap spread 2.9 ps, hold buffers 6.01% (top alone 7.83%), SLVT 11.14%, drop 1.19% and 1.61% in the top and 1.82% at most with the slice, equivalence with the patched RTL, scan shift of 34 chains (1,919 bits), four-state run: all pass | E2, E5 |
| Further rule-deck draws on the ECO's layout | seeds 2, 3 and 4 pass; with E1's draw 697 distinct windows of 1,750 checked (`scripts/drc_windows.py`) | E1, D5 to D7 |

What is still open for release 1.2: a `make signoff` from a clean clone of one commit that ends with no failure outside `signoff/pending` (M8 needed the fix of 83029cc for its last part), the release runs (`signoff run --release` of the slice, the top and the ECO on that build), and the README and tag of release 1.2. CI with the ECO's steps ended "17 passed, 0 failed" in 29 minutes on a clean clone of commit 8470871 with an empty HOME (run X10). The table of release 1.1 against the ECO is in runs/eco1.rst, section 8.1. The requirements' "up to 32 open batches" is not met by ECO 1, which holds at most 24 open (design review E1).

## Release 1.1

Release 1.1 is the layout of the closing run M4 with its documents and run records (runs/release_1_1.rst). Its files are those of commit 1b005a9, on which the release runs were made, and the release commit (tag `release-1.1`) adds only documents and run records. Against release 1.0 (tag `release-1.0`, commit 7f97ec8, runs R1 to R3 in runs/release.rst) it changes the top's clock tree, the bench's cancel sweep across slices (runs B17 to B21), the shared stage procedures of the flow, which rebuild the same layouts, and the recorded sign-off figures.

- Runs: M5, `make signoff` from a clean clone with an empty HOME (1 h 17 min on fourteen cores, exit 0); M6 and M7, `signoff run signoff/NAME.toml --release` on M5's build at the slice and at the top.
- Verdicts: the slice passes with the release bars (M6, SIGNOFF PASS ahq_slice). The top does not (M7, SIGNOFF FAIL ahq, exit 1), because the release bars allow no open item and its sign-off static drop stays open.
- Contents: the RTL and SRAM models, the testbench with its reference model, scenarios and protocol models, the constraints, the layout flow of both levels, the project's own checks, the sign-off configurations and open items, the documents and the run records. No built file is committed.
- Open items with their figures: the top's sign-off static drop, 3.04% (VDD) and 3.35% (VSS) against 2.5% as the command models the slices, with the project's own solve at 1.19% and 1.61% in the top and 1.82% at most with the slice (tool item, runs W2 and W3 with each SRAM counted once); the dispatch rate with four slices, 937 of 950 per 1,000 cycles (design review R6). The weaknesses below stand as well.
- Rebuilding: clone the repository, link `build/` to a scratch folder if wanted, and run `make` for the views in the table below, or `make signoff` to build and judge them as M5 did. The flow runs its tools at four threads and repeats exactly, so a rebuild gives the same DEFs and netlists. The release's files are unchanged on the main branch, where `make` still builds release 1.1's views (M8 gave the same final DEFs as the rebuild of commit e524c24, whose final DEFs a clean CI build had found equal to M5's); `make eco1` builds ECO 1's views in `build/eco1` on top of them.

## Known weaknesses

- The top's own hold buffers are 8.06% of its cell area in M5, over 7% if the limit is read per level; the whole design is at 6.06%.
- The clock margins are thin: the latest clock pin is 13.1 ps inside its 640 ps, flat hold at FF passes by 5.9 ps and flat setup by 17.4 ps (the result ports' ready register, the latest pin, to `result1_ready`). One common delay stage moves the clock by about 25 ps in the clock tree stage's estimate, so the aim cannot be set finer than that, and the aim of 650 ps in the estimate rests on the difference between estimate and routing measured in runs K16 and K17.
- The flat check and the flow take the port budgets' reference register over different sets of registers (all sinks against the top's own). They agree only while the top's clock trees end with the slices'; with M7 straps every 5.4 um they did not, and flat hold at FF failed by 10.6 ps (run P8).
- On the routed T14 the top's side of five slice link groups took up to 648 ps of its 600 ps budget; every link still closes, because the slice uses at most 146 ps of its 222 ps (specification, section 7.4). This was not measured again on M2 or M4.
- Release 1.1's batch former issues about one record in six cycles once all 32 batches stay open (a CONFIG.TIMEOUT of 64 and more with 256 keys): the many-keys run gives 987, 519 and 179 per 1,000 cycles at timeouts 16, 64 and 256 on its RTL (run X5). ECO 1 mends this (987, 969 and 967), in a closed layout that is not yet released.
- ECO 1 holds at most 24 batches open where the requirements speak of up to 32, and with 25 to 32 keys in turn at a long timeout every batch then closes with one record (release 1.1: about 11). With 24 new keys after 96 offers that load the open batches, a cycle model of the review gives 663 and 851 dispatches per 1,000 cycles at timeouts 256 and 64. Both come from the design review's model (section 6, E1 and E3); no bench run measures them.
- Five mutants of the slice's draws survive: 17, 26 and 93 change only the cycles of transfers, and 25 and 28 cannot change a port by arguments read from the RTL that no equivalence run backs. No such run was made: the equivalence check compares the SRAM macros at their pins, so list words never written are free there, while both arguments rest on what those words hold (runs/bench.rst, section 9). The top's survivors are 2, 12 and 26 of its draw and 94 of its control draw, which only holds an offer longer in the match stage by an argument read from the RTL (runs/bench.rst, section 10). ECO 1's extra run `reopen_finish` reaches the state of survivor 2 on every slice, but the mutant then only delays the ray's next life by three cycles, which no rule of the specification bounds (runs/eco1.rst, section 3).
- The sign-off rule deck runs on a fifth of each die's 10 um windows a draw: M5 to M7 checked 350 of the top's 1,750 and 44 of the slice's 220, and four more draws of the slice's windows (seeds 2 to 5, runs D1 to D4 on M4's build) passed, while the top of release 1.1 was drawn once (runs/release_1_1.rst). How far the draws overlap was not counted, and the rest of the layout has not been through the deck. On ECO 1's layout, four draws (E1, D5 to D7) checked 697 distinct windows of 1,750 with no violation; the other 1,053 have not been through the deck (runs/eco1.rst, section 9).
- Release 1.1's bench holds a due commit to a bound of its own (`commit_wait`, 500 cycles in the terminate run). The interface document now states when a commit is due and its latency bound at the commit ports (section 7.2; the order of two commits of one ray ID is in section 8.4), and ECO 1's bench checks that bound in every run (`eco/eco1/30_commit_bound.patch`). The check leaves out commits whose ray may have had its last offer cancelled and commits near an input-queue head wait, which the ports cannot rule out: most commits of prune, apb, reset_sweep and reopen_finish and about half of lists are left out, and two of the bound's look-back windows are argued from the RTL, not proved (runs/eco1.rst, section 2).

## Using it

The project needs the machine's sign-off command `signoff` (its verdict SIGNOFF PASS is the only sign-off), the four flow tools listed with their versions and steps in [tools/README.rst](tools/README.rst), and the open tools Verilator, OpenROAD, KLayout and rumur. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
| --- | --- |
| `make check` | the test command (`scripts/checks.sh`, which CI's `.ci/run` calls after its installs): sign-off source checks with mutants and coverage at both levels and of ECO 1's patched sources, beside both layout flows through routing and the final stage and ECO 1's layout through detailed routing and its views, equivalence and scan shift of the three final netlists, early sign-off and the floorplan checker |
| `make` | every hand-off view of both levels from committed files (table below) |
| `make signoff` | `make`, then the floorplan checker, `signoff run` of `ahq_slice` and of `ahq`, the project's own checks, the equivalence checks, the scan-shift simulations and the four-state run, then `make eco1`, `signoff run` of `ahq_eco1` and `make checks-eco1`; run it in a clean checkout |
| `make own-checks` | flat timing across both levels, port timing against the neighbours' clock, clock insertion, skew and tap spread, slice utilization, SLVT and hold-buffer share, slice supply joints and the top's static drop (`scripts/checks.mk`; the drop check reads both sign-off runs) |
| `make python-packages` | the Python packages of the own checks (NumPy and SciPy, pinned in `requirements.txt`) in a virtual environment in `build/python`; `make signoff` and `.ci/run` make it first, and it needs network access to the Python package index once |
| `make equiv-slice`, `make equiv-top` | equivalence of each level's final netlist with its RTL |
| `make scan-shift-slice`, `make scan-shift-top` | scan-shift simulation of each level's final netlist through every chain |
| `make bench` | the eleven testbench runs in Verilator, as sign-off runs them |
| `make bench-slices4` | the workload with four slices (design review R6) |
| `make bench-keys256` | the sustained workload with hit-group keys drawn from 256 values |
| `make src-eco1`, `make sources-eco1` | ECO 1's patched copy of the sources in `build/eco1/src`, and the sign-off command's source checks of it (`signoff/ahq_eco1.toml`, lock, design, bench, mutants, coverage); in the copy, `make -f tb/bench.mk bench` and `bench-extra` run its twelve and three further runs |
| `make route-eco1`, `make eco1` | ECO 1's synthesis, netlist comparison and layout script on a copy of release 1.1's final top (`flow/eco/eco1.mk`), and its hand-off views, GDS, flat netlist and pictures in `build/eco1` |
| `make checks-eco1` | the project's own checks, equivalence with the patched RTL, scan shift and the four-state run on ECO 1's layout and patched sources; the drop solve reads `build/signoff/ahq_eco1` |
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
| `eco/eco1/` | ECO 1's patches of the RTL and the testbench, applied in name order to a copy of the sources |
| `flow/`, `scripts/`, `tools/` | layout scripts by stage, checkers, tool layer |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | runs table, run records, pictures |
