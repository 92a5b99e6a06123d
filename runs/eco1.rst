.. ============================================================================
.. eco1.rst  Run record of ECO 1, the batch former's closing rule
.. ============================================================================

====================
Run record: ECO 1
====================

ECO 1 changes how the batch former closes batches when many hit-group keys
are open (Bytownite-AHQ specification, sections 4.1 to 4.4). Release 1.1
displaced the oldest batch only when all 32 were open, and the offer with the
new key then waited until the displaced batch had issued and been freed,
about six cycles for each new key. ECO 1 keeps at most 24 batches open and
displaces the oldest in the cycle in which a new key opens a batch, so that
the eight batches outside the limit take up displaced batches while they
wait to issue. The change is one RTL file, ``rtl/ahq_batch_table.sv``, in the
spine head. The slices are not touched.

Release 1.1's RTL and scripts stay as they are, so that ``make`` rebuilds its
database. The RTL change and every testbench change are patches in
``eco/eco1/``, which make applies in name order to a copy of the sources.
The runs below used the files of commits up to 3fa90c0, where the ECO's
make targets run. Later commits fold the patches into the RTL and lay out
both levels anew (mends.rst), so the targets are no longer part of the
build.

=========================  ==================================================
Patch                      Contents
=========================  ==================================================
``10_batch_table.patch``   the closing rule in ``ahq_batch_table.sv``
``20_bench.patch``         the run ``keys256`` with phases at timeouts 16, 64
                           and 256 and the goal of 950 dispatches per 1,000
                           cycles in each, and the extra runs
                           ``keys256_stress`` (many keys, cancels and
                           ``dispatch_ready`` low), ``keys256_reset`` (core
                           resets in many-keys traffic) and
                           ``reopen_finish`` (reopened rays behind a second
                           finish)
``30_commit_bound.patch``  every commit held to the latency bound of the
                           Bytownite-AHQ interface, section 7.2, in place of
                           the testbench's own limit of 500 cycles
=========================  ==================================================

1 Failing case (X1 and X2)
==========================

The first version of ``20_bench.patch``, with a run for each timeout, was run on release 1.1's RTL (the patch
alone, X1) and on the ECO's RTL (both patches, X2), each in a fresh clone of the
project, with ``make -f tb/bench.mk bench`` in Verilator. The three
many-keys runs repeat the scenario of ``make bench-keys256`` (keys drawn
from 256 values, seed 113) with ``CONFIG.TIMEOUT`` at 16, 64 and 256 and
fail below 950 dispatches per 1,000 cycles. On release 1.1 the runs at 64
and 256 fail, as the specification's section 4 had measured outside the
committed runs:

.. code-block:: text

   ERROR [10167] dispatch_rate_keys256_t64 515 is below the goal of 950
   ERROR [10359] dispatch_rate_keys256_t256 180 is below the goal of 950

The table below gives every run of the patched bench.

==================  ===========================  ===========================
Run                 Release 1.1 RTL              ECO 1 RTL
==================  ===========================  ===========================
workload            PASS (1910, 987, 1995)       PASS (1910, 987, 1995)
lists               PASS (34,410 cycles)         PASS (34,287 cycles)
prune               PASS                         PASS
terminate           PASS                         PASS
malformed           PASS                         PASS
backpressure        PASS                         PASS
apb                 PASS                         PASS
reset_traffic       PASS                         PASS
reset_sweep         PASS                         PASS
random1             PASS                         PASS
random2             PASS                         PASS
keys256_t16         PASS, 987                    PASS, 987
keys256_t64         FAIL, 515                    PASS, 968
keys256_t256        FAIL, 180                    PASS, 969
keys256_stress      PASS                         PASS
keys256_reset       PASS                         PASS
reopen_finish       PASS                         PASS
==================  ===========================  ===========================

The workload's figures are ingress, dispatch and result rates per 1,000
cycles. All 17 runs took 37 s on release 1.1's RTL (exit 2) and 27 s on the
ECO's (exit 0), plus about 75 s to build each bench.

2 Commit latency bound (X3 and X4)
==================================

The testbench had held each due commit to a limit of its own (500 cycles in
the terminate run). ``30_commit_bound.patch`` replaces it with the bound of
the Bytownite-AHQ interface, section 7.2, computed from the transfers seen
at the ports, and fails a run when a commit reaches its port later. The
section's first version was shown wrong by this check in 8 of the 17 runs: a
result ahead of a picked commit costs two cycles, a head wait in another
slice holds up a finish through the shared row buffer, and a finish taken
just before the last result can still set the due cycle. The section was
rewritten with those terms, and rule 5 of the specification, which had said
that a result can reach the slice ahead of its ``issued`` notification, was
corrected (design review E4).

