.. ============================================================================
.. mends.rst  Run record of three RTL mends and the new layout of both levels
.. ============================================================================

=====================================================
Run record: three RTL mends and a new layout (N1-N9)
=====================================================

Three defects were mended in the RTL: offers of a slice starved behind an
input queue that never emptied, an APB access abandoned by ``apb_presetn``
gave its answer to the next access, and a batch that had timed out could
stay open while newer batches fell due. ECO 1's displacement, which had been
a set of patches on release 1.1, was folded into the RTL first, so that
both levels could be laid out anew from the RTL. ECO 1's layout script,
patches and sign-off configuration stay in the tree outside the build and
CI, and run at commit 3fa90c0.

1 Defects and tests
===================

Each defect got a test in the project's bench that was run on the RTL
before its mend and failed, and passes after it. The tests are phases of
existing sign-off runs, so the bench keeps its twelve runs.

==================================  ==========================================  ==========================================
Test (run)                          Before the mend                             After the mend
==================================  ==========================================  ==========================================
offer behind 3,000 rows of culled   dispatched 2,827 and 5,626 cycles after     53 and 62 cycles (bound 80), before the
candidates for another ray of its   being taken, 28 and 37 cycles after the     stream ends
slice, one and two ports            stream ended
(``lists``)
384 APB accesses abandoned by       32 fail: B sees ``apb_pready`` during the   384 pass; an abandoned write is applied
``apb_presetn``, a new access B     reset and takes A's answer (ID read as      in 42 of 48 cases, as the interface
set up 1 to 3 edges later           0x00000000 or 0x00000029, write of 208      document allows
(``apb``)                           not applied)
a key for every candidate,          a record waits up to 932 cycles, 4 of       largest wait 96 cycles
``CONFIG.TIMEOUT`` lowered from 64  9,144 over the bound of 192
to 8 in mid-traffic (``keys256``)
==================================  ==========================================  ==========================================

The lines below are from the failing runs on commits 6277ee0 and 57f8a35.

.. code-block:: text

   ERROR [37458] offer behind a stream: ray 583 dispatched 2827 cycles after its candidate was taken, over the bound of 80
   ERROR [44195] offer behind a stream: ray 584 dispatched 5626 cycles after its candidate was taken, over the bound of 80
   abandon sweep: 384 combinations, 32 failed, abandoned write applied in 42 of 48
   dispatch wait: 9144 records checked, largest wait 932 cycles (ray 363 candidate 3, ...), bound 192

Causes and mends, in short:

- **Offer wait.** S0 took an offer only when the input-queue head could not
  go, and a candidate for a ray with room can go in every cycle. S0 now
  counts the input-queue ops that it takes while an offer is ready, and
  after twelve the ready offer goes first (specification, section 3.2).
- **Abandoned APB access.** The APB state machine sees ``apb_presetn``
  through a two-stage synchronizer and went on serving the abandoned
  access, whose answer the next access then took. The request and
  wait-for-release states now return to idle without a response when
  ``apb_psel`` has fallen (interface document, section 6.3).
- **Timed-out batches.** Batches due together closed lowest index first,
  and new batches take the lowest free index, so with a new batch falling
  due in nearly every cycle the highest-index overdue batches stayed open.
  The pick now takes the oldest due batch, by the order that displacement
  already keeps (specification, section 4.1). A review of every other
  arbitration and handshake of the RTL for the same two causes found this
  one and no other.

A wrong mend was tried against each new test. An offer wait of 15 failed
the ``lists`` bound as it then stood (64 cycles), and a state machine
without the ``apb_psel`` test in its request state failed 32 APB
combinations. Without that test in the wait-for-release state alone the
bench passes. That state sees ``apb_psel`` low in 48 of the sweep's cases,
but the slave's own synchronized reset always comes before any further
step, so no port shows the difference at the specified clocks. This rests
on reading the RTL, and no proof was run.

2 Offer wait (N2)
=================

