# Bytownite-AHQ

Bytownite-AHQ is the ordered any-hit candidate queue of a GPU ray-tracing core, in ASAP7 at 1.18 GHz (847 ps). The traversal unit opens rays and sends candidate hits on two ingress ports. The block keeps up to eight candidates per ray in distance order, offers them nearest first to a batch former that groups them by hit-group key, dispatches one record per cycle to the shader scheduler, takes results two per cycle, prunes and commits in distance order, and sends each ray's closest accepted hit on a commit port. It has two levels: the top `ahq` (spine, batch former, ports, APB registers) and six mirrored copies of the hardened slice partition `ahq_slice`, each holding 128 rays and ten SRAM macros.

<img src="runs/ahq_route_n9.png" alt="Routed top level of run N9: clock nets on M6 and M7 over the six slices, the spine and the head" height="420">

The picture is the routed top level of run N9 (the flow of commit 6567954), with only its clock nets on M6 and M7 drawn: the H-tree from the clock port at the south edge up the spine, the head's branch to the batch former's registers, the spine's local and port trees, and the outlines of the six slices and of the head with its four macros.

## Status

**Not signed off at the top.** The RTL now holds ECO 1's displacement of open batches and three mends made since release 1.1, and both levels were laid out anew from it. One `make signoff` from a clean clone of commit 3258d3e with an empty HOME (run N12, 40 min on fourteen cores, exit 0) ends **SIGNOFF PASS ahq_slice** and **SIGNOFF OPEN ahq**, and every own check, both equivalence checks, the scan-shift simulations and the four-state run pass; its final DEFs and netlists are the same byte for byte as those of N9, which the figures below describe. Every check of the top passes but the static IR drop, which stays open as a fault of the sign-off command (a `tool:` row in `signoff/pending`, tried again in N11 with the same 3.04% and 3.35%); the project's own drop solve stands in for it and passes. Release 1.1 (tag `release-1.1`) is still the last release: no release run (`signoff run --release`) of this layout has been made. CI (`.ci/run`) on a clean clone with an empty HOME ended "13 passed, 0 failed" in 13 minutes on commit e652f53 (run X11) and again on commit b025a45 (run X12).

- `ahq_slice`: SIGNOFF PASS, 28 checks passed in N10 and 29 in N12, where the recorded figures were compared.
- `ahq`: 28 checks passed in N11 and 29 in N12, lvs, drc, slack, clocks, bench, goals, coverage, mutants, gatesim, rtl, record and levels among them; `ir` is open (tool item).
- The three mends, each with a bench test that failed before it (runs/mends.rst, section 1): a slice's offer now waits behind its input queue for at most twelve input-queue ops (specification, section 3.2), an APB access whose `apb_psel` falls before it is answered gets no response (interface, section 6.3), and batches that fall due together close oldest first (specification, section 4.1). A review of every other arbitration and handshake for the same two causes found the last of these and no other.
- ECO 1 is part of the RTL and of the sign-off configuration of the top, whose goals include its many-keys dispatch rates. ECO 1's patches, layout script, make include and sign-off configuration (`eco/eco1/`, `flow/eco/`, `signoff/ahq_eco1.toml`, `scripts/eco_compare.py`, `scripts/eco_design.py`, `scripts/eco_picture.py`) are no longer part of the build or CI. They run at commit 3fa90c0, on release 1.1's layout (runs/eco1.rst).
- The dispatch rate with four slices now meets its goal (951), so its pending row is closed; the one open item is the tool item above.
- The top's final stage now times the inputs against the neighbours' edge and the flat reference (specification, section 7.5), because spine row 1's local clock tree came out 37 ps after the slices and left the common delay one stage short. The margins this leaves are thin (below).