X3 ran every run of the bench with all three patches in a fresh clone, and
every run passed, in 49 s. The table below gives how many commits each run
held to the bound and how many it left out, either because the ports cannot
show that the ray's last offer was not cancelled or because an input-queue
head may have waited in the window, which the bound excludes.

==================  ========  ====================  ==============  ======
Run                 Checked   Left out, cancelled   Left out, head  Least
                              last offer possible   wait possible   margin
==================  ========  ====================  ==============  ======
workload            1662      487                   111             0
lists               1635      1580                  44              0
prune               9         1100                  331             8
terminate           1772      96                    1661            0
malformed           21        40                    13              0
backpressure        1041      217                   32              0
apb                 13        21                    11              0
reset_traffic       191       153                   76              0
reset_sweep         7         23                    10              0
random1             64        129                   67              0
random2             75        158                   67              0
keys256_t16         1469      0                     131             0
keys256_t64         1509      0                     91              0
keys256_t256        1464      0                     136             0
keys256_stress      346       1099                  55              0
keys256_reset       194       731                   59              0
reopen_finish       0         36                    72              --
==================  ========  ====================  ==============  ======

The check is weak in prune, apb, reset_sweep and reopen_finish, and in about
half of lists, keys256_stress and keys256_reset, where most commits are left
out. The bound after a finish is checked mainly in terminate, lists,
backpressure and reset_traffic. Two of its look-back windows (12 cycles for
results and 16 for input transfers) are argued from the RTL, not proved. A
margin of 0 is the idle latency of the section's table, met exactly. On
release 1.1's RTL (the bench patches alone) the same runs gave no bound
error, and only the two rate goals of section 1 failed.

X4 tightened the bound by one cycle in a scratch copy of the final bench.
workload, backpressure and keys256_t64 then failed with the check's message:

.. code-block:: text

   ERROR [13494] commit of ray 171 (life 1541, slice 1) reached port 0 19 cycles
   after the result in cycle 13475, over the bound of 19 (L 15 a 0 r 2 c 0 s 0)

A delay of two cycles added on the commit path of a scratch copy of
``ahq_commit_merge.sv`` made 13 of the 17 runs fail with bound errors, on an
earlier version of the check that differed only in the finish bound's row
term.

3 Twelve runs (X5 and X6)
=========================

Sign-off allows a bench of twelve runs at most, under 40 s together, and a
first sign-off of the patched sources failed its design check with the 17
runs of sections 1 and 2 (``bench/runs: 17 runs (at most 12)``). The three
many-keys runs became the three phases of one run, ``keys256``, which
restarts the bench's random stream and row rotation before each phase, and
the stress, reset and reopen runs became an extra bench, which sign-off runs
for coverage and mutants but not at a release (``make -f tb/bench.mk
bench-extra``). The rates moved by up to two per 1,000 from the separate
runs, because the shader latencies are drawn in another order: 987, 969 and
967 on the ECO's RTL and 987, 519 and 179 on release 1.1's, where the
separate runs had given 987, 968, 969 and 987, 515, 180.

X5 ran the twelve runs with the three patches, the register count of the
open batches included, in a fresh clone: every run passed in 26 s, and the
three extra runs passed. With the patches of the bench alone, ``keys256``
failed on its two rate goals and every other run passed. A sign-off trial of
the twelve runs gave ``PASS design 14 of 14`` (``12 runs (at most 12)``) and
``PASS bench 16 of 16``, and ``--only coverage`` with the extra bench gave
100% of lines and branches.

X6 is ``signoff run signoff/ahq.toml --only lock,design,bench,mutants,
coverage`` on a patched copy with the 17 runs and the batch table before
its register count (the design check failed there, as above). Its mutant
draws give the top's bars on the patched RTL:

.. code-block:: text

   PASS  coverage     5 of 5 items passed, 108 s
   PASS  mutants      2 of 2 items passed, 735 s
   all: 93.333 % (at least 85), 28 of 30 caught
   control: 95 % (at least 70), 19 of 20 caught

The survivors are 2 and 12 of the draw (``ahq_offer_sched`` and
``ahq_commit_merge``, as in release 1.1) and 94 of the control draw
(``ahq_batch_table``, ``write_only0``, as in release 1.1). The extra run
``reopen_finish`` reaches the state of survivor 2 on every slice (a monitor
in a scratch copy saw it 12 times), but the mutant then only delays the
ray's next life by three cycles, which no rule of the specification bounds,
so it survives. The mutant and coverage draws have not been run again on the
final patches.