A wait of eight input-queue ops, the first choice, took the workload's
ingress figure below its goal. N2 ran the bench on the mended RTL with
waits of 12, 16, 24 and 32 ops (Verilator, copies of the sources outside
the tree, ``lists`` with its bound of 64 cycles of the time). The rows for
no wait and for eight come from the bench runs of the RTL before the mend
and of the first mend.

==========  =======  ========  ======  ===============  ======================
Wait (ops)  Ingress  Dispatch  Result  Four slices      ``lists``
==========  =======  ========  ======  ===============  ======================
none        1910     987       1995    937              fails
8           1893     986       2000    945              passes
12          1901     992       2000    951              passes (53, 62 cycles)
16          1902     990       1995    937              fails (over 64)
24          1901     990       2000    926              fails
32          1911     987       1995    931              fails
==========  =======  ========  ======  ===============  ======================

Twelve is the shortest wait that keeps the ingress goal of 1,900, and it
also lifts the four-slice dispatch figure to 951, above its goal of 950,
where the strict order gave 937. The pending row of the four-slice figure
is therefore removed. The ingress figure keeps one record of margin.
``lists`` then got its present bound of 80 cycles, derived in its
generator from the idle latency, the station, the slice's 16 entries and
twelve ops counted only in the cycles in which a single ray's offer is
ready, every second cycle.

3 Layouts (N1, N3 to N5)
========================

Both levels were laid out by ``make`` in a checkout of each commit below,
on eight cores, each tool at four threads. The whole flow to GDS and views
takes about five minutes.

=====  ===========  ================================  ===================  ===================
Run    Commit       Content                           Slice final          Top final
=====  ===========  ================================  ===================  ===================
N1     ab622a7 and  ECO 1 folded, offer wait of 8     setup +31.8 ps,      setup +11.7 ps,
       the mends    and the APB mend                  hold +10.7 ps        hold +10.2 ps
N3     74b2a25      offer wait of 12                  stopped: one slew    --
                                                      limit over
N4     ba9148b      slice ECO stage in rounds         +11.9 ps, +8.1 ps    +27.4 ps, +6.9 ps
N5     cd631d6      oldest due batch first            as N4                +18.8 ps, +9.5 ps
=====  ===========  ================================  ===================  ===================

All have 0 router violations. N3's slice stopped in its ECO stage. Its
route stage had left one slew miss, and the ECO's one round of repair
fixed it but rerouted another net round record bank 0. Two repair
inverters sat in the pin channels on either side of the bank, and their
21 um link took about 170 um round the macro (30.7 fF):

.. code-block:: text

   rebuffer4382/A                        320.00  372.74  -52.74 (VIOLATED)
   final: 0 violations, setup 11.9 ps, hold 8.3 ps, 1 slew and 0 load limits over

The slice's ECO stage now repeats its round (repair, reroute of the nets
whose pins changed, extraction) while a miss remains, up to three rounds,
as the top's final stage already did. On N4's slice the rounds left 2, 1
and 0 slew misses:

.. code-block:: text

   eco: after round 1, setup 11.9 ps, hold 8.1 ps, 2 slew and 0 load limits over
   eco: after round 2, setup 11.9 ps, hold 8.1 ps, 1 slew and 0 load limits over
   eco: after round 3, setup 11.9 ps, hold 8.1 ps, 0 slew and 0 load limits over

The third round is the last that the stage allows, so a layout that needs
a fourth stops. The slice's setup slack fell from +31.8 ps in N1 to
+11.9 ps. The worst path now runs from the offer pick (``offer_ray``)
through S0's choice into the free-slot counts (``ray_room``), because the
input-queue op now depends on whether an offer is ready.

N1's own checks all passed. On N5 every own check passed but flat hold at
FF, which failed by 2.0 ps on three inputs, where the flow had read
+9.5 ps:

.. code-block:: text

   FAIL  hold func fast               WNS -2.0 ps, TNS -4.6 ps, 3 violating endpoints (limit: slack >= 0)
   Startpoint: result1_data[6]   Endpoint: u_result_steer.lane1_data[6]$_DFFE_PP_   -2.0
   Startpoint: dispatch_ready    Endpoint: u_batch_former.u_issue.queue_count[2]$_SDFF_PP0_   -1.8
   Startpoint: dispatch_ready    Endpoint: u_batch_former.u_issue.queue_tail[1]$_SDFF_PP0_   -0.8

