======================================
Run record: testbench and mutants
======================================

The sign-off command's source checks (``--only lock,design,bench,mutants``)
were run on the top ``ahq`` as the RTL and the bench settled. The bench has
eleven runs in Verilator, which take 12 to 23 s together on this machine.

1 Throughput and the slice's op budget
======================================

The first bench runs measured the dispatch rate with four slices (design
review R6) at 612 per 1,000 cycles, against a goal of 950. Each slice topped
out near 0.17 offers per cycle, which matched its two landing-buffer credits
over a credit round trip of about 12 cycles. The landing buffer was raised to
four entries (then 839), and the slice was changed to let a result op make
its ray's next offer (then 961). Giving the input-queue head priority over
offers then lifted the six-slice ingress rate from 1,849 to 1,912 but took
the four-slice dispatch rate to 937. Every S0 order that was measured traded
one goal against the other:

=====================================================  =========  ===========
S0 order between the input-queue head and an offer     Ingress,   Dispatch,
                                                       6 slices   4 slices
=====================================================  =========  ===========
head first (kept)                                      1910       937
head 7 : offer 1                                       1900       941
offers first while the input queue is under half full  1876       968
offers first while the batch former holds at most one  1840       952
=====================================================  =========  ===========

The design is built with six slices, where all three goals are met, so the
order that keeps the ingress goal was kept and the four-slice figure stays
listed in signoff/pending.

2 Sign-off run of 00:05 (B1)
============================

The sign-off command's report on the top read:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 22 s
   PASS  bench        15 of 15 items passed, 64 s
   FAIL  mutants      1 of 2 items passed, 1520 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   figures: bench_ingress_rate=1912 bench_dispatch_rate=986 bench_result_rate=2000 bench_cycles=21486

The survivors were a slice's cancels that never set the batch former's
cancel bit (slice 4), a held terminate across a reopen, an op on a ray whose
commit is in S1, the prune of an offer not yet sent, and the commit merge's
round-robin start after reset. The bench gained prune cases on every slice,
including entries already waiting in a batch, and held terminates on every
slice with and without a finish. The next mutant run of the bench passed the
bar (section 3).

3 Remaining survivors
=====================

Three mutants still survive. The commit merge's round-robin start after
reset changes only which slice's commit leaves first, which the
Bytownite-AHQ specification leaves free, so no test at the ports can tell.
An open sent while the ray's commit is still in the slice is not driven by
the bench, and the prune of an offer not yet sent on slice 4 is not reached
with the mutant's timing.