A check in a scratch copy of the batch table compared the register count
with the number of open bits in every cycle after a reset, and no run of the
17 of sections 1 and 2 found a difference.

4 Layout trials (L1 to L9)
==========================

Runs L1 to L9 took the first version of the patch (before its queue push
rewrite and its register count) through the release's synthesis, compared
it with the release's synthesized netlist (``scripts/eco_compare.py``) and
applied the edit list to a copy of the release's final database
(``flow/eco/eco1.tcl``), on the rebuild of release 1.1 that the run record
of the SRAM power describes. Slack figures are the flow's own: setup worst at
SS, hold worst at FF, the slice as its Liberty view.

4.1 Edit list
-------------

A purely structural compare of the two netlists called 5,552 of the 33,207
sinks changed, most of them in logic that the patch does not touch, because
synthesis decomposes unchanged logic differently (``INV`` of ``OR2`` against
``NOR2``, for example). The compare now holds each net's function as a
decision diagram while that stays small, and proves the remaining nets of
equal simulation with a SAT solver. The run printed the lines below, and the
edit list was the same on a second run.

.. code-block:: text

   compare: sinks: 33207, changed 84 on 84 instances
   compare: flops added: 0, removed: 0
   compare: old gates to remove: 382, of them not in the layout: 7
   compare: old gates kept for the new cones: 594
   compare: new gates: 1524
   compare: proofs: 2199 equal, 1378 different, 14 open (taken as different)

The 84 sinks are the D pins of ``batch_open`` and ``batch_closed`` (32 each),
``push_first`` and ``push_first_index`` (6), and 14 registers whose proofs
stayed open at 20,000 conflicts and are therefore rebuilt although the RTL
leaves them unchanged (``held_index``, ``held_bank0``, ``held_bank1`` and
``u_issue.last_cancelled``). ``batch_expired``, ``push_second`` and
``timeout_close`` were proved unchanged: both rules close no batch by age
in a cycle with a timeout.

4.2 Layout
----------

The ECO adds about four times the logic it removes, into the spine head,
which the release left almost full. Its first form hung the new cones on the
old nets directly and started at -642.0 ps, where one ``batch_open`` output
drove 27 loads at a slew of 495 ps. Each old net with new loads now drives
them through a buffer placed at its driver, and the repairs leave those old
nets alone.

.. code-block:: text

   27   39.5  495.3  265.8  910.0 ^ u_batch_former.u_table.batch_open[10]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
   15   22.9  331.6  315.6 1225.5 v _48105_/Y (INVx1_ASAP7_75t_R)

Packing the new cells next to their connections gave the best global-route
slack (L4, L6), but the detailed route of L6 stalled at 19,330 violations
around (80 to 100, 660 to 680) um and the extraction refused the shorts
(RCX-0577). Spreading the new cells over bins of 5 um, at most half of each
bin's filler area, and drawing every signal wire of their region anew from
its guide routed clean in L7, at a setup cost of about 55 ps against L6.

The table below gives the runs, in ps. Before is the setup slack at global
route right after the edits, GR the slack at global route after the repairs,
and extracted the setup and hold slack of the routed layout.

=====  ==============================================  ========  ========  =======  ==========  ============
Run    Change                                          Before    GR setup  GR hold  DRC         Extracted
=====  ==============================================  ========  ========  =======  ==========  ============
L1     new loads on old nets, fillers out 4 x 2 um     -642.0    -377.6    4.3      -           -
L2     buffer for old nets with 3 or more new loads    -523.6    -103.2    4.3      -           -
L3     fillers out 10 x 5 um                           -427.3    -38.7     4.3      -           -
L4     fillers out 20 x 10 um                          -455.2    -25.0     4.3      -           -
L5     buffer for every old net, at the centroid       -490.7    -94.9     4.3      -           -
L6     buffer for every old net, at its driver         -440.7    -29.6     4.3      19,330      refused
L7     bins at half the filler area, region rerouted   -507.7    -84.1     4.3      0           -85.9 / 8.2
L8     bins at the whole filler area                   -300.5    -119.5    4.3      0           -123.6 / 8.2
L9     L7 with the repair's area price lowered         -507.7    -77.2     4.3      -           -
=====  ==============================================  ========  ========  =======  ==========  ============

