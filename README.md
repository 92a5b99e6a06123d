# Bytownite-AHQ

Bytownite-AHQ is the ordered any-hit candidate queue of a GPU ray-tracing core, in ASAP7 at 1.18 GHz (847 ps). The traversal unit opens rays and sends candidate hits on two ingress ports. The block keeps up to eight candidates per ray in distance order, offers them nearest first to a batch former that groups them by hit-group key, dispatches one record per cycle to the shader scheduler, takes results two per cycle, prunes and commits in distance order, and sends each ray's closest accepted hit on a commit port. It has two levels: the top `ahq` (spine, batch former, ports, APB registers) and six mirrored copies of the hardened slice partition `ahq_slice`, each holding 128 rays and ten SRAM macros.

<img src="runs/ahq_route_q2.png" alt="Routed top level of run Q2: clock nets on M6 and M7 over the six slices, the spine and the head" height="420">

The picture is the routed top level of run Q2 (the flow and RTL of commit 663c6fc), with only its clock nets on M6 and M7 drawn: the H-tree from the clock port at the south edge up the spine, the head's branch to the batch former's registers, the spine's local and port trees, and the outlines of the six slices and of the head with its four macros.

## Status

**Not signed off at the top.** The RTL holds ECO 1's displacement of open batches, three mends made since release 1.1 and the held offer and commit picks of the slice, and both levels were laid out anew from it in run Q2 (the files of commit 663c6fc, whose flow is that of N9). The slice ends **SIGNOFF PASS** (run Q7) and the top **SIGNOFF OPEN** (run Q8), whose only open item is the static IR drop, a fault of the sign-off command (a `tool:` row in `signoff/pending`, tried again in Q8 and in Q10 on commit 8e0f586: 3.03% and 3.33% both times); the project's own drop solve stands in for it and passes. Every own check passes (Q3, with the drop solve on Q7 and Q8). One `make signoff` from a clean clone of commit 199aa11 with an empty HOME (run Q9, 40 min on fourteen cores, exit 0) ended the same way, with every own check, both equivalence checks, the scan-shift simulations and the four-state run passing and final DEFs and netlists the same byte for byte as Q2's; its clone stood outside the project's folder, so the sign-off lock check, which Q7 and Q8 passed, was not applicable there. CI (`.ci/run`) on a clean clone of commit c9e62b1 with an empty HOME ended "13 passed, 0 failed" in 13 minutes (run X15, 19:04 to 19:17 UTC). Release 1.1 (tag `release-1.1`) is still the last release. On this layout the slice's release run (`signoff run --release`, run Q11 on commit 8e0f586) ended SIGNOFF PASS, and the top's (Q12 on commit 66ee103) SIGNOFF FAIL on the drop item alone, since the release bars allow no open item; its other 29 checks passed.

- `ahq_slice`: SIGNOFF PASS, 28 checks passed in Q7 on commit 5120104, which recorded its figures.
- `ahq`: SIGNOFF OPEN, 28 checks passed in Q8 on commit 5120104, lvs, drc, slack, clocks, bench, goals, coverage, mutants, gatesim, rtl and levels among them; `ir` is open (tool item).
- The slice's offer and commit picks now hold a ray that S0 did not take, so while they pick, no ray of a slice is offered twice ahead of a ray that waits ready (specification, section 3.2). The offer-order block of the `lists` run failed before the mend with 519 passes of a waiting ray and passes with none (runs/picks.rst).
- Over sixteen draws of the workload's distances, keys and shader latencies (runs F1 and F2), the dispatch rate with four slices is 938 to 956 against its goal of 950, below it in 14 draws, and the six-slice ingress rate 1,888 to 1,910 against 1,900, below it in 9 draws; the sign-off bench's own draw gives 1,905. Both are listed misses in `signoff/pending`.
- Earlier mends, each with a bench test that failed before it (runs/mends.rst, section 1): a slice's offer waits behind its input queue for at most twelve input-queue ops (specification, section 3.2), an APB access whose `apb_psel` falls before it is answered gets no response (interface, section 6.3), and batches that fall due together close oldest first (specification, section 4.1).
- ECO 1 is part of the RTL and of the sign-off configuration of the top, whose goals include its many-keys dispatch rates. ECO 1's patches, layout script, make include and sign-off configuration (`eco/eco1/`, `flow/eco/`, `signoff/ahq_eco1.toml`, `scripts/eco_compare.py`, `scripts/eco_design.py`, `scripts/eco_picture.py`) are not part of the build or CI. They run at commit 3fa90c0, on release 1.1's layout (runs/eco1.rst).

