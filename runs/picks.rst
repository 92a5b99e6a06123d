.. ============================================================================
.. picks.rst  Run record of the held offer and commit picks (Q1-Q12)
.. ============================================================================

==========================================================
Run record: held offer and commit picks and a new layout
==========================================================

A slice's offer pick could pass a ray that waited ready to offer several
times while landing credits were scarce. The picks were mended in the
slice's RTL, both levels were laid out anew from it, and both were signed
off again. The runs are Q1 to Q12 of the runs table, on 2026-12-26.

1 Defect and test
=================

``ahq_offer_sched`` registered its round-robin winner and masked the
current pick out of the next cycle's requests whether or not S0 issued it.
While no landing credit was free the pick alternated between the first
requester after the pointer and the next one. With every slice busy,
credits came back on one parity, so the second requester's offer went, the
pointer moved past the first requester, and that ray waited a whole round
and could lose again. The commit pick had the same form.

The offer-order block, now at the end of the ``lists`` run and run alone
with four slices by ``make bench-slices4`` (runs/bench.rst, section 11),
found 519 passes with six slices and 272 with four on the RTL before the
mend:

.. code-block:: text

   ERROR [53372] offer order: 519 passes of a ready ray, for example ray 140, ready by cycle 45610 and first dispatched in cycle 47242, passed 4 times by ray 194 (dispatches in cycles 46378 46618 46864 47110)
   ERROR [5123] offer order: 272 passes of a ready ray, for example ray 82, ready by cycle 649 and first dispatched in cycle 1432, passed 3 times by ray 9 (dispatches in cycles 912 1095 1278)

2 Mend and bench figures (Q1)
=============================

Each pick is now held while its ray still asks and S0 does not take it,
and the search for the next pick starts after the ray of the current one,
so the round-robin pointers are gone (specification, section 3.2). S0's
late issue bit only enables the pick registers and stays off the
round-robin tree. A trial that masked the pick only in the cycle in which
S0 issued it was also run. It puts the issue bit ahead of the tree.

=========================  ===============  ===============  ===============
Figure                     Before           Held pick        Mask on issue
                                                             (trial)
=========================  ===============  ===============  ===============
ingress, dispatch, result  1901, 992, 2000  1905, 988, 2000  not run
many keys, t 16, 64, 256   989, 969, 970    987, 969, 962    not run
dispatch, four slices      951              944              946
offer-order passes         519 and 272      0 and 0          not run
longest first dispatch     1,917 and 895    503 and 330      not run
=========================  ===============  ===============  ===============

The passes and waits are those of the six-slice and four-slice offer-order
blocks, the wait counted from a ray's first candidate to its first
dispatch. The four-slice dispatch figure is below its goal of 950 with
either form, and signoff/pending lists it.

Two probes were run and not kept as tests. With the offer-order input and
the results answered as they came instead of held, the held pick gave no
pass with six slices but 244 with four (ray 27 passed three times by ray
7); a monitor showed that each of them was a result op making its own ray's
next offer, which does not pass through the pick (specification, section
3.2). The RTL before the mend gave 1,124 and 1,442 passes in that input.
For the commit pick a monitor saw due rays passed twice in 73 pairs with
the commit ports' ready low for 1,500 cycles before the mend and none
after, but the two port queues reorder one slice's commits while a ready
is low, so no sound port check was found and none was added.

A result in S0 now costs a picked commit one cycle, since the pick is held,
so the interface document's commit latency bound counts each result once
(term r, sections 7.2.1 and 7.2.2). Every run meets the bound on the
mended RTL. On the RTL before the mend ``lists``, ``reset_traffic`` and
``random2`` missed it by a cycle:

.. code-block:: text

   commit of ray 460 (slice 3) ... 20 cycles after the result in cycle 912, over the bound of 19 (L 15 a 0 r 4 c 0 s 0)

3 Layout (Q2, Q3)
=================

Q2 ran ``make`` from an empty build folder with the mended RTL, both levels
side by side (``make -j 2``), from 12:36 to 12:46 UTC. The flow needed no
change. The slice's ECO stage needed one round, and the top's final stage
one ECO round:

.. code-block:: text

   route: 0 violations, setup 36.9 ps, hold 6.2 ps, 0 slew and 0 load limits over
   eco: after round 1, setup 36.9 ps, hold 9.3 ps, 0 slew and 0 load limits over
   groute: setup 1.9 ps, hold 7.9 ps
   final: routed setup -5.8 ps, hold 7.1 ps, 0 slew and 0 load limits over
   final: 1 ECO rounds, 0 violations, setup 5.0 ps, hold 10.5 ps, 0 slew and 0 load limits over

The first three lines are the slice and the last two the top. Q3, the
project's own checks on Q2, all passed:

.. code-block:: text

   PASS  setup func slow              WNS 13.1 ps, TNS 0.0 ps, 0 violating endpoints (limit: slack >= 0)
   PASS  hold func fast               WNS 9.3 ps, TNS 0.0 ps, 0 violating endpoints (limit: slack >= 0)
   PASS  neighbour setup func slow    worst 5.0 ps at result1_data[9], 0 of 782 ports failing (limit: slack >= 0)
   PASS  neighbour hold func fast     worst 2.1 ps at dispatch_data[117], 0 of 782 ports failing (limit: slack >= 0)
   PASS  insertion slow               latest 611.0 ps at g_row[2].g_input_station.u_input_station.out_data[98]$_DFF_P_/CLK (limit 640 ps), late derated 654.8 ps
   PASS  skew slow                    37.0 ps, earliest 574.0 ps at g_slice[5].u_slice/u_sched.ray_note_slot[270]$_DFFE_PP_/CLK (limit 120 ps)
   PASS  tap spread slow              3.8 ps over 6 slice taps (limit 20 ps)
   PASS  hold buffer share            5.67% (limit below 7%): 2253.8 of 39741.6 um2 of standard cells, 6 slices and the top
   PASS  SLVT share                   7.98% (limit 32%): 21913 of 274457 cells, 6 slices and the top, fillers, decaps and taps left out
   PASS  slice utilization            62.03% (limit 61.0 to 63.0%): cells 4704, taps 141, macros 7303 um2 over a core of 101.304 x 193.320 um (19584 um2)

The table compares them with N9, the layout before the mend (runs/mends.rst).

============================  ==============  ==============
Check                         N9              Q2
============================  ==============  ==============
flat setup, SS                +11.9 ps        +13.1 ps
flat hold, FF                 +2.5 ps         +9.3 ps
neighbour setup               +1.4 ps         +5.0 ps
neighbour hold                +14.5 ps        +2.1 ps
insertion                     614.2 ps        611.0 ps
skew                          76.5 ps         37.0 ps
hold buffers, all / top       6.05% / 7.99%   5.67% / 7.27%
SLVT                          6.97%           7.98%
standard cells                278,415         274,457
============================  ==============  ==============

The top's own hold buffers are now 7.27% of its cell area. The neighbour
check's hold at FF, on ``dispatch_data[117]``, is the thinnest margin.

4 Sign-off runs and the slice's mutants (Q4 to Q8)
==================================================

Q4 ran the slice's sign-off on Q2's build with the mended RTL and the bench
of the commit before the new test. Q5 repeated it on commit 663c6fc, with
the offer-order test. Both failed on mutants alone, 25 of 30 caught against
a bar of 26:

.. code-block:: text

   fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
   note: survivor 27 (all): rtl/ahq_offer_sched.sv:160: the value after 'ray_note_valid[r] <= 1'b1;' stuck at 1, in the logic of u_sched.ray_note_valid

Survivor 27 is new in this draw. It lets a stale ``issued`` outcome mark a
ray's next offered slot dispatched, so the ray offers again while the batch
former still holds its last entry (rule 5), and only dispatch timing moves
at the ports. The ``backpressure`` drop sweep had caught the same fault in
the earlier draw, but with the held pick 46 of its 128 farther entries were
pruned inside the slice before they were offered. Commit 5120104 added a
check of each ray's dispatch spacing to every run and restored the sweep,
each seen to fail on the mutant (runs/bench.rst, section 12).