Four other runs, with cell moves in the repair, with the repairs kept off
other old nets, and with a resize pass of old cells within their footprint,
gained nothing or lost slack and are left out. L7 left one slew over its limit, at the scan input of ``batch_open[4]``
(328.9 ps against 320 ps). Its worst setup path runs from
``older_than[448]`` to ``push_first_index[2]`` through five new wires of
14 to 20 fF, which the spreading made long.

4.3 Sign-off of L7
------------------

``signoff run signoff/ahq_eco1.toml --only size,placement,routing,frozen,slack``
on L7's layout (``-D eco_build=`` its folder) printed the lines below. The
sign-off's setup slack is 21 ps better than the flow's own. Its hold slack
equals release 1.1's (7.3 ps). The frozen check does not count fillers, so
the 3,460 fillers that the ECO had listed besides its 392 removed cells
matched no change. The ECO now lists the removed cells alone, and with
those 392 names the frozen check passed on the same layout (6 of 6 items).

.. code-block:: text

   PASS  size         2 of 2 items passed, 83 s
   PASS  placement    4 of 4 items passed, 95 s
   FAIL  frozen       5 of 6 items passed, 360 s
           fail listed: 3460 frozen.except names that match no change: FILLER_1701_2226, ...
           note: placement: frozen.except allows 392 changes
   FAIL  slack        35 of 36 items passed, 918 s
           fail setup/func/SS: -0.065019 ns (at least 0), u_batch_former.u_table.older_than[448]$_DFFE_PP_/QN
           to u_batch_former.u_table.push_first_index[2]$_DFF_P_/D; 87 of 32451 endpoints miss, by 1.071 ns in all
   PASS  routing      6 of 6 items passed, 1516 s
   SIGNOFF FAIL ahq_eco1 (not signed off): 3 passed; failed: frozen, slack; ...

The project's flat timing (``make flat-timing`` on L7's netlist, written
from its DEF, and its SPEF) gave the figures below. Flat hold at the fast
corner held 7.0 ps, so the ends behind ``dispatch_ready`` that an earlier
re-layout of the batch former missed by 5.2 ps meet it here.

.. code-block:: text

   FAIL  setup func slow              WNS -85.9 ps, TNS -3522.0 ps, 181 violating endpoints (limit: slack >= 0)
   PASS  hold func fast               WNS 7.0 ps, TNS 0.0 ps, 0 violating endpoints (limit: slack >= 0)
   PASS  hold shift fast              WNS 7.0 ps, TNS 0.0 ps, 0 violating endpoints (limit: slack >= 0)

4.4 Not done
------------

No ECO layout met setup, so ``make eco1`` stops at global route, where the
flow judges a layout far from met. It did so with L9's settings at -77.2 ps.
L7 was routed with that stop lifted, by the script as it stood before the
repair hook of L9 and with the unused fillers put back under their names. No sign-off run
covered its equivalence, crossings, scan chains, drop or rule decks. The
bench runs whose figures the ECO's goals name come with the bench patch and
were not run.

5 State of the ECO (X7 and X8)
==============================

X7 ran ``make src-eco1`` and ``signoff run signoff/ahq_eco1.toml --only
lock,design,bench,coverage`` on the final patches, with the three extra runs
as an extra bench and every run pointed at the copy's scenarios:

.. code-block:: text

   SIGNOFF PARTIAL ahq_eco1 (not signed off): 4 passed; not run: mutants, gatesim, ...
   figures: ... bench_dispatch_rate_keys256_t16=987 bench_dispatch_rate_keys256_t64=969
   bench_dispatch_rate_keys256_t256=967

X8 ran ``make route-eco1`` on the final patches in a clone with release
1.1's build. The comparison stopped after about nine minutes on the six
registers of the open-batch count, which the first patch did not have:

.. code-block:: text

   eco_compare: u_batch_former.u_table.open_count[5]$_SDFF_PP0_ is a new register of
   build/eco1/synth.v; it must become a scan flop stitched into a chain, which the
   edit list cannot express

The layout of ECO 1 therefore stays open. What is left is to add the new
registers as scan flops in a chain of the top, clocked from the head's local
tree, to close setup on the new logic's wires and on the old select path
that the new loads slowed, and then the ECO's views, its whole sign-off
configuration, the project's own checks on its layout (flat timing, the
neighbour, clock, cell-share, drop, scan-shift and four-state checks), its
equivalence run and further draws of the rule deck. ``signoff/pending``
lists the CI step ``route-eco1`` with these figures.