4 Input budgets of the top (N7 to N9)
=====================================

The SDC takes the port delays from the register nearest the mean clock
arrival of the registers that a session sees: the top's own in the flow
and in sign-off, which see each slice as its timing view, and all 49,638
sinks in the flat check. The clock check of N5 gave the cause:

.. code-block:: text

   INFO  pins all                     49638 pins, mean 562.0 ps
   INFO  pins top                     14922 pins, 551.3 to 614.2 ps, mean 582.1 ps
   INFO  pins g_slice[0].u_slice      5786 pins, 541.2 to 569.4 ps, mean 554.6 ps

The top's registers average 20.1 ps (SS) and 16.6 ps (FF) after all sinks,
where release 1.1 had 5.6 ps. The clock tree stage of N5 and a rebuild of
release 1.1's top on this machine show why:

========================  ==========================  ==========================
Clock tree stage          release 1.1                 N5
========================  ==========================  ==========================
spine row 1 local tree    3,912 sinks, 200 to 227 ps  4,248 sinks, 235 to 252 ps
row 1 mean against the    545.9 against 540.6 ps      576.4 against 538.9 ps
slices (estimate)
common delay stages       4, latest 244.6 ps after    3, latest 258.4 ps after
                          the tap                     the tap
========================  ==========================  ==========================

Placement put 314 more of the ingress registers under row 1's local tree,
which came out 37 ps after the slices. Matching only adds delay, so the tree
stayed late, its latest register held the common delay one stage short of
release 1.1's, and the slices ended about 15 ps earlier against the top's
trees.

N7 moved the minimum input delays at every stage of the top by the
difference, computed in the flow from the slices' mean latency, which the
slice's views now report. Flat hold then passed (+9.3 ps), but the
neighbour check failed setup by up to 13.3 ps on 15 inputs, because the
SDC has the inputs arrive 58 ps before the neighbours' edge at 640 ps and
the hold buffers had taken that time. N8 made both moves in the final stage
alone: the minimum input delays 17.7 ps earlier and the maximum input
delays to the neighbours' edge, 17.8 ps later than the SDC from the
reference's late arrival. With the final rounds' hold margin of 3 ps the
repair stopped at -1.9 ps on ``dispatch_ready``, whose setup and hold leave
only a few ps between them. Without the margin it ended at setup +1.4 ps
and hold +0.3 ps in one round:

.. code-block:: text

   ports: maximum input delays moved 17.8 ps later, to the neighbours' edge
   ports: reference 17.7 ps after the whole block's mean at fast
   ports: minimum input delays moved 17.7 ps earlier
   final: routed setup 9.2 ps, hold -2.1 ps, 0 slew and 0 load limits over
   final: ECO round 1, setup 1.4 ps, hold 0.3 ps, 0 slew and 0 load limits over

N9 is the layout of the committed flow (6567954), the same as that trial.
Its own checks are in section 5. The flow's figures and the checks' agree
to the tenth on setup at ``dispatch_ready`` (+1.4 ps), and flat hold at FF
reads 2.2 ps better than the flow.

