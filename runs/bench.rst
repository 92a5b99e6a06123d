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

4 Slice mutants (B2 to B5)
==========================

The slice's whole sign-off run S7 caught 20 of the 30 mutants of its own
draw, against a bar of 26. Every survivor sat in ``ahq_offer_sched`` and
touched one local ray or one pair of rays, read from the mutated netlist
of S7. The top bench had reached each ray only a few times, and never in
these exact hazards.

======  ==============================================  ===========  ==========================================
Mutant  Change                                          Rays         Missing from the bench
======  ==============================================  ===========  ==========================================
0       note request of a ray held one cycle only       70           a ray that must offer on its notification
                                                                     alone, with no other op on it
14      S2 commit decode of ray 69 matches ray 5        69, 5        a finish in S3 while a commit of a ray one
                                                                     bit away is in S2
24      S2 commit decode of ray 18 with ``s2_ray[2]``   18, 22       the same
        inverted
15      S0 candidate decode of ray 55 matches ray 39    55, 39       a list filled to its last slot while
                                                                     another ray stands open and idle
27      note-valid flop stuck at 1                      47           a dropped outcome followed by a reopen
                                                                     whose offer sits in the same slot
29      note-valid flop never cleared                   105          the same
17      note-request lookup with ``result_ray[2]`` 0    half         none (section 6)
25      S2 term of the S1 note-merge check lost         any          none (section 6)
26      S1 offer decode of ray 119 never matches        119          none (section 6)
28      commit-pending term of the S3 room lost         any          none (section 6)
======  ==============================================  ===========  ==========================================

The bench reads a new scenario line ``W n``, which holds a ray's next ops
until n cycles after the start of its block, so that ops reach a slice at
exact cycles. Four sweeps now cover every local ray (0 to 127) by
construction:

- ``lists``: every ray of every slice is opened, and each then takes eight
  candidates in eight cycles while the others stand open, in rising order
  in even slices and falling order in odd ones. The first candidate
  terminates the ray, so the rest are pruned without dispatch. A wrong room
  decode leaves a later ray at zero room, and its first candidate then
  holds the queue head until the watchdog (2,000 cycles). All 768 rays
  reached a full list in a traced run.
- ``terminate``: finishes four cycles apart. A ray with no candidate is
  due to commit two cycles after its finish leaves S3, so the next ray's
  finish is in S3 while that commit is in S2. Walks that flip bits 0 to 6
  in turn, cut into runs of three finishes (two commit credits), take every
  ordered pair of rays one bit apart. All 896 pairs were seen in the hazard
  in a traced run, on four slices.
- ``backpressure``: eight entries on every local ray, each offered on the
  notification of the one before, with all results held until 1,024 are
  out.
- ``backpressure``: a dropped outcome on every local ray, then a reopen
  with ``dispatch_ready`` low, so that the finish reaches the ray while its
  nearer entry waits in the slot of the drop. A stale notification turns
  that entry back to queued, and its second offer is dispatched twice.

Each kill was first checked on a scratch copy of ``ahq_offer_sched.sv``
with the survivors selectable at run time, outside the project. The first
sign-off run with the new tests (B2) caught 24 of 30, because the finish
runs had been one chain four cycles apart, and the commit credits of slices
4 and 5 come back later than those of slices 0 and 1, so the chain lost its
timing there. Runs of three, 32 cycles apart, fixed it (B3). The fill
sweep then moved from two slices to all six. The last slice run
(``signoff run signoff/ahq_slice.toml --only mutants``, B5) reported:

.. code-block:: text

   PASS all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS control  90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
   FAIL pending/* nothing fails under the pending row ahq_slice:mutants: remove the row

The pending row has since been removed from signoff/pending. The runs are
set side by side below.

=====  =====  =====  ===============  ================
Run    Time   Draw   All (bar 26)     Control (bar 14)
=====  =====  =====  ===============  ================
S7     01:24  slice  20 of 30         18 of 20
B2     03:36  slice  24 of 30         18 of 20
B3     03:47  slice  26 of 30         18 of 20
B4     04:35  top    27 of 30         16 of 20
B5     04:49  slice  26 of 30         18 of 20
=====  =====  =====  ===============  ================

B4, the top's draw, keeps the survivors 2, 12 and 26 of section 3, and its
control draw leaves 94, 95, 107 and 110. Mutants 95 and 110 disturb the
room update of one ray in one slice. On the scratch copy the fill sweep on
all six slices did not catch them either, and why they pass was not traced
further. B4 ran before the fill sweep moved to all six slices.

5 Coverage (B6 to B8)
=====================

The line and branch coverage of the bench, as the sign-off command
measures it, is given below. B6 is the bench before the APB changes below,
B7 the bench after them, and B8 the final bench with the two exclusions
that follow, in scratch copies of the two configurations.

=====  =====  =========  ===========  ==========  ==============================================
Run    Time   Level      Lines        Branches    Not reached or left out
=====  =====  =========  ===========  ==========  ==============================================
B6     03:50  slice      562 of 562   186 of 187  ``ahq_list_update.sv:144``
B6     03:52  top        1319 of      462 of 465  ``ahq_apb_regs.sv:116`` to ``119`` and the
                         1323                     else of ``120``, ``ahq_list_update.sv:144``
B7     04:06  top        1323 of      463 of 465  the else of ``ahq_apb_regs.sv:120``,
                         1323                     ``ahq_list_update.sv:144``
B8     04:48  slice      562 of 562   185 of 185  2 of 280 points left out
B8     04:51  top        1320 of      461 of 461  4 of 703 points left out
                         1320
=====  =====  =========  ===========  ==========  ==============================================

The APB slave's wait state, an access that starts while the acknowledge of
the one before is still high, was not reached, because the bench's master
left a cycle between accesses. The bench now makes back-to-back reads with
``psel`` held high, and sweeps a core reset over every APB cycle of two such
reads, which reaches the wait state and the core reset inside it (B7).

Two branches stay unreached, and each is excluded in the sign-off
configuration with its reason. An exclusion matches the text of a line, so
each takes out both arms of its line, the reached one too.

- ``ahq_list_update.sv:144``, a dropped outcome on an offered slot. The
  batch former drops an entry only after a cancel of its ray that came
  after the entry's offer, and the slice marks the slot cancelled when it
  sends that cancel, so a dropped outcome reaches only a cancelled slot.
  Mutant 25 sits on the same arm.
- The else of ``ahq_apb_regs.sv:120``, the wait state held for a second
  APB cycle. At the specified clocks the core drops its acknowledge within
  three core cycles of the request, about 2.5 ns, so the wait state lasts
  exactly one APB cycle.

6 Survivors left
================

Four mutants of the slice's draw and two of its control draw survive B5,
and none of them can be seen at the ports:

- 17 and 26 change only which op carries an offer (a result op or an offer
  op of its own). The outcome at the ports is the same, and the workload's
  figures with 17 were 1913, 990 and 2000.
- 28 drops the commit-pending term from the room of a ray. A commit-pending
  ray holds at most one committed slot, and every candidate op on it
  recomputes the room in S3, so the room never reaches zero.
- 25 merges a notification a second time in the op behind. That changes a
  slot only if the first merge turned an offered slot back to queued, which
  needs a dropped outcome for an offer that was never cancelled, the arm
  that section 5 excludes.
- 93 (control) is an offer op without a landing credit while a
  notification is pending, which then does nothing, and 107 (control)
  holds the commit round-robin pointer. Both change order or performance
  only.

The slice's draw therefore sits exactly at its bar of 26.

7 Bench and what was not run
============================

``make bench`` passed all eleven runs in 18 to 24 s together, depending on
the machine's load, with ``FIGURE ingress_rate 1910``, ``dispatch_rate 987``
and ``result_rate 1995``. The bench's cycles rose from about 172,000 to
190,000 over the eleven runs. The sign-off bench on the top (B7 and B8)
passed 15 of 15 items. ``make bench-slices4`` still fails on its dispatch
figure alone (937 against 950, design review R6), which signoff/pending
lists.

The gate-level runs were not repeated with the new bench, which runs about
10% more cycles and lengthens that check by about as much. B4, the top's
draw, was not repeated after the fill sweep moved to all six slices.

8 Many keys, reopened rays and the room survivors (B9 to B12)
=============================================================

8.1 Sustained dispatch with 256 keys
------------------------------------

``make bench-keys256`` repeats the sustained dispatch of the workload with
the hit-group key of each ray life drawn uniformly from 256 values, with
every other setting unchanged (``CONFIG.TIMEOUT`` of 16, shader latency 4
to 40, nine candidates a ray). It reports ``FIGURE dispatch_rate_keys256``
and has no goal. The run is not part of the sign-off bench, but it checks
every dispatch, commit and counter as the other runs do.

It measured 987 per 1,000 cycles, the same as with two keys. With a
timeout of 16 cycles a batch closes on its timeout before all 32 are open,
so no batch is displaced. The timeout counter read 13,535 closes for
14,400 dispatches, about one record a batch, and single records issue
back to back. The bound of one record in four cycles with many keys
therefore does not show in this run.

8.2 Open behind a due commit
----------------------------

The ``terminate`` run now opens rays again in the cycle after their finish,
while the commit of the life before is still in the slice. The open must
wait at the head of the slice's input queue until that commit has left, and
then open the ray (Bytownite-AHQ interface, section 4). The first lives
take their results before the finish, so that the finish makes the commit
due. The reference model plays both lives on one ray and gives both commits.
The run drives three such pairs on every slice, one in which the new life
must not see the old hit or bound, 48 pairs with the commit ports held low
for 584 cycles, and one pair on every ray of every slice. It read:

.. code-block:: text

   opens ahead of the commit of the life before: 829, 810 in the cycle after its finish, 24 with commits held, 0 commits in the other order

With the commit ports held, a waiting open holds the shared south ready low
once its slice has used its two commit credits, so only 24 of the 48 opens
were taken before the ports were released.

8.3 Survivors
-------------

Mutants 95 and 110 of the top's control draw leave the free-slot count of
ray 71 of slice 4 and ray 94 of slice 2 to follow the count of the queue
head's ray. Such a count wraps through zero while the ray's own candidate
waits at the head, and a candidate for a full list then reaches S2 and is
culled. No run had a ninth candidate waiting on a full list. The ``lists``
run now sends, on every ray of every slice, a ninth candidate that is the
nearest of all while the first eight are still in the list, so the commit
names the ninth only if it waited. Both mutants are caught by ``lists``
(B10).

The slice's survivors 17 and 93 move transfers at the ports to other
cycles but change no outcome, and 25, 26, 28 and 107 changed nothing in the
runs below. They were run in the sign-off command's mutated bench of the
slice, with the scenarios of before this work. The first five columns are
the workload's. No equivalence run was made for these mutants, so none of
them is shown equal to the design.

======  =======  ========  ======  ========  ================
Mutant  Ingress  Dispatch  Result  Cycles    Cycles, random1
======  =======  ========  ======  ========  ================
none    1910     987       1995    21397     3208
17      1913     990       2000    21610     3361
93      1909     989       1995    21492     3390
25      1910     987       1995    21397     3208
26      1910     987       1995    21397     3208
28      1910     987       1995    21397     3208
107     1910     987       1995    21397     3208
======  =======  ========  ======  ========  ================

8.4 Results
-----------

The three testbench tops now share one file of signals and DUT wiring,
``tb/ahq_tb_wiring.svh``. Only the four-slice top sets a parameter. The
runs before and after are compared below.

============================  ==========================  ==========================
Run                           Before                      After
============================  ==========================  ==========================
``make bench``                11 of 11 pass, 20 s         11 of 11 pass (B9)
workload figures              1910, 987, 1995             1910, 987, 1995
``lists`` cycles              26,798                      34,292
``terminate`` cycles          23,225                      31,303
other runs, cycles            unchanged                   unchanged
``make bench-slices4``        937, fails on goal 950      937, fails on goal 950
``make bench-fourstate``      pass, 819 cycles checked    pass, 819 cycles checked
``make bench-keys256``        none                        987, pass
coverage, lines               1320 of 1320                1325 of 1325 (B12)
coverage, branches            461 of 461                  463 of 463 (B12)
mutants, top, all             27 of 30                    27 of 30 (B10)
mutants, top, control         16 of 20                    18 of 20 (B10)
mutants, slice, all           26 of 30                    26 of 30 (B11)
mutants, slice, control       18 of 20                    18 of 20 (B11)
============================  ==========================  ==========================

The top's survivors are now 2, 12 and 26 of its draw and 94 and 107 of its
control draw, and the slice's 17, 25, 26 and 28 and 93 and 107. The bench of
B9 to B12 ran with the batch former's table changed in the working tree
(``ahq_batch_table.sv``), which adds the five lines and two branches of
B12. The before column was taken on the RTL of the last commit. B9 took
37 s, with a mutant run beside it on the same two cores.

The top's survivor 2, a commit in S1 that fails to hold off its ray's
commit request, was not reached by the reopened rays either. The two commits of one ray were
always taken in the order of its lives, and an open behind an ended ray was
not driven.

9 Slice survivors (B13 and B14)
===============================

9.1 Commit order under reopens
------------------------------

Mutant 107 of the slice's control draw holds the slice's commit
round-robin pointer at zero, so a due commit always goes to the lowest ray
that has one. The order of commits of different rays is free, so no run
told the two apart. Under steady reopening of low rays, though, a higher
ray's commit is held back for as long as the low rays keep committing,
which breaks rule 8 (the commit leaves once it is due).

The ``terminate`` run now ends with such a block. Ray 100 of slice 0 is
opened and finished at once, while rays 0 to 15 of the same slice run
twenty lives each of an open and a finish, every open sent as soon as the
commit before it has been taken. A new bench setting, ``commit_wait``,
fails a commit that is taken later than the given number of cycles after
the life was due, that is after its last op was taken and every dispatch
that the model expects had its result. The block uses a bound of 500
cycles. The design's longest wait in the block was 138 cycles. On a
scratch copy of the RTL with the mutation applied, the commit of ray 100
came about 1,350 cycles after its finish when the block ran alone, and the
``terminate`` run failed with:

.. code-block:: text

   ERROR [31896] commit of ray 8 (life 3219) taken 570 cycles after it was due, bound 500

9.2 Offers of neighbouring rays
-------------------------------

The ``backpressure`` run now also ends with a sweep of ray pairs one bit
apart, for every bit, both directions and every slice. The first ray of a
pair takes one candidate. The second ray takes a single terminating
candidate and no finish, so only its own offer can end it, and the
candidate's S0 cycle is swept over three offsets around the one that puts
it in S3 while the first ray's offer op is in S1. The sweep
checks that an offer op of one ray in S1 never withdraws the offer request
of another ray whose word is written in S3. It was seen to fail, by the
watchdog, on a scratch copy in which an offer op in S1 on a ray with bit 3
clear was decoded as an offer of the ray with bit 3 set. The sweep adds
3,786 cycles to the run.

That scratch fault is not mutant 26. The sign-off command breaks one
comparator alone, the S1 offer decode of ray 119, which then never
matches. The only effect is that ray 119 keeps its offer request while its
own offer op is in S1, so a second offer op on the ray follows in an idle
S0 cycle, finds the offer outstanding and returns its landing credit. That
changes at most the timing of later offers, and every run on a scratch copy
with that comparator broken gave the same cycle counts as the design.

9.3 Survivors left
------------------

Five mutants survive. Three of them change only the cycles at which
transfers happen, and no rule or figure of the specification tells them
apart from the design. Every run passed on scratch copies with 17 and 93,
with the workload's run taking 21,610 and 21,492 cycles against the
design's 21,397. Two cannot change any port while the top drives the
slice, by the arguments below. These are arguments read from the RTL and
not proofs. No equivalence run was made for them, because the check
compares the list macros at their pins, so a macro word that the design
never writes (a finished word with every slot committed, for example) is
free there and shows both mutants.

=======  ======================================  ===========================================
Mutant   Change                                  Status
=======  ======================================  ===========================================
17       the note request that lets a result     timing only. A result op takes or leaves a
         op carry an offer is read for the ray   landing credit for the wrong ray, and an
         with bit 2 cleared                      unused credit is returned from S2.
26       S1 offer decode of ray 119 never        timing only (section 9.2)
         matches
93       an offer op may start without a         timing only. The op merges any pending
         landing credit                          notification, offers nothing and restores
                                                 the request in S3.
25       an op in S1 behind an op of its ray     argument A below
         that merged a notification in S2
         merges it again
28       the free-slot count of a ray waiting    argument B below
         for its commit counts free slots
=======  ======================================  ===========================================

Argument A (mutant 25). A second merge of a notification changes a slot
only if the slot is still offered or cancelled after the first op. The
first merge leaves it so in two cases only. In the first, a dropped outcome
reaches an offered slot, which cannot happen (Bytownite-AHQ
specification, section 9.2). In the
second, a result reaches S2 before the notification of its own offer, so
that the result frees the slot, a candidate takes the slot, and the op that
finally merges the notification offers that candidate there. The top never
brings a result that early. The batch former sends the notification in the
cycle in which the record enters the dispatch register, and it reaches the
slice's notification register one cycle after the dispatch transfer, or
two on slices 0 and 1, which have a station on that path. A result has no
station. Taken one cycle after its dispatch, it is in S0 two cycles after
its own transfer and in S1 one cycle later, so it reads the notification
from the ray's flops, and S2 finds the slot dispatched. A shader that
answered in the very cycle of the dispatch would still be in S1 no earlier
than the cycle after the flops are set. A monitor in a scratch copy found
no result on an offered slot in any of the eleven runs after the reset,
and no slot offered or cancelled after a first merge in 1,919 cases of an
op in S1 behind a merge in S2.

Argument B (mutant 28). A ray waiting for its commit has no busy slot, so
each of its eight slots is free or committed, and at most one is committed,
because a commit frees the committed hit before it marks the new one and at
most one entry is held at a time. The mutant's count for such a word is
therefore 7 or 8 where the design's is 8. Between two S3 writes of a ray,
its count falls only by the candidates taken for it in S0, and each S3
write subtracts those still in S1 and S2, so the count lies at most three
below the last S3 value and cannot reach zero from 7. The count is read
only as zero or not, to admit a candidate in S0, so every S0 decision is
the same. A waiting ray leaves that state only through its commit op,
whose S3 write closes the ray and sets the count to 8 in both, or through a
core reset, which sets it to 8 as well. A shadow of
the mutant's count in a scratch copy never differed from the design's in
being zero, in any of the eleven runs.

9.4 Results
-----------

The runs before and after this work are compared below. Before is run B11
and ``make bench`` on the RTL of the last commit.

============================  ==========================  ==========================
Run                           Before                      After
============================  ==========================  ==========================
``make bench``                11 of 11 pass, 20.4 s       11 of 11 pass, 23.1 s (B13)
workload figures              1910, 987, 1995             1910, 987, 1995
``terminate`` cycles          31,303                      33,561
``backpressure`` cycles       24,186                      27,972
other runs, cycles            unchanged                   unchanged
``make bench-fourstate``      pass, 819 cycles checked    pass, 819 cycles checked
``make bench-keys256``        987, pass                   987, pass
``make bench-slices4``        937, fails on goal 950      937, fails on goal 950
mutants, slice, all           26 of 30                    26 of 30 (B14)
mutants, slice, control       18 of 20                    19 of 20 (B14)
============================  ==========================  ==========================

The slice's mutant run (``signoff run signoff/ahq_slice.toml --only
mutants -j 3``, B14) took 430 s and reported:

.. code-block:: text

   PASS all      86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

Mutant 107 is caught by ``terminate``, and the survivors are 17, 25, 26
and 28 of the draw and 93 of the control draw. With a sustained dispatch
on slice 0 alone (500 lives of eight candidates, measured outside the
committed runs), the design dispatched 324 records per 1,000 cycles,
mutant 17 gave 334 and mutant 93 gave 343, so no lower bound on throughput
can catch either.

Run B15 repeated the top's draw and coverage with the new bench
(``signoff run signoff/ahq.toml --only mutants,coverage -j 3``, commit
d873ff1, 1,625 s):

.. code-block:: text

   PASS all      90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
   PASS control  90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   PASS lines    100 % (at least 90), 1320 of 1320 covered
   PASS branches 100 % (at least 90), 461 of 461 covered

The survivors are the same as in B10: 2, 12 and 26 of the draw and 94 and
107 of the control draw. The slice's coverage with the new bench (B16,
``--only coverage``) gave 562 of 562 lines and 185 of 185 branches. The
gate-level runs were not repeated with the new bench.

10 Top control survivors (B17 to B19)
=====================================

10.1 Cancel compare of slice 3
------------------------------

Mutant 107 of the top's control draw holds the slice term of slice 3 at one
in the cancel compare of the last issue stage. A cancel from slice 3 then
drops any entry at that stage whose ray has the same local ID, in whichever
slice. The owning slice receives ``dropped`` for an offered slot and offers
the entry again, so the record is still dispatched once and only the
``ISSUE_DROPPED`` counter differs. The Bytownite-AHQ specification, section
4, drops an entry only if a cancel of its own ray meets it. A monitor in a
scratch copy of the RTL found no such meeting in the eleven runs.

The ``prune`` run now ends with a sweep of 66 blocks. In each block a ray
of one slice accepts its nearer entry and prunes the farther one, which
waits in a batch of its own for a timeout of 40 cycles, so the cancel
always drops it. The rays with the same local ID in the other five slices
each take one candidate, 16 to 26 cycles after the start of the block.
Every slice cancels in eleven blocks, and each block checks that
``ISSUE_DROPPED`` moved by exactly one. Cancels of every slice met another
slice's entry in three to seven blocks of the scratch copy. The run grew
from 39,570 to 61,079 cycles, and the sign-off command's mutated bench
failed on 107 with the following line.

.. code-block:: text

   ERROR [50996] counter 5 moved by 2, expected 1

10.2 Read bank of the issue cursor
----------------------------------

Mutant 94 loses the term that sends the issue read to bank 1 when the
waiting offer's batch has bank 1 full. The read then follows the cursor's
counts, and while bank 0 of the batch being read has at least as many
records left as bank 1, the offer waits in the match stage, for at most
eight cycles. The case arose in ``workload``, ``lists`` and
``backpressure``. The waiting offer keeps its match, batches that close
meanwhile drop out of it, and no other offer can open a batch, so it acts
as an offer that reached the match stage later, which the specification,
section 4, allows. The order of records within a batch is free. With the
mutant the workload gave 1905, 990 and 2000 per 1,000 cycles in 21,480
cycles, against 1910, 987 and 1995 in 21,397. No test was added, and this
is an argument read from the RTL and the runs, not a proof. No equivalence
run was made, because the mutant changes the cycles of transfers at the
ports.

10.3 Results
------------

B17 to B21 ran on the files of commit 80f8dbf, in a clone of the release
commit with the new generator and scenarios. B17 is ``make bench`` with the
new ``prune`` run, B18 and B19 are
``signoff run --only bench,mutants,coverage`` of the top and of the slice
with it (4 cores each), and B20 and B21 are the gate-level runs of both
levels (``--only gatesim``, 5 cores) with the new scenarios on the
synthesized and final netlists of the release run R1.
The runs before and after this change are compared below.

==============================  ======================  ============================
Run                             Before                  After
==============================  ======================  ============================
``make bench``                  11 of 11 pass, 23.1 s   11 of 11 pass, 27.1 s (B17)
workload figures                1910, 987, 1995         1910, 987, 1995
``prune`` cycles                39,570                  61,079
``make bench-fourstate``        pass, 819 cycles        pass, 819 cycles
coverage, top                   1320 and 461 of all     1320 and 461 of all (B18)
mutants, top, all               27 of 30                27 of 30 (B18)
mutants, top, control           18 of 20                19 of 20 (B18)
coverage, slice                 562 and 185 of all      562 and 185 of all (B19)
mutants, slice, all / control   26 of 30, 19 of 20      26 of 30, 19 of 20 (B19)
gate-level, top                 22 of 22 (R1)           22 of 22 (B20)
gate-level, slice               22 of 22 (R1)           22 of 22 (B21)
==============================  ======================  ============================

B18 took 1,064 s for the mutants and B19 438 s. ``make bench-slices4`` and
the release runs were not repeated with the new bench, so the release's
figures stay those of R1.

11 Offer order within a slice
=============================

The ``lists`` run ends with an offer-order block, and ``make bench-slices4``
runs the same block with four slices as ``offer_order_slices4``, beside the
four-slice workload. The block stands in ``lists`` because the sign-off
command allows the bench twelve runs. Rays 0 to N-1 of every slice are
opened with a t-max of +infinity, where N is drawn from the run's seed (108
with six slices, 91 with four). Eight rounds of candidates follow, two a cycle, each
round one candidate for every ray in a new random order, with distances of
1 to 1,000 and a hit-group key for every candidate. ``CONFIG.TIMEOUT`` is
16 and ``dispatch_ready`` stays high. The results, all ignores, are held
until every record has been dispatched, and the finishes wait for them.

Each record is alone in its batch, so a slice's records leave the dispatch
port in the order of its offers. A ray is ready by the first dispatch of a
candidate of its slice that was taken after the ray's first candidate, and
a record of another ray was offered after that point if that ray's record
before it was dispatched at or after it (rule 5). The run fails when a ray
of the slice has two such records dispatched before the ray's own first
record. It reports the passes found (``FIGURE offer_passes``) and the
longest wait from a ray's first candidate to its first dispatch (``FIGURE
offer_first_wait``).

Both blocks failed on the RTL before the offer pick was mended (``lists``
then also missed the interface document's commit latency bound by a cycle):

.. code-block:: text

   ERROR [53372] offer order: 519 passes of a ready ray, for example ray 140, ready by cycle 45610 and first dispatched in cycle 47242, passed 4 times by ray 194 (dispatches in cycles 46378 46618 46864 47110)
   ERROR [5123] offer order: 272 passes of a ready ray, for example ray 82, ready by cycle 649 and first dispatched in cycle 1432, passed 3 times by ray 9 (dispatches in cycles 912 1095 1278)

With the mended RTL both pass, with no pass found and a longest wait from a
ray's first candidate to its first dispatch of 503 cycles in ``lists`` and
330 with four slices (1,917 and 895 before).

A monitor of the slices' offer flops and upstream links, in a scratch copy
of the testbench, confirmed both inferences in the first form of these
runs (the block alone, with 95 rays a slice). Every slice's
link order equalled its dispatch order, every ready point came at least 35
cycles after the ray's offer request was set, and every record counted was
offered between that cycle and the ray's own first offer.

12 Rule 5 at the dispatch port
==============================

12.1 Mutant 27
--------------

After the offer pick was mended (section 11), the slice's mutant run caught
25 of the 30 mutants of its draw, one short of the bar of 26. Mutant 27 is
the one new survivor. It holds the next value of the note-valid flop of local
ray 47 at one, so every op on that ray that does not follow a merge in S2 or
S3 reads the ray's last notification again, and S2 merges it once more. The
sign-off command's mutated netlist was built against this checkout and run
with the mutant selected. A scratch copy of the RTL with the same fault gave
the same dispatch stream in all twelve runs of the sign-off bench, and
monitors in it counted the stale merges that changed a slot and the offers
that reached the batch former while the ray's offer before had no outcome.
The runs with a stale merge that changed a slot are listed below.

==========================  ============  ===============  ======================
Run                         Stale merges  Slot changed     Second entry of the
                                                           ray in the batch former
==========================  ============  ===============  ======================
``backpressure``            71            1                1
``lists``, up to the        251           3                3
offer-order block
offer-order block alone     161           1                0
``reset_sweep``             2             1                0
``reset_traffic``           83            4                3
==========================  ============  ===============  ======================

Every slot that changed was offered and was turned to dispatched by a stale
``issued``, so the ray offered its next entry while the batch former still
held the one before, against rule 5. No stale ``dropped`` met an offered or
cancelled slot. Every other stale merge met a free, queued, dispatched,
pruned, held or committed slot, which a merge leaves as it is. At the ports
the mutant moved dispatches and nothing else. In ``lists`` the second records
of rays 175, 431 and 687 were dispatched 6 cycles after their first, against
27 cycles in the design, and every check of the bench passed.

The ``backpressure`` sweep of section 4 had caught the same fault in the
earlier draw through a dropped outcome on every local ray. Since the pick
holds its ray, the farther entry of a ray in that sweep waits for its turn
behind the nearer entries of the other rays of its slice, and with accepts
returning 24 cycles after dispatch the accept pruned it inside the slice on
46 of the 128 rays, ray 47 among them. ``ISSUE_DROPPED`` moved by 82 in the
sweep, and nothing in the run noticed.

12.2 Checks
-----------

Every run now checks the spacing of one ray's dispatches. A ray offers its
next entry only after the ``issued`` outcome of the one before has been merged
(rule 5). That outcome is in the slice's notification register one cycle after
the record enters the dispatch register or its queue (Bytownite-AHQ interface,
section 7.2), the op that merges it reads it in S1 no earlier than that cycle,
the offer is on the upstream link two cycles after its S2 (Bytownite-AHQ
specification, section 3.3), and the batch former takes at least ten cycles
from the upstream input register to the dispatch register (section 4 of the
same). With ``dispatch_ready`` high in the five cycles before a record is
taken, the record entered the dispatch register or its queue of four entries
at most four cycles earlier. The ray's next record in the same life must then
follow it by at least 10 cycles, and the testbench fails it otherwise. The
least spacing measured in any run is 20 cycles.

The drop sweep of ``backpressure`` now runs with ``CONFIG.TIMEOUT`` at 1,000
and accepts returning 200 cycles after dispatch, and checks that
``ISSUE_DROPPED`` moves by exactly 128. The farther entries were offered 9 to
98 cycles after the outcome of their ray's nearer entry left the batch former,
so every one of them now waits in its batch for the cancel. The rest of the
run is unchanged.

12.3 Results
------------

The runs before and after the change are compared below, both on the RTL
with the held picks and with the offer-order block at the end of ``lists``.
The spacing columns give the records checked and the least spacing found.

==========================  ===========  ===========  ========  ==========
Run                         Cycles,      Cycles,      Records   Least
                            before       after        checked   spacing
==========================  ===========  ===========  ========  ==========
``workload``                21,474       21,474       15,111    20
``lists``                   54,009       54,009       12,547    21
``prune``                   60,926       60,926       113       23
``terminate``               33,550       33,550       82        24
``malformed``               4,617        4,617        151       43
``backpressure``            28,166       29,322       1,902     21
``apb``                     73,892       73,892       65        24
``reset_traffic``           11,279       11,279       418       27
``reset_sweep``             27,152       27,152       91        25
``random1``                 3,361        3,361        383       21
``random2``                 2,818        2,818        305       21
``keys256``                 59,923       59,923       46,782    31
``keys256_stress``          16,928       16,928       1,640     23
``keys256_reset``           9,976        9,976        1,074     25
``reopen_finish``           8,974        8,974        0         none
``slices4``                 22,311       22,311       14,799    21
``offer_order_slices4``     5,790        5,790        2,548     86
==========================  ===========  ===========  ========  ==========

``make bench`` and ``make bench-extra`` passed every run, with the workload
figures unchanged at 1905, 988 and 2000. ``make bench-slices4`` fails on its
dispatch figure alone (944 against 950), as signoff/pending lists. ``make
cases-check`` is clean, and only the ``backpressure`` scenario changed.

The mutated netlist, with the new bench and scenarios, gave the verdicts
below. With no mutant selected every run passed.

=======  ===========================================================
Mutant   Runs that fail
=======  ===========================================================
27       ``lists`` (spacing) and ``backpressure`` (second dispatch)
17       none
25       none
26       none
28       none
=======  ===========================================================

.. code-block:: text

   ERROR [24580] ray 175 candidate 1 dispatched 6 cycles after the ray's record before it, in cycle 24574, so its offer did not wait for that record's outcome (rule 5, at least 10 cycles)
   ERROR [24242] candidate 1 of ray 687 dispatched twice

Mutants 25, 26 and 28 gave the design's dispatch and commit transfers cycle
for cycle in all twelve runs, and 17 moved transfers without a second entry
of any ray in the batch former, so the arguments of section 9.3 stand.
With this bench the sign-off runs Q7 and Q8 (runs/picks.rst) caught 26 of
the slice's 30 mutants, 27 among them, and every mutant of the slice's
control draw, and the gate-level runs of both levels passed.
