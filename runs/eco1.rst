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