A faster row-1 tree would give the margins back, but it needs a change of
the H-tree (for example a branch for the spine's local trees ahead of the
common delay, as the head's has), which was not made.

5 Checks of N9 (N10, N11 and the own checks)
============================================

N10 and N11 ran ``signoff run signoff/NAME.toml --record`` on N9's build,
one after the other on fourteen cores (09:00 to 09:37 UTC), and wrote the
figures that ``runs/signoff.csv`` now holds:

.. code-block:: text

   SIGNOFF PASS ahq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  ir           0 of 2 items passed, 795 s
           fail drop/VDD: 3.0429 % (at most 2.5), 21.3 mV at g_slice[1].u_slice (194.454, 97.2) [open: tool: ...]
           fail drop/VSS: 3.3457 % (at most 2.5), 23.4 mV at g_slice[5].u_slice (194.262, 507.6) [open: tool: ...]
   SIGNOFF OPEN ahq (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The table below compares the sign-off figures with release 1.1's (M5 and,
for power, W1 and W2).

===========================  ==================  ==================  ==================  ==================
Figure                       ``ahq_slice`` 1.1   ``ahq_slice`` N10   ``ahq`` 1.1         ``ahq`` N11
===========================  ==================  ==================  ==================  ==================
setup, SS, func (ps)         +33.4               +21.3               +41.2               +21.4
hold, worst corner (ps)      +5.8                +11.0               +7.3                +9.1
power (mW)                   62.60               62.59               410.76              410.93
static drop                  0.21%               0.25%               3.04% / 3.35%       3.04% / 3.35%
                                                                     (tool item)         (tool item)
mutants caught               86.7%, control 90%  86.7%, control 90%  90%, control 95%    93.3%, control 95%
synthesized cells            24,560              25,029              39,594              40,487
===========================  ==================  ==================  ==================  ==================

The slice's survivors are 17, 25, 26 and 28 of its draw, as in release 1.1,
and 93 and 107 of its control draw. 107 is new: it keeps the commit pick's
round-robin pointer from moving. A test for it was tried and not kept
(section 7). The top's survivors are 2 and 12 of its draw and 94 of its
control draw, all three release 1.1's.

The project's own checks on N9's layout, with both sign-off runs for the
drop solve, all passed:

.. code-block:: text

   PASS  setup func slow              WNS 11.9 ps, TNS 0.0 ps, 0 violating endpoints (limit: slack >= 0)
   PASS  hold func fast               WNS 2.5 ps, TNS 0.0 ps, 0 violating endpoints (limit: slack >= 0)
   PASS  neighbour setup func slow    worst 1.4 ps at dispatch_ready, 0 of 782 ports failing (limit: slack >= 0)
   PASS  neighbour hold func fast     worst 14.5 ps at dispatch_data[124], 0 of 782 ports failing (limit: slack >= 0)
   PASS  insertion slow               latest 614.2 ps at u_result_steer.invalid0_reg$_DFF_P_/CLK (limit 640 ps), late derated 656.1 ps
   PASS  skew slow                    76.5 ps, earliest 537.7 ps at g_slice[5].u_slice/u_input.row_ray_tmax_q[13]$_DFF_P_/CLK (limit 120 ps)
   PASS  tap spread slow              3.4 ps over 6 slice taps (limit 20 ps)
   PASS  hold buffer share            6.05% (limit below 7%): 2427.1 of 40107.8 um2 of standard cells, 6 slices and the top
   PASS  SLVT share                   6.97% (limit 32%): 19394 of 278415 cells, 6 slices and the top, fillers, decaps and taps left out
   PASS  slice utilization            62.16% (limit 61.0 to 63.0%): cells 4729, taps 141, macros 7303 um2 over a core of 101.304 x 193.320 um (19584 um2)
   PASS  top drop VSS         1.613% (limit 2.5%), 11.29 mV at M5 (168.612, 0.897)
   PASS  total drop VSS       1.861% (limit 3.0%), worst slice joint and the slice's own drop

The top's own hold buffers are 7.99% of its cell area (release 1.1:
8.06%). Equivalence of both final netlists with the RTL, scan shift
through all chains of both levels and the four-state run passed on N5's
layout, and section 6 gives them on N9's, rebuilt by N12.

6 Clean build (N12)
===================

N12 cloned commit 3258d3e, which holds the figures of N10 and N11, and ran
``make -j 2 signoff`` with an empty HOME, pinned to fourteen cores, from
09:42 to 10:22 UTC (40 min). It ended with exit status 0:

.. code-block:: text

   SIGNOFF PASS ahq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  ir           0 of 2 items passed, 819 s
   SIGNOFF OPEN ahq (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   PASS  hold func fast               WNS 2.5 ps, TNS 0.0 ps, 0 violating endpoints (limit: slack >= 0)
   PASS  total drop VSS       1.861% (limit 3.0%), worst slice joint and the slice's own drop
   SCAN PASS ahq_slice: 4 chains, 1699 shifts with the resets deasserted and 1699 asserted
   SCAN PASS ahq: 34 chains, 1914 shifts with the resets deasserted and 1914 asserted
   FOURSTATE PASS

Both equivalence checks ended EQUIVALENT, and the record check compared
every figure with ``runs/signoff.csv``. The final DEFs and netlists of both
levels are the same byte for byte as N9's, and every own check gave N9's
figures. A later rebuild with the files of commit b025a45, which changes
only make dependencies and a dead line of the slice's ECO stage, again gave
final DEFs and netlists equal to N12's, and its own checks, floorplan
checker and equivalence checks passed. X12 ran CI on a clean clone of that
commit with an empty HOME (11:35 to 11:48 UTC) and ended "13 passed, 0
failed".

X11 ran CI (``.ci/run``) on a clean clone of commit e652f53 with an empty
HOME, pinned to fourteen cores, from 10:29 to 10:42 UTC (13 min 8 s), and
ended "13 passed, 0 failed": the source checks of both levels, both flows
through their final stages, early sign-off, the floorplan checker, and
equivalence and scan shift of both final netlists. ECO 1's four steps are
no longer among them.

7 Findings left open
====================

A ray's first offer can wait about 2,900 cycles under overload. A run of
the workload's pattern with a key for every candidate and no limit on the
lives in flight (two candidates a cycle offered against one dispatch)
measured a largest first-offer wait of 2,723 cycles over 1,600 lives and
2,877 over 3,200 and 6,400 lives, so it does not grow with the run. The
slice's offer pick is registered and masks the ray that it picked last,
so while the first ray after the round-robin pointer cannot go, the pick
alternates between it and the next ray. With six slices saturated a
landing credit comes back every sixth cycle, always on the same parity, so
one ray of the pair sees every free credit. When the other's offer goes,
the pointer passes the ray that waited, which comes back only after a
round of 80 to 90 requesters and can lose again. A trial that holds the
pick until it is taken cut the largest wait to 1,069 cycles but lowered
the four-slice dispatch figure to 949, below its goal, so it was not made.
No document bounds an offer's wait for a landing credit. The twelve-op
bound of section 3.2 of the specification holds, since it covers only the
wait behind the input queue.

The same registered pick lets the commit pick step over a due ray, which is
why the slice's control mutant 107 (the commit pointer never moves)
survives. The commit latency bound of the interface document (section
7.2.1) counts every commit of another ray of the slice that leaves first,
so it absorbs the mutant's reordering: with the mutant, ray 100's commit in
the ``terminate`` run's last phase took 1,313 cycles against a bound of
1,351, and 73 against 111 without it. A check that a ray due later passes
at most once separated the two (2 and 20 passes) but failed on the real
RTL, whose pick had passed a due ray twice, so no bound could be derived
and the check was not kept.

8 Rule-deck draws (D8 to D11) and what was not run
==================================================

Further draws of the sign-off rule deck ran on N9's build with ``signoff
run signoff/NAME.toml --only drc --seed N``, one after the other on twelve
to fourteen cores: D8 and D9 the top with seeds 2 and 3 (10:46 to 11:22
UTC, 1,158 s and 1,064 s), D10 and D11 the slice with seeds 2 and 3 (11:22
to 11:29). Every draw passed. ``scripts/drc_windows.py`` counted the
slice's windows:

.. code-block:: text

   windows: /var/cache/ahq/lay/signoff_drc_slice_seed2: 44, 28 not drawn by the runs before it
   windows: /var/cache/ahq/lay/signoff_drc_slice_seed3: 44, 17 not drawn by the runs before it
   windows: 89 distinct of 220 in 3 runs

On the top it stopped at N12's default draw, whose 350 window files it
placed in 349 windows of its 25 by 70 grid, so the overlap of the top's
three draws of 350 windows was not counted.

No release run (``signoff run --release``) was made of this layout. The
Murphi models ran once each after their change. The APB abandon cases rest
on the bench's sweep of 384 combinations and on reading the RTL, with no
proof.