X9 is CI on a clean clone of commit 38ffbb5 (``.ci/run`` with an empty HOME,
17:08 to 17:48, about 40 minutes): 14 steps passed, and ``route-eco1``
failed as in X8 and is excused by its pending row. The final DEFs of both
levels equal those of the rebuild of release 1.1 byte for byte. Its source
checks of ECO 1 ran the mutant draws on the final patches:

.. code-block:: text

   PASS  sources-eco1 (823 s)
   mutants all: 93.333 % (at least 85), 28 of 30 caught; 90.0% by the design's own bench alone
   mutants control: 95 % (at least 70), 19 of 20 caught; 95.0% by the design's own bench alone
   coverage lines 100 % (1324 of 1324), branches 100 % (463 of 463)

The survivors are 2, 12 and 94, as in X6.

6 Second round, not committed (L10 to L15)
==========================================

A second round of the layout script, in a working tree whose changes are
not part of the project yet, took the final patches through. The
comparison wrote the six registers of the open-batch count as new flops (99
changed sinks, 491 old gates out, 1,548 new gates), and the script added
them as scan flops of the batch table's own cell, clocked from the leaf nets
of the nearest batch-table flops and stitched into chain 31. The project's
scan-shift simulation passed on a netlist written from L11's global route
with the rewritten chain report (``SCAN PASS ahq: 34 chains``) and failed,
as it should, with the release's report (``chain 31 ... wrong 244``). The
figures below are the flow's own, in ps.

=====  ==================================================  ========  =======  ===========================
Run    Change                                              GR setup  GR hold  Detailed route
=====  ==================================================  ========  =======  ===========================
L10    final patches, new flops added                      -68.7     4.3      --
L11    old gates on failing paths swapped to SLVT in       -90.3     4.3      --
       place, three rounds
L12    L11, swaps repeated after the last global route     -60.0     4.3      --
L13    L12, flops on failing paths swapped as well         -24.2     -0.3     stopped at 16,539
                                                                              violations
L14    L12, only flops with 15 ps of hold slack swapped    -34.5     2.1      stopped at 9,969 violations
L15    L14 through ``make route-eco1``                     -29.0     2.3      stopped by hand at 51,045
                                                                              violations
=====  ==================================================  ========  =======  ===========================

The worst paths now run from ``batch_open`` through an old adder chain of
about 290 ps that the comparison reuses because it computes a function of
the new logic. The routing violations gather at about (80 to 100, 640 to
690) um, where L6 stalled as well. Next steps: build such nets fresh where
the old logic is deeper than the new, and leave more room in that region.
Nothing of this round was signed off or timed after routing.


7 Third round: the closed layout (L16 and L17)
==============================================

A whole global route of L15's layout, with the release's layer adjustment of
0.25 and every signal wire taken out, stopped on congestion: 159% of the
tracks near (90.1, 677.2) um and 482 gcell edges short of free tracks. The
routes were full where the new cells stood, not only the old wires around
them. The release's own placement leaves that corner of the head 60 to 75%
full and the rows to its west, about 60 x 95 um from x = 0, empty.

Three changes went into the layout script together:

* New logic goes only to 5 um bins whose rows the release filled to at most
  34%, the nearest such bin to the mean place of its connections. All 1,530
  new gates went to the empty rows at the head's west and north edges
  (picture below). Buffers at old drivers and the six new registers keep
  the nearest bin of any fill, beside their old neighbours.
* After the edits the whole design is routed globally again with the
  release's settings, so that each net's guide counts the new cells and
  wires, and the repairs run on that route. The incremental route alone had
  kept the old guides, whose overflow it reported as 9,935 tracks.
* The comparison prefers, of old nets of equal function, the one with the
  fewest gates from the registers, and builds a cone again where the old
  net would be more than one gate deeper than the new one. In this run no
  net was rebuilt for that reason (``old nets of equal function left for
  deeper logic: 0``), and the new gates fell from 1,548 to 1,530. The adder
  chain of section 6 is part of the new netlist too (its path to
  ``batch_closed[17]`` has 16 gates there, three of them full adders).

The repairs then met setup at global route. L16 redrew every signal wire of
the top from the new guides (81,280 nets) and L17 only the 719 nets whose
pins changed. Both routed with no violation, L17 with the better slack, and
the layout script keeps L17's form. The figures are the flow's own, in ps.

=====  ================================================  ========  ========  ======  ====  =========
Run    Change                                            Before    GR setup  Routed  DRC   Routed
                                                         repair                                hold
=====  ================================================  ========  ========  ======  ====  =========
L16    new logic in the empty rows, whole global route,  -746.7    +10.3     +9.2    0     +7.6
       every signal wire redrawn