The table below sets the specification's targets against run N9's layout (the files of commit 6567954), judged by the sign-off runs N10 and N11 and by the project's own checks on that build, whose figures commit 3258d3e records and whose clean rebuild N12 gave the same layouts and figures; a row that names another run gives its commit. Rebuilt with the files of commit b025a45, both levels' final DEFs and netlists are the same byte for byte. The one open item is the sign-off static drop above (runs/runs.rst, runs/mends.rst).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup, SS, both modes, flat, extracted | slack >= 0 | +11.9 ps func, +182.2 ps shift | N9 |
| Setup, SS, slice and top sign-off | slack >= 0 | slice +21.3 ps, top +21.4 ps (hold +11.0 and +9.1 ps) | N10, N11 |
| Hold, SS and FF, both modes, flat | slack >= 0 | +26.1 ps SS, +2.5 ps FF | N9 |
| Clock insertion, port to any flop or SRAM pin | <= 640 ps | 614.2 ps (656.1 ps late derated) | N9 |
| Skew across the hierarchy | <= 120 ps | 76.5 ps | N9 |
| Port registers against the neighbours' clock at 640 ps | setup and hold >= 0 at every port | all pass, worst setup +1.4 ps (`dispatch_ready`), hold +14.5 ps | N9 |
| Arrival spread across slice taps | <= 20 ps | 3.4 ps (2.8 ps at FF) | N9 |
| Hold buffers | < 7% of cell area | 6.05% of the whole design, the top alone 7.99% | N9 |
| SLVT cells | <= 32% | 6.97% | N9 |
| Slice utilization | 62% | 62.16% (outline 102.384 x 194.4 um, fixed) | N9 |
| Static IR drop | <= 3% (0.5% slice, 2.5% top) | slice 0.25%; top 1.19% VDD and 1.61% VSS, 1.43% and 1.86% with the slice (`make check-ir-top`); 3.04% and 3.35% as sign-off models the slices (open, tool item) | N10, N11 |
| Ingress rate | >= 1,900 per 1,000 cycles | 1901 | N11 |
| Dispatch rate | >= 950 per 1,000 cycles | 992; with SLICES = 4, 951; many keys at timeouts 16, 64 and 256: 989, 969, 970 | N11; bench-slices4, 74b2a25 |
| Result rate | >= 1,900 per 1,000 cycles | 2000 | N11 |
| Mutants caught | >= 85%, control >= 70% | slice 86.7%, control 90%; top 93.3%, control 95% | N10, N11 |
| Coverage, lines and branches | >= 90% | 100% at both levels | N10, N11 |
| Cells | about 270,000 | 278,415 standard cells (6 slices and the top, fillers, decaps and taps left out) | N9 |

## Since release 1.1

The main branch differs from release 1.1 in the RTL, the bench and the flow:

- ECO 1's displacement of open batches, folded into the RTL (specification, sections 4.1 to 4.4), with its bench runs: `keys256` in the sign-off bench and three extra runs.
- The three mends above, with their tests in the `lists`, `apb` and `keys256` runs, and the pipeline model's S0, which now may take a ready offer ahead of an input entry (protocol models document, section 4).
- The slice's ECO stage repeats its round while extraction shows a miss, up to three rounds, and the slice's views report its registers' count and mean clock latency, which the top's final stage uses for the input budgets above.
- The documents: the interface document's reset edges, clock stops, counter rows, races, APB wait states, and the specification's workloads, full-list hold, port-delay direction and the drop stated on the 0.7 V that both drop analyses use.

## Release 1.1

Release 1.1 is the layout of the closing run M4 with its documents and run records (runs/release_1_1.rst), at tag `release-1.1` (commit 1b005a9 for its files). Its release runs M5 to M7 gave SIGNOFF PASS for the slice and SIGNOFF FAIL for the top, because the release bars allow no open item and the top's sign-off static drop stays open. The main branch no longer builds release 1.1's layout: check out the tag and run `make` or `make signoff` there for that (a rebuild gives the same DEFs and netlists, as M8 showed).

## Known weaknesses

- The clock margins are thin. The latest clock pin is 25.8 ps inside its 640 ps, flat hold at FF passes by 2.5 ps and the neighbour check's setup by 1.4 ps, both on `dispatch_ready`, whose setup against the neighbours' edge and hold against the flat reference leave only a few ps between them. Spine row 1's local tree (4,248 sinks) ends 37 ps after the slices, which left the common delay one stage short of release 1.1's, so the top's registers average 20.1 ps after the whole block's at SS (5.6 ps in release 1.1). A faster row-1 tree, for example one branched ahead of the common delay as the head's is, would give the margins back; it was not made (runs/mends.rst, section 4).
- The top's final stage places the whole block's mean clock arrival from the slices' views (their registers' count and mean latency) and repairs hold without a margin. On N9 the flat check read 2.2 ps better than the flow, but a layout on which the two-corner session reads better than the flat check would be repaired short.
- The top's own hold buffers are 7.99% of its cell area, over 7% if the limit is read per level; the whole design is at 6.05%.
- The workload's ingress figure is 1901 against its goal of 1,900. A shorter offer wait lowers it (1893 at eight ops; specification, section 3.5).
- The slice's ECO stage needed its third and last round to clear its slew misses (N4 and N9).
- A ray's first offer can wait about 2,900 cycles when the ports offer more than the batch former dispatches, while other rays of its slice are offered several times: the slice's registered offer pick and the landing credits, which come back every sixth cycle, can lock so that one ray never sees a free credit for several rounds. No document bounds that wait. A pick held until it is taken cut the wait to 1,069 cycles in a trial but took the four-slice dispatch figure below its goal (runs/mends.rst, section 7).
- ECO 1 holds at most 24 batches open where the requirements speak of up to 32, and with 25 to 32 keys in turn at a long timeout every batch then closes with one record (release 1.1: about 11). With 24 new keys after 96 offers that load the open batches, a cycle model of the review gives 663 and 851 dispatches per 1,000 cycles at timeouts 256 and 64. Both come from the design review's model (section 6, E1 and E3); no bench run measures them.
- Mutants that survive: of the slice's draws 17, 26 and 93 change only the cycles of transfers, 25 and 28 cannot change a port by arguments read from the RTL that no equivalence run backs (runs/bench.rst, section 9), and 107, new in this draw, stops the commit pick's round-robin pointer, which the commit latency bound of the interface document absorbs (runs/mends.rst, section 7). The top's survivors are 2 and 12 of its draw and 94 of its control draw (runs/bench.rst, section 10).
- The APB slave's return to idle from its wait-for-release state when `apb_psel` has fallen shows at no port at the specified clocks, because the slave's own synchronized reset always comes first; the bench passes without it. This rests on reading the RTL.
- On the routed T14 the top's side of five slice link groups took up to 648 ps of its 600 ps budget; every link still closes, because the slice uses at most 146 ps of its 222 ps (specification, section 7.4). This was not measured again since.
- The sign-off rule deck runs on a fifth of each die's 10 um windows a draw. On this layout the default draw (N10 to N12) and seeds 2 and 3 (D8 to D11) passed: 89 distinct of the slice's 220 windows, and three draws of 350 of the top's 1,750, whose overlap was not counted because the window-count script stopped on two window files of the default draw that it placed in one window. The rest of the layout has not been through the deck (runs/mends.rst, section 8).
- The bench holds every commit to the commit latency bound of the interface document (section 7.2) in every run. The check leaves out commits whose ray may have had its last offer cancelled and commits near an input-queue head wait, which the ports cannot rule out, and two of the bound's look-back windows are argued from the RTL, not proved (runs/eco1.rst, section 2).