Q6 ran the top's sign-off on commit 663c6fc. Its design check failed,
because the offer-order test was a thirteenth bench run and the sign-off
command allows twelve, and so did the levels check (Q5's slice verdict)
and the record check, whose figures had moved. Commit 452ef7d moved the
test into the ``lists`` run. Every other check passed, ``ir`` apart.

Q7 and Q8 ran ``signoff run signoff/NAME.toml --record`` on commit 5120104
with Q2's build, one after the other on fourteen cores, and wrote the
figures of ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS ahq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   OPEN  ir           0 of 2 items passed, 1019 s
           fail drop/VDD: 3.0331 % (at most 2.5), 21.2 mV at g_slice[1].u_slice (194.454, 97.2) [open: tool: ...]
           fail drop/VSS: 3.3349 % (at most 2.5), 23.3 mV at g_slice[5].u_slice (194.262, 507.6) [open: tool: ...]
   SIGNOFF OPEN ahq (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The table below compares the sign-off figures with N10 and N11, the layout
before the mend (runs/mends.rst, section 5).

===========================  ==================  ==================  ==================  ==================
Figure                       ``ahq_slice`` N10   ``ahq_slice`` Q7    ``ahq`` N11         ``ahq`` Q8
===========================  ==================  ==================  ==================  ==================
setup, SS, func (ps)         +21.3               +44.6               +21.4               +10.7
hold, worst corner (ps)      +11.0               +9.2                +9.1                +8.8
power (mW)                   62.59               62.39               410.93              409.41
static drop                  0.25%               0.21%               3.04% / 3.35%       3.03% / 3.33%
                                                                     (tool item)         (tool item)
mutants caught               86.7%, control 90%  86.7%, control      93.3%, control 95%  93.3%, control 95%
                                                 100%
synthesized cells            25,029              24,923              40,487              40,536
===========================  ==================  ==================  ==================  ==================

The slice's survivors are 17, 25, 26 and 28 of its draw, the four that
release 1.1 and N10 also left, and its control draw has none. The top's
survivors are 2 and 12 of its draw and 94 of its control draw, as in N11.
The project's drop solve (``make check-ir-top``), which reads both runs,
passed with 1.19% (VDD) and 1.61% (VSS) in the top grid and 1.40% and 1.82%
with the slice's own drop.

5 Clean build (Q9)
==================

Q9 cloned commit 199aa11, which holds the figures of Q7 and Q8, and ran
``make -j 2 signoff`` with an empty HOME, pinned to fourteen cores, from
15:02 to 15:42 UTC (40 min). It ended with exit status 0:

.. code-block:: text

   SIGNOFF PASS ahq_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF OPEN ahq (not signed off): 28 passed; open: ir; not applicable: lock, frozen, antenna, rebuilt, faults
   PASS  hold func fast               WNS 9.3 ps, TNS 0.0 ps, 0 violating endpoints (limit: slack >= 0)
   PASS  neighbour hold func fast     worst 2.1 ps at dispatch_data[117], 0 of 782 ports failing (limit: slack >= 0)
   PASS  total drop VSS       1.820% (limit 3.0%), worst slice joint and the slice's own drop
   SCAN PASS ahq_slice: 4 chains, 1695 shifts with the resets deasserted and 1695 asserted
   SCAN PASS ahq: 34 chains, 1914 shifts with the resets deasserted and 1914 asserted
   FOURSTATE PASS

Both equivalence checks ended EQUIVALENT, and the record check compared
every figure with ``runs/signoff.csv``. The clone stood outside the
project's working folder, where the sign-off command finds no locked limits
to compare, so its lock check was not applicable; Q7 and Q8 passed it. The
final DEFs and netlists of both levels are the same byte for byte as Q2's,
and every own check gave Q3's figures.

X13 ran CI (``.ci/run``) on a clean clone of commit fe6ec30 with an empty
HOME, pinned to fourteen cores, from 15:43 to 15:56 UTC (13 min), and ended
"13 passed, 0 failed".

6 The top's drop again and release runs (Q10 to Q12)
=====================================================

Q10 ran ``signoff run signoff/ahq.toml`` on commit 8e0f586 with Q2's build
and Q7's slice verdict, from 16:58 to 17:45 UTC on eight cores, to try the
sign-off static drop again with the same sign-off command (1.6d). Its drop
figures are Q8's to the last digit, and so are its timing, power and
mutant figures; its record check passed, since runs/signoff.csv holds Q8's
figures:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 949 s
           fail drop/VDD: 3.0331 % (at most 2.5), 21.2 mV at g_slice[1].u_slice (194.454, 97.2) [open: tool: ...]
           fail drop/VSS: 3.3349 % (at most 2.5), 23.3 mV at g_slice[5].u_slice (194.262, 507.6) [open: tool: ...]
   SIGNOFF OPEN ahq (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

Q11 ran ``signoff run signoff/ahq_slice.toml --release`` on the same build
and commit, from 17:45 to 17:59 UTC, and passed the release bars:

.. code-block:: text

   SIGNOFF PASS ahq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Q12 ran ``signoff run signoff/ahq.toml --release`` on the same build with
the files of commit 66ee103, from 18:14 to 19:01 UTC. The release bars allow
no open item, so the drop fails it; every other check passed:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 937 s
   SIGNOFF FAIL ahq (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

X14 ran CI (``.ci/run``) on a clean clone of commit 66ee103, which holds
the bench's draws targets and the records of Q10 and Q11, with an empty
HOME, pinned to fourteen cores, from 18:00 to 18:13 UTC, and ended "13
passed, 0 failed". X15 did the same on commit c9e62b1, which takes the
draws' seeds from the scenario generator and their goals from the
testbench's log, and ended "13 passed, 0 failed" at 19:17 UTC.

7 Not run
=========

Beside the default draw of the sign-off rule deck, D12 and D13 ran
``signoff run signoff/NAME.toml --only drc --seed 2`` on Q2's build (the
top from 15:58 to 16:23 UTC, the slice from 15:58 to 16:05), and both
passed on 350 of the top's 1,750 windows and 44 of the slice's 220. The
overlap of the two draws was not counted, and no other seed ran. The
four-slice dispatch
figure stays below its goal. The result op's own offers and the commit
pick's order have no port test (section 2).