L17    as L16, only the nets whose pins changed          -746.7    +10.3     +14.1   0     +7.6
       redrawn
=====  ================================================  ========  ========  ======  ====  =========

L17's closing lines (``make route-eco1``, 2 min 8 s with the comparison
done, four threads; the comparison itself takes about 12 minutes):

.. code-block:: text

   eco: 99 changed sinks, 469 old cells to remove, 1530 new cells, 6 new registers
   eco: 1660 old nets reach their new loads through a buffer
   eco: 1530 new logic cells, 1530 of them moved to rows the release filled to at most 34%
   eco: 6 new registers on chain 31, ahead of u_batch_former.u_table.batch_closed\[10\]$_SDFF_PP0_
   eco: global route before repair, setup -746.7 ps, hold 4.3 ps
   eco: swap round 0, 42 old gates to SLVT, setup 11.9 ps
   eco: global route, setup 10.3 ps, hold 4.3 ps
   eco: wires of 719 nets taken out
   eco: routed, setup 14.1 ps, hold 7.6 ps, 0 slew and 0 load limits over
   eco: 0 start cells moved or grown, 42 given another cell of their footprint
   eco: 4006 cells added, 483 removed, 0 violations, setup 14.1 ps, hold 7.6 ps, 0 slew and 0 load limits over

The repair at global route inserted 744 buffers for slew and 72 for setup,
removed 118 of its own and inserted 2 hold buffers. The router started at
4,875 violations and ended at 0 in 59 s. The repair round on the routed
database, which the script runs only when the extracted timing misses, did
not run. A second run of the script gave the same lines.

.. image:: ahq_eco1_head.png
   :alt: Head of the ECO's layout with the cells that the ECO added in red

The picture (``make picture-eco1``, ``scripts/eco_picture.py``) shows the
head of L17 from y = 560 um: the release's cells in grey, the cells that the
ECO added in red (the new logic at the head's west and north edges, the
buffers at old drivers and the repair buffers inside it), the macros and
slices in blue.

8 Sign-off and own checks of L17 (E1 to E3)
===========================================

E1 is ``signoff run signoff/ahq_eco1.toml -j 10`` on L17's build (files of
commit 73a2da7 but for the frozen table's ``keep``, 19:18 to 20:17 UTC, 59
minutes). The build held release 1.1's levels copied from the rebuild of
the run record of the SRAM power, and the slice's sign-off run folder was
copied from there as well (run W1).

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 312 s
   PASS  bench        16 of 16 items passed, 314 s
   PASS  slack        36 of 36 items passed, 536 s
   FAIL  frozen       5 of 6 items passed, 588 s
           fail listed: 6 frozen.except names that match no change: u_batch_former.u_table.open_count[0]$_SDFF_PP0_, ...
   PASS  lvs          7 of 7 items passed, 1338 s
   PASS  mutants      2 of 2 items passed, 2675 s
   PASS  drc          3 of 3 items passed, 3528 s
           note: the deck ran on 350 of the die's 1750 windows; --seed draws others
   FAIL  levels       0 of 1 items passed, 0 s
           fail ahq_slice: no run of its own has judged this GDS; see 'signoff help levels'
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ahq_eco1: run once with --record, and commit it
   SIGNOFF FAIL ahq_eco1 (not signed off): 28 passed; failed: frozen, levels, record; ...

Setup slack at sign-off is +28.5 ps (``fifo_head[0]`` to ``next_left1[2]``,
logic that the ECO did not touch) and hold +7.1 ps. The goals pass with
1910, 987 and 1995 and 987, 969 and 967 at the three timeouts, and the
mutant draws catch 28 of 30 and 19 of 20 with survivors 2, 12 and 94, as in
X9. The three failures have these causes:

* frozen: the table did not keep the clock tree, so the six new registers
  that it lists changed nothing that it checked. With ``clock_tree`` among
  the kept items, E3 (``--only frozen``) passed: ``PASS frozen 7 of 7
  items``, ``placement: frozen.except allows 483 changes``, ``clock_tree:
  frozen.except allows 6 changes``. The committed table keeps it.
* levels: making the ECO's GDS wrote the slice's GDS again, which differs
  from the copied run's only in its header dates, so no slice run had
  judged it. A build from one clone has one slice GDS.
* record: ``runs/signoff.csv`` has no row for the ECO yet.

E1's power and drop are not valid and are left out: its power check found
no power for the slices (``g_slice[0].u_slice ahq_slice 0.0`` in its
instance table, 35.4 mW in all) because the copied slice run did not judge
this build's slice GDS, and its drop then passed at 0.81%, as the partial
run of the SRAM power record had.