## Using it

The project needs the machine's sign-off command `signoff` (its verdict SIGNOFF PASS is the only sign-off), the four flow tools listed with their versions and steps in [tools/README.rst](tools/README.rst), and the open tools Verilator, OpenROAD, KLayout and rumur. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

| Command | What it does |
| --- | --- |
| `make check` | the test command (`scripts/checks.sh`, which CI's `.ci/run` calls after its installs): sign-off source checks with mutants and coverage at both levels, beside both layout flows through routing and the final stage, equivalence and scan shift of both final netlists, early sign-off and the floorplan checker |
| `make` | every hand-off view of both levels from committed files (table below) |
| `make signoff` | `make`, then the floorplan checker, `signoff run` of `ahq_slice` and of `ahq`, the project's own checks, the equivalence checks, the scan-shift simulations and the four-state run; run it in a clean checkout |
| `make own-checks` | flat timing across both levels, port timing against the neighbours' clock, clock insertion, skew and tap spread, slice utilization, SLVT and hold-buffer share, slice supply joints and the top's static drop (`scripts/checks.mk`; the drop check reads both sign-off runs) |
| `make python-packages` | the Python packages of the own checks (NumPy and SciPy, pinned in `requirements.txt`) in a virtual environment in `build/python`; `make signoff` and `.ci/run` make it first, and it needs network access to the Python package index once |
| `make equiv-slice`, `make equiv-top` | equivalence of each level's final netlist with its RTL |
| `make scan-shift-slice`, `make scan-shift-top` | scan-shift simulation of each level's final netlist through every chain |
| `make bench`, `make bench-extra` | the twelve testbench runs of the sign-off bench and the three extra runs of the top's sign-off configuration, in Verilator, as sign-off runs them |
| `make bench-slices4` | the workload (design review R19) and the offer-order block of `lists` with four slices |
| `make bench-keys256` | the run `keys256` alone: the sustained workload with hit-group keys drawn from 256 values, and keys of their own with the timeout lowered in mid-traffic |
| `make bench-fourstate` | four-state run: no control output unknown after each reset |
| `make model` | both protocol models (outside CI) |
| `make place-slice`, `route-slice`, `eco-slice`, `place-top`, `cts-top`, `route-top`, `final-top`, `gds-top`, `views-top` | layout stages; each is redone when the content of its inputs changes |

The hand-off views that `make` builds are listed below.

| Target | Files |
| --- | --- |
| `gds-top` | `build/ahq/ahq.gds`, the top with the slice's GDS merged in |
| `netlist-top` | `build/ahq/ahq_flat.v`, the whole block in one Verilog file, linked with the kit's cells and the SRAM macros alone |
| `views-slice` | `build/ahq_slice/ahq_slice.lef`, `ahq_slice_slow.lib`, `ahq_slice_typical.lib`, `ahq_slice_fast.lib`, `ahq_slice.v`, `ahq_slice.spef`, `ahq_slice_func.sdc`, `ahq_slice_shift.sdc`, and per corner `ahq_slice_CORNER_clock.txt`, the count and mean clock latency of the slice's registers, which the top's final stage reads |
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
| `eco/eco1/`, `flow/eco/` | ECO 1's patches, layout script and make include for release 1.1's layout, outside the build; they run at commit 3fa90c0 |
| `flow/`, `scripts/`, `tools/` | layout scripts by stage, checkers, tool layer |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review, protocol models, integration notes |
| `runs/` | runs table, run records, pictures |