The table below sets the specification's targets against run Q2's layout, judged by the sign-off runs Q7 and Q8 on commit 5120104, whose figures runs/signoff.csv holds, and by the project's own checks Q3 on that build. The bench figures' ranges come from sixteen draws of the workload on commit ee68b4a, whose RTL is that of 5120104 (runs F1 and F2, runs/draws.rst). The open items are the sign-off static drop, the four-slice dispatch rate and the ingress rate over draws (runs/runs.rst, runs/picks.rst, runs/draws.rst).

| Target | Limit | Measured | Run |
| --- | --- | --- | --- |
| Setup, SS, both modes, flat, extracted | slack >= 0 | +13.1 ps func, +291.0 ps shift | Q3 |
| Setup, SS, slice and top sign-off | slack >= 0 | slice +44.6 ps, top +10.7 ps (hold +9.2 and +8.8 ps) | Q7, Q8 |
| Hold, SS and FF, both modes, flat | slack >= 0 | +25.5 ps SS, +9.3 ps FF | Q3 |
| Clock insertion, port to any flop or SRAM pin | <= 640 ps | 611.0 ps (654.8 ps late derated) | Q3 |
| Skew across the hierarchy | <= 120 ps | 37.0 ps | Q3 |
| Port registers against the neighbours' clock at 640 ps | setup and hold >= 0 at every port | all pass, worst setup +5.0 ps (`result1_data[9]`), hold +2.1 ps at FF (`dispatch_data[117]`) | Q3 |
| Arrival spread across slice taps | <= 20 ps | 3.8 ps (2.8 ps at FF) | Q3 |
| Hold buffers | < 7% of cell area | 5.67% of the whole design, the top alone 7.27% | Q3 |
| SLVT cells | <= 32% | 7.98% | Q3 |
| Slice utilization | 62% | 62.03% (outline 102.384 x 194.4 um, fixed) | Q3 |
| Static IR drop | <= 3% (0.5% slice, 2.5% top) | slice 0.21%; top 1.19% VDD and 1.61% VSS, 1.40% and 1.82% with the slice (`make check-ir-top`); 3.03% and 3.33% as sign-off models the slices (open, tool item) | Q7, Q8 |
| Ingress rate | >= 1,900 per 1,000 cycles | 1905; 1,888 to 1,910 over 16 draws, below 1,900 in 9 (miss, listed) | Q8; F1 |
| Dispatch rate | >= 950 per 1,000 cycles | 988; 984 to 993 over 16 draws; many keys at timeouts 16, 64 and 256: 987, 969, 962; with SLICES = 4, 938 to 956 over 16 draws, below 950 in 14 (miss, listed) | Q8; F1; F2 |
| Result rate | >= 1,900 per 1,000 cycles | 2000; 1,990 to 2,000 over 16 draws | Q8; F1 |
| Mutants caught | >= 85%, control >= 70% | slice 86.7%, control 100%; top 93.3%, control 95% | Q7, Q8 |
| Coverage, lines and branches | >= 90% | 100% at both levels | Q7, Q8 |
| Cells | about 270,000 | 274,457 standard cells (6 slices and the top, fillers, decaps and taps left out) | Q3 |

## Since release 1.1

The main branch differs from release 1.1 in the RTL, the bench and the flow:

- ECO 1's displacement of open batches, folded into the RTL (specification, sections 4.1 to 4.4), with its bench runs: `keys256` in the sign-off bench and three extra runs.
- The three mends above, with their tests in the `lists`, `apb` and `keys256` runs, and the pipeline model's S0, which may take a ready offer ahead of an input entry (protocol models document, section 4).
- The held offer and commit picks, with the offer-order block of `lists`, a check of each ray's dispatch spacing in every run, and the interface document's commit latency bound, which now counts each result once.
- The slice's ECO stage repeats its round while extraction shows a miss, up to three rounds, and the slice's views report its registers' count and mean clock latency, which the top's final stage uses for the input budgets.
- The documents: the interface document's reset edges, clock stops, counter rows, races, APB wait states, and the specification's workloads, including the order of the dispatch figure's lives at the ports, full-list hold, port-delay direction and the drop stated on the 0.7 V that both drop analyses use.

## Release 1.1

Release 1.1 is the layout of the closing run M4 with its documents and run records (runs/release_1_1.rst), at tag `release-1.1` (commit 1b005a9 for its files). Its release runs M5 to M7 gave SIGNOFF PASS for the slice and SIGNOFF FAIL for the top, because the release bars allow no open item and the top's sign-off static drop stays open. The main branch no longer builds release 1.1's layout: check out the tag and run `make` or `make signoff` there for that (a rebuild gives the same DEFs and netlists, as M8 showed).