E2 is ``make checks-eco1`` on L17's build (19:21 to 19:34). Every check
passed but the top's drop solve, which failed because E1 had not yet
written its run folder:

.. code-block:: text

   PASS  setup func slow              WNS 14.1 ps, TNS 0.0 ps, 0 violating endpoints (limit: slack >= 0)
   PASS  hold func fast               WNS 6.3 ps, TNS 0.0 ps, 0 violating endpoints (limit: slack >= 0)
   PASS  neighbour setup func slow    worst 27.7 ps at dispatch_ready, 0 of 782 ports failing (limit: slack >= 0)
   PASS  neighbour hold func fast     worst 14.7 ps at dispatch_data[92], 0 of 782 ports failing (limit: slack >= 0)
   PASS  insertion slow               latest 627.0 ps at u_result_steer.result_ready$_SDFF_PP0_/CLK (limit 640 ps), late derated 667.0 ps
   PASS  skew slow                    61.4 ps, earliest 565.7 ps at g_slice[5].u_slice/u_sched.ray_room[369]$_SDFFE_PP0P_/CLK (limit 120 ps)
   PASS  tap spread slow              2.9 ps over 6 slice taps (limit 20 ps)
   PASS  SLVT share                   11.14% (limit 32%): 31126 of 279302 cells, 6 slices and the top, fillers, decaps and taps left out
   PASS  hold buffer share            6.01% (limit below 7%): 2407.3 of 40060.7 um2 of standard cells, 6 slices and the top
   FAIL  ir top               sign-off report build/signoff/ahq_eco1/report.json is missing
   Verdict: EQUIVALENT (exit 0): ... registers free (not paired one to one), ... scan_en=0
   SCAN PASS ahq: 34 chains, 1919 shifts with the resets deasserted and 1919 asserted
   FOURSTATE PASS

Flat hold at FF is +6.3 ps (release 1.1: +5.9 ps), and the four endpoints
behind ``dispatch_ready`` that an earlier re-layout of the batch former had
missed by 5.2 ps meet it, since the ECO neither moves nor resizes a start
cell and adds two hold buffers only. The scan-shift run shifts six bits
more than release 1.1's 1,913, the new registers on chain 31. The top's own
hold buffers are 7.83% of its cell area (release 1.1: 8.06%).

8.1 Release 1.1 against ECO 1
-----------------------------

The table below sets release 1.1 (run M5) against ECO 1 (L17, E1 to E3).
Slack is in ps.

==========================================  ===============  ===============
Figure                                      Release 1.1      ECO 1
==========================================  ===============  ===============
Flat setup, func, SS                        +17.4            +14.1
Flat hold, func, FF                         +5.9             +6.3
Top setup / hold at sign-off (slice views)  +41.2 / +7.3     +28.5 / +7.1
Neighbour check, worst setup / hold         +27.2 / +14.6    +27.7 / +14.7
Latest clock pin                            626.9 ps         627.0 ps
Skew                                        61.2 ps          61.4 ps
Slice tap spread                            2.9 ps           2.9 ps
Hold buffers, whole design / top alone      6.06% / 8.06%    6.01% / 7.83%
SLVT cells                                  10.55%           11.14%
Standard cells (6 slices and the top)       275,869          279,302
Top cell area at sign-off                   11,474 um2       11,810 um2
Top wire length at sign-off                 1,235,029 um     1,324,100 um
Scan shifts per reset state                 1,913            1,919
Many-keys dispatch at 16, 64, 256           987, 519, 179    987, 969, 967
Sustained workload rates                    1910, 987, 1995  1910, 987, 1995
Cells added, removed, moved, no fillers     --               3,916, 483, 0
Power at sign-off                           410.76 mW        410.98 mW
Static drop at sign-off, VDD / VSS          3.04% / 3.35%    3.04% / 3.35%
Own drop solve, top / with slice, VSS       1.61% / 1.82%    1.61% / 1.82%
==========================================  ===============  ===============

Against the start DEF, the ECO's DEF holds 3,916 new cells other than
fillers: 1,427 of the 1,530 new gates (the repair rebuilt the others as 166
gates of its own), the 1,660 buffers at old drivers, the six registers, 585
slew and 70 setup buffers of the repair, the 166 rebuilt gates and two hold
buffers. The script's own count of 4,006 includes 90 fillers more than the
start had. 42 start cells took the SLVT flavour of their own cell in place.
Power and drop come from W2 and W3 for release 1.1 and from E4 and E5
(section 9) for the ECO.

9 Clean build with the ECO (M8, E4, E5) and further rule-deck draws (D5 to D7)
===============================================================================

M8 cloned commit 73a2da7 and ran ``make -j 2 signoff`` with an empty HOME,
pinned to four and later nine cores, from 19:44 to 21:56 UTC (2 h 12 min).
The final DEFs of both levels are the same byte for byte as those of the
rebuild of release 1.1 that W1 to W3 used, and the ECO's final DEF and
netlist the same as L17's. The release's part ended as in M5 and W2:

.. code-block:: text

   SIGNOFF PASS ahq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN ahq (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   PASS  top drop VSS         1.612% (limit 2.5%), 11.29 mV at M5 (168.612, 0.897)
   PASS  total drop VSS       1.821% (limit 3.0%), worst slice joint and the slice's own drop

The ECO's sign-off run then stopped every check but the lock on ``there is
no file build/eco1/design.json``, because ``make eco1`` did not make the
patched copy's design file, and M8 ended with exit status 2. Commit 83029cc
makes it part of ``make eco1``. On M8's build with that commit's files, E4
ran ``make eco1`` and ``signoff run signoff/ahq_eco1.toml --record`` (22:04
to 23:07), and E5 ran ``make checks-eco1`` (23:07 to 23:12), both with an
empty HOME:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 681 s
   FAIL  ir           0 of 2 items passed, 1881 s
           fail drop/VDD: 3.0434 % (at most 2.5), 21.3 mV at g_slice[1].u_slice (194.454, 97.2)
           fail drop/VSS: 3.3463 % (at most 2.5), 23.4 mV at g_slice[5].u_slice (194.262, 507.6)
   PASS  mutants      2 of 2 items passed, 3105 s
   PASS  drc          3 of 3 items passed, 3765 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL ahq_eco1 (not signed off): 29 passed; failed: ir; not applicable: antenna, rebuilt, faults, record

Every other check passed, with setup +28.5 ps, hold +7.1 ps and 410.98 mW
(release 1.1: 410.76 mW). The static drop is release 1.1's to the last
digit, because the sign-off analysis draws each slice's current along one
line across the slice, which the ECO does not touch. ``signoff/pending`` now
lists ``ahq_eco1:ir`` as it lists ``ahq:ir``, so that a run of the ECO's
configuration ends open, not failed, on this item; no run has been made
with that row. E4 wrote the ECO's rows of ``runs/signoff.csv``, which are
committed. E5 passed every check, the drop solve included, with the figures
of E2 and 1.185% (VDD) and 1.612% (VSS) in the top, 1.394% and 1.821% with
the slice.

The sign-off rule deck checks 350 of the die's 1,750 windows of 10 um in a
draw. Further draws on L17's layout ran with ``signoff run
signoff/ahq_eco1.toml --only drc --seed N -j 6`` on six cores, one after the
other: two side by side at three cores each, started first, would have
ended after this session and were stopped. ``scripts/drc_windows.py`` reads
each run's own window files and counts the distinct windows:

=====  ====  ===========  ===========================  =====================
Run    Seed  Time (UTC)   Result                       Windows not drawn
                                                       by the runs above
=====  ====  ===========  ===========================  =====================
E1     --    19:18-20:17  PASS, 3,528 s                350
D5     2     20:44-21:42  PASS, 3,473 s                152
D6     3     21:46-22:45  PASS, 3,533 s                100
D7     4     22:49-23:41  PASS, 3,107 s                95
E4     --    22:04-23:07  PASS, 3,765 s                0
=====  ====  ===========  ===========================  =====================

.. code-block:: text

   windows: 697 distinct of 1750 in 5 runs

No draw found a violation. Each noted about 410,000 markers in the 13 to 15
rules that stock blocks break too, which sign-off does not judge. The draws
overlap more than independent draws of a fifth would, E4 drew E1's windows
again, and 1,053 windows of the ECO's layout have not been through the
deck. The draws of release 1.1's
top (M5, R4) were made on other layouts and are not counted.

X10 is CI on a clean clone of commit 8470871 (``.ci/run`` with an empty
HOME, fourteen cores, 23:44 to 00:12 UTC, 28 min 35 s). It ended "17 passed,
0 failed": the three source lanes, both levels' flows, and the ECO's layout
through detailed routing with its views (``route-eco1``, 735 s, the
comparison included), ``equiv-eco1`` and ``scan-shift-eco1``. Its ECO DEF
is the same byte for byte as M8's.