## Known weaknesses

- With four slices the dispatch rate is 938 to 956 per 1,000 cycles over sixteen draws of the workload (mean 945.3), below its goal of 950 in 14 of them (`make bench-draws-slices4`, run F2).
- With six slices the ingress rate is 1,888 to 1,910 per 1,000 cycles over sixteen draws of the workload (mean 1,898.4), below its goal of 1,900 in 9 of them (`make bench-draws`, run F1). The sign-off bench runs one draw, which gives 1,905 and passes. The offer wait of twelve input-queue ops trades this figure against the four-slice dispatch rate, and in trials of ten and fifteen neither figure met its goal in every draw (runs/draws.rst).
- A result op makes its own ray's next offer without the offer pick (specification, section 3.2), so while results flow a ray that waits for the pick can be passed more than once. With the offer-order input and results answered as they came, 244 such passes were seen with four slices and none with six. No test bounds that case.
- No port test covers the commit pick's order: a monitor saw it pass due rays twice before the mend and not after, but the commit port queues reorder a slice's commits while a ready input is low, so no sound check was found (runs/picks.rst, section 2).
- The clock margins are thin at the ports: the neighbour check passes hold at FF by 2.1 ps on `dispatch_data[117]` and setup by 5.0 ps on `result1_data[9]`, and the latest clock pin is 29.0 ps inside its 640 ps. Spine row 1's local tree (4,276 sinks) averages 600.6 ps at SS against 586.6 to 590.5 ps for the slices' registers, which the top's final stage covers by moving its input budgets 5.7 ps (runs/mends.rst, section 4, on the cause).
- The top's final stage places the whole block's mean clock arrival from the slices' views (their registers' count and mean latency) and repairs hold without a margin. On Q2 the flow's final hold was +10.5 ps and the worst flat hold at FF +9.3 ps, on a path inside a slice, but a layout on which the two-corner session reads better than the flat check would be repaired short.
- The top's own hold buffers are 7.27% of its cell area, over 7% if the limit is read per level; the whole design is at 5.67%.
- ECO 1 holds at most 24 batches open where the requirements speak of up to 32, and with 25 to 32 keys in turn at a long timeout every batch then closes with one record (release 1.1: about 11). With 24 new keys after 96 offers that load the open batches, a cycle model of the review gives 663 and 851 dispatches per 1,000 cycles at timeouts 256 and 64. Both come from the design review's model (section 6, E1 and E3); no bench run measures them.
- Mutants that survive: of the slice's draw 17 and 26 change only the cycles of transfers, and 25 and 28 cannot change a port by arguments read from the RTL that no equivalence run backs (runs/bench.rst, sections 9 and 12). The top's survivors are 2 and 12 of its draw and 94 of its control draw (runs/bench.rst, section 10).
- The APB slave's return to idle from its wait-for-release state when `apb_psel` has fallen shows at no port at the specified clocks, because the slave's own synchronized reset always comes first; the bench passes without it. This rests on reading the RTL.
- On the routed T14 the top's side of five slice link groups took up to 648 ps of its 600 ps budget; every link still closes, because the slice uses at most 146 ps of its 222 ps (specification, section 7.4). This was not measured again since.
- The sign-off rule deck runs on a fifth of each die's 10 um windows a draw. On this layout the default draw (Q7 to Q9) and seed 2 (D12 and D13) passed, two draws of 44 of the slice's 220 windows and of 350 of the top's 1,750, whose overlap was not counted; the rest of the layout has not been through the deck.
- The bench holds every commit to the commit latency bound of the interface document (section 7.2) in every run. The check leaves out commits whose ray may have had its last offer cancelled and commits near an input-queue head wait, which the ports cannot rule out, and two of the bound's look-back windows are argued from the RTL, not proved (runs/eco1.rst, section 2). Its term a counts every commit of the owning slice in the window, also an earlier life's commit of the same ray, where the document counts other rays' commits only.
- The drop sweep of the `backpressure` run checks that every one of its 128 farther entries is dropped in its batch; an RTL change that delays those offers by more than the sweep's timing allows fails that run on purpose (runs/bench.rst, section 12).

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
| `make bench-draws`, `make bench-draws-slices4` | the workload with six and with four slices over `DRAWS` draws (16 by default) of its distances, keys and shader latencies, each figure's lowest, mean and highest value; they fail while a draw is below a goal (`scripts/bench_draws.py`) |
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
