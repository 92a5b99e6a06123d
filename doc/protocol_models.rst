.. ============================================================================
.. protocol_models.rst  Murphi models of the queue protocol
.. ============================================================================

=============================
Bytownite-AHQ protocol models
=============================

1 Design
========

Two Murphi models check the protocol of the any-hit queue before the list
pipeline's RTL is written. The message model follows one ray through its
whole life, with every message between the traversal unit, the slice, the
batch former and the shader as a separate event, and checks ownership of
slots, the committed record, message order and deadlock. The pipeline model
runs the slice's list pipeline cycle by cycle, with the list macros, the
per-ray flops of ``ahq_offer_sched``, forwarding, the landing credits and
the upstream link, and checks that every op sees the word left by the op
before it on the same ray. Both are checked with Rumur, which generates a C verifier from each
model.

Every check that a model makes is an assertion or an invariant, and any
message that a state does not expect is an error. The environment in both
models is well behaved: the traversal unit opens a ray only after its
commit, and the shader returns exactly one result for each record that it
takes. The drops and counts of the Bytownite-AHQ specification, section 2.2,
rule 9, that only a faulty neighbour can cause are therefore errors in the
models and are left to the testbench.

Fields that hold nothing (a free slot, an empty queue entry, a stage
without an op) are undefined in both models, so two states that differ only
in stale contents are one state, and a read of such a field is an error.

2 Running
=========

The fragment ``model/murphi/model.mk`` holds the ``model`` target, and the
top Makefile includes it. From the top of the repository either command
below runs both models.

.. code-block:: sh

   make model
   make -f model/murphi/model.mk model

The target installs nothing. It stops with a message when ``rumur`` (the
Debian package of the same name) or the C compiler is missing. For each
model it generates the verifier into ``build/model/``, compiles it with
``-O2 -mcx16``, runs it on 4 threads with a limit of 300 s, and fails on
any error, deadlock, uncovered cover property, time-out or missing pass
line. The full output of each run is kept in ``build/model/NAME.log`` and
its state count in ``build/model/NAME.pass``. The models are not run by the
project's CI.

Deadlock is checked in Rumur's stuttering mode. Each model starts again
from reset once its run is complete, so a state from which every transition
leaves the state unchanged can only be a stuck protocol.

The results below were measured on the project's build machine with Rumur
2025.02.02, with the target pinned to three of its 15 cores
(``MODEL_THREADS=3``) while other jobs kept its load average between 5 and
11. The whole target, generation and compilation included, took 4 min 20 s.
The pipeline model is the one closest to the limit, with 88 s to spare.

=================  ===========  =============  =========  =======
Model              States       Rules fired    Wall time  Threads
=================  ===========  =============  =========  =======
``ahq_messages``   2,440,962    7,151,178      26 s       3
``ahq_pipeline``   10,991,655   31,910,066     212 s      3
=================  ===========  =============  =========  =======

3 Message model
===============

3.1 Contents
------------

The message model (``ahq_messages.m``) holds the components below. Every
link is an ordered queue with its own delay, so any interleaving of the
links is explored.

=====================  ======================================================
Component              Contents
=====================  ======================================================
traversal unit         open, up to three candidates, finish, then waits for
                       the commit before the next life of the ray
input link             open, candidates and finish in order (6 entries)
slice                  ray state, bound, two slots, outstanding-offer flops,
                       an offer not yet sent, one upstream credit
upstream link          offers and cancels in order (3 entries)
batch former           present and cancel bits, landing buffer of one offer,
                       one batch entry, dispatch register
notification link      ``issued`` and ``dropped`` in order (2 entries)
shader                 holds up to two records and returns them in any
                       order; in one of the two start states it takes no
                       dispatch while it holds a result
result link            results in order (2 entries)
credit and commit      one landing credit, one commit entry
=====================  ======================================================

An offer stays inside the slice until a separate event sends it onto the
upstream link, so a prune can meet it there. Such an offer is withdrawn,
and a cancel is sent only for an offer that is already on the link.

A candidate's distance is 0, 1 or 2, and t-max is 2, so a candidate at
t-max is culled. Each candidate carries the result that the shader will
give it (ignore, accept or terminate), which is how the model knows the
correct committed record without fixing the order of results.

3.2 Size
--------

The size is the smallest at which the requests of the protocol collide.
Two slots are needed for an offered entry to meet a nearer accept (cancel
against issue), and for a held accept to wait behind a nearer entry. Three
candidates fill two slots with one left waiting, which exercises the full
list with a committed hit in it. Two lives of the ray let a message of the
first life reach the second. Distances 0 and 1 give both a strict order and
a tie, and 2 gives a cull at t-max.

3.3 Properties
--------------

The properties below are checked in every state or at every event.

=================================  =========================================
Property                           Check
=================================  =========================================
ownership                          a slot is filled only when no copy of it
                                   is in any link, the batch former or the
                                   shader, and every result and outcome
                                   names the candidate that owns its slot
data                               the commit carries the first candidate in
                                   list order whose result is accept or
                                   terminate, among all that the slice
                                   inserted or culled, or +infinity
order                              at most one committed hit, at most one
                                   entry of the ray in the batch former, no
                                   live entry at or beyond the bound, a
                                   committed bound that only shrinks
upstream order                     a cancel reaches the batch former only
                                   after the offer that it cancels, and
                                   every offer that reaches it is the
                                   slice's outstanding offer (a withdrawn
                                   offer never does)
unexpected messages                open of an open ray, candidate or second
                                   finish after finish, result or outcome
                                   for a slot that is not waiting for it,
                                   ``dropped`` of an offer that was not
                                   cancelled, offer without a credit
deadlock                           stuttering mode, and the liveness
                                   property that the run can always complete
=================================  =========================================

Cover properties show that the model reaches a withdrawn offer, a result
before its ``issued`` outcome, a cancelled offer that is issued, a cancel
that meets the offer in the landing buffer, an accept held behind a nearer
entry, a full list stalling the input, a candidate arriving behind a
terminate, and a shader holding dispatch while the next entry waits.

3.4 What it leaves out
----------------------

The model has one ray, so it cannot show contention between rays for the
input queue, the batch former or the dispatch port. It has no cycle timing
(rule 10 is left to the testbench), no malformed input, no counters and no
reset in mid-traffic. Batches are reduced to one entry, so closing by
timeout, size or key is not modeled, and the landing buffer has one entry.
How long an offer stays inside the slice is a free choice here. The S3
and S4 window that decides withdrawal in the RTL is checked by the pipeline
model.

4 Pipeline model
================

4.1 Contents
------------

The pipeline model (``ahq_pipeline.m``) fires one rule for each core clock
edge. Each rule computes S2 from the state before the edge, selects the S0
op, writes the word in S3 to the macro, and moves the pipeline and the
upstream link on. The stages and their timing follow the Bytownite-AHQ
specification, section 3.2.

=====  ======================================================================
Stage  Model
=====  ======================================================================
S0     selects a result, then a due commit, then an input entry or an
       offer, from the flops as they were before the edge. When an input
       entry and a ready offer could both go, the model explores both, so
       its checks hold for any value of the offer wait count
       (Bytownite-AHQ specification, section 3.2). A result also reserves
       its ray's next offer when the ray asks for one and a landing credit
       is free. The macro word of the op's ray is read at the end of
       S0, before the write of S3 at the same edge, so it is the old word.
S1     registers the newest of the words in S3 and S4 of the same ray, or
       the macro word
S2     takes the word in S3 of the same ray, if any, merges a pending
       outcome, and performs the op. A result that holds an offer
       reservation then offers the first queued entry.
S3     writes the word to the macro. A pending outcome that this word merged
       is cleared at this edge.
S4     holds the last written word
=====  ======================================================================

The per-ray flops are the open bit, the free-slot count, the ready-to-offer
and ready-to-commit bits, the outstanding offer (none, reserved by S0, or
sent) with its slot and result-seen bit, and the pending outcome. The slice
holds one landing credit. S0 takes it for every offer reservation, and it
returns when S2 makes no offer, when S2 withdraws the offer, or when the
batch former takes the offer from its upstream input register.

The upstream link follows the Bytownite-AHQ specification, section 3.3. A
message made in S2 loads the link register at the end of the same cycle or
one or two cycles later. An offer always takes the third position, because
its record is read in S3. A cancel takes the first position that is free, so it can
pass an older offer of another ray. When S2 prunes its ray's offer while
the op that made the offer is in S3 or S4, the offer is removed from its
position, the slot is freed, the outstanding offer ends and the credit
returns. The batch former registers each message for one cycle before it
applies it, and drops an issuing entry when its cancel bit is set or a
cancel for its ray is in that input register.

The environment chooses, in every cycle, at most one of these: the
traversal unit sends one input, the batch former issues one entry, or the
shader returns one result. Independently it may deliver the oldest
notification. Ray 0 gets candidates at distances 0 and 1 with any result.
Ray 1 takes one of two paths. On the first it sends a candidate before its
open, which reaches a closed ray, then an open and a finish, and ray 0 gets
up to three candidates (the third only at distance 0 with ignore). On the
second, ray 1 gets an open, one candidate of its own (distance 0, ignore)
and a finish, and ray 0 gets up to two candidates.

4.2 Size
--------

Two rays are the fewest for which the forwarding compare can pick the
wrong ray's word, for which another ray's ops can sit between two ops of
one ray, and for which a cancel can pass an offer on the upstream link. One
landing credit is the fewest at which the two rays' offers compete for it.
Two slots and two candidates on ray 0 are the fewest at which an accept
meets an offered entry, and a third candidate makes the free-slot count
stall the input.

With both of ray 1's paths allowed together and three candidates on ray 0,
a run explored 31.2 million states in 600 s without finishing (and without
an error in that part). Ray 1 therefore takes only one of its paths
between two restarts, and ray 0's third candidate goes with the first path
(section 4.4).

The offer wait count itself is not modeled. A run takes at most eight
input-queue ops, which is too few for the count to change the order of S0,
whereas the free choice of section 4.1 covers every count. It adds 0.4% to
the states of the pipeline model.

4.3 Properties
--------------

The properties below are checked by the pipeline model.

=================================  =========================================
Property                           Check
=================================  =========================================
forwarding                         the word that S2 uses equals the last
                                   word that S2 produced for the ray
full list                          S2 never meets a full list, and the
                                   free-slot count never exceeds the free
                                   slots of the ray's latest word
closed rays                        an op on a closed ray never reads the
                                   macro word (the word of a ray that has
                                   never been open is undefined, so any read
                                   is an error)
upstream order                     a cancel never reaches the batch former
                                   before the offer that it cancels, and a
                                   ray never has two entries there
withdrawal                         every offer that reaches the batch former
                                   is its ray's outstanding offer, so a
                                   withdrawn offer never does, and every
                                   withdrawn offer is found in a link
                                   position before the link register
landing credits                    never more than one, and the credit is
                                   back when the run ends
outcomes                           every notification finds its offer
                                   outstanding, no second outcome arrives
                                   before the first is written, and
                                   ``dropped`` only meets a cancelled offer
data                               each commit carries the first accepted
                                   candidate in list order, as in section 3
deadlock                           stuttering mode
=================================  =========================================

Every offer that reaches the batch former gets exactly one notification,
because the batch former sends one for each entry that it issues or drops,
a ray never commits with an offer outstanding, and a run restarts only when
every queue is empty.

Cover properties show that S2 takes the word in S3, that S1 takes the
words in S3 and in S4, that an offer is withdrawn while its op is in S3 and
while it is in S4, that a result op makes the offer, that an offer goes
ahead of an input entry that could also go, that a cancel passes
an offer of the other ray, that a cancel in the batch former's input
register meets the issue of its entry, that a result arrives before its
``issued`` outcome, that the free-slot count stalls a candidate, that a
candidate with a reservation follows a commit of its ray, and that a
candidate reaches a closed ray.

4.4 What it leaves out
----------------------

The model has one life of each ray, so an open that follows a commit of
the same ray through the pipeline is not checked here, and neither is the
wait of such an open at the head of the input queue. Ray 1's candidate is
always ignored, so ray 1 never cancels, and two cancels are never on the
link together. A cancel of ray 1 passing an offer of ray 0 is the mirror of
the case that is checked, because the link positions do not depend on the
ray. The free-slot stall of ray 0 and ray 1's own offers never occur in the
same run, and the candidate before the open never meets ray 1's own
candidate.

The environment takes at most one of its three actions in a cycle, so two
results, or a result and a candidate, never arrive in the same cycle. The
batch former has no landing buffer, no batches and no dispatch
back-pressure, and it returns the landing credit as soon as it takes the
offer. The input queue has one entry. Record data, counters, the record
banks, the commit link and its credits are not modeled. Traffic is finite,
and S0 may take the input entry in every cycle in which it can go, so the
model does not check that the wait count bounds the wait of an offer behind
an input queue that never empties. The testbench's ``lists`` run checks
that bound (Bytownite-AHQ specification, section 9).

5 Rules decided by the models
=============================

Writing and running the models decided the rules below. Each is stated as
a rule of the specification, with the case that forced it and the test that
must cover it.

1. An offer stays outstanding until its notification arrives, even when
   its result came first, and a ray does not commit while it has an
   outstanding offer. The message model found the case: a shader with a
   latency of one cycle returned a terminate for ray R's only entry (slot 0)
   before ``issued`` reached the slice, R committed and closed with its
   offer flops cleared, and the stale ``issued`` arrived with no offer
   outstanding. Had R been opened again and its first candidate offered in
   slot 0, the stale outcome would have been taken as the new offer's.
   Test: a fast result ahead of ``issued``, with the ray reopened at its
   commit and given a new candidate in the same slot, which must be
   dispatched once and committed.

2. The batch former drops an entry only when its offer was cancelled, so a
   ``dropped`` outcome always frees a cancelled slot, and an offer that was
   not cancelled is always issued. Both models assert this and pass, so the
   path that returns a ``dropped`` live offer to queued is unreachable.
   Test: the models' assertion. The path will show as uncovered in the
   testbench's coverage.

3. The batch former sets a ray's present bit when it takes the offer into
   the landing buffer, so a cancel that arrives while the offer waits there
   sets the cancel bit, and the move into a batch does not clear it.
   Test: all 32 batches held open with other keys and ``dispatch_ready``
   low while an accept cancels ray R's waiting offer. The offer must be
   dropped when a batch frees and never taken at the dispatch port.

4. The commit op of a ray clears its open bit and free-slot count in S2. A
   reservation that S0 makes for a candidate of the ray in the same cycle is
   discarded, and a candidate that reaches S2 for a closed ray is dropped
   and counted whether or not it holds a reservation. The pipeline model
   found the case: a terminated ray's commit op was in S2 while S0 took a
   candidate that the traversal unit had sent before it saw the commit, and
   the candidate reached S2 with a reservation for a closed ray.
   Test: candidates sent for ray R in every cycle until a terminate's
   commit is taken, then R reopened with eight candidates. All candidates
   between the terminate and the commit are dropped and counted, and all
   eight after the reopen are inserted without a stall.

5. A pending outcome never holds back a commit. The commit op merges it in
   S2 like every other op, and the commit waits only for the outcome to
   arrive (rule 1). The pipeline model found the case: ``issued`` reached
   the flops in the cycle in which S2 applied the result of the same offer.
   It was decided on the flops before that edge, so it stayed pending, the
   ray had no op left to merge it, and a commit that waited for the merge
   never went.
   Test: one candidate and a finish, with the result returned 0 to 6
   cycles after dispatch so that one case meets the notification in the
   same cycle. The commit must be taken in every case.

6. S0 decides on the flops as they were before the clock edge, with no
   bypass from S2. The free-slot count is reserved in S0 and returned by
   S2, which returns the slots freed by the op and by the merged outcome
   (counted from the forwarded word before the merge) and the reservation
   of a candidate that is culled or dropped. An offer is reserved in S0. An
   offer op that finds no queued entry in S2 does nothing and releases its
   reservation, and a commit op that finds its condition no longer holds
   does nothing. Test: the pipeline model, and back-to-back candidates on
   one ray with one free slot, where the second must wait.

7. The open op sets the free-slot count to eight in S0 and the open bit in
   S2. A candidate that S0 takes before its ray's open holds no reservation
   and is dropped in S2 without a read of the macro word. Test: a
   candidate for a ray that a terminate has ended and committed, sent
   directly ahead of the ray's next open. It must be dropped and counted,
   and the new life must start with eight free slots.

8. Merging an outcome is idempotent. ``issued`` changes only an offered or
   cancelled slot and ``dropped`` only a cancelled one, so the op that
   follows the merging op, which still sees the outcome in the flops before
   the merged word is written, finds nothing to change.
   Test: the pipeline model (the word check catches a double merge).

9. Messages of one ray leave on the upstream link in S2 order, and messages
   of different rays may pass each other. An offer loads the link register
   at the end of the second cycle after its S2, and a cancel at the end of
   its own S2 or one or two cycles later, in the first free position. When
   an op prunes its ray's offer while the op that made the offer is in S3
   or S4, the offer is withdrawn: it is removed from the link positions,
   its slot is freed, the outstanding offer ends with no notification, and
   its landing credit returns in the same cycle. A cancel is sent only for
   an offer that has reached the link register, so it cannot reach the
   batch former ahead of that offer.
   Test: an offer and an accept for the same ray in adjacent cycles, with
   the accept one, two and three cycles after the offer's S2 and with an
   offer of another ray in S3 at the time, swept over the shader latency.
   The pruned entry must never be dispatched after its cancel, a withdrawn
   offer must never appear on the link, and the sweep must show at least
   one cancel that leaves ahead of the other ray's older offer.

10. S0 takes a result, then a due commit, then the head of the input
    queue or an offer, in the order of the Bytownite-AHQ specification,
    section 3.2. A result also reserves its ray's next offer when
    the ray asks for one and a landing credit is free, and S2 offers the
    first queued entry after the result has been applied. The credit
    returns at once when S2 finds no entry to offer. Test: the pipeline
    model, and a ray with two queued entries whose first result must carry
    the second offer while the input queue is busy.

Each check was also shown to fail on a model with one of the plan's fixes
taken out. The mutants below were run once and are not kept.

=========================================================  ==============================================
Fix taken out                                              Check that failed
=========================================================  ==============================================
nearer accept frees the replaced committed hit             one committed hit (message model)
result for the outstanding offer counts as its issue       result for a slot that is not dispatched
S1 takes the word in S4                                    S2 read a stale list word (pipeline model)
outcome merged after forwarding, not into the macro word   result for a slot that is not dispatched
withdrawn offer removed from the link                      offer reached the batch former with no
                                                           outstanding offer (both models)
offer inside the slice withdrawn, not cancelled            cancel reached the batch former before its
                                                           offer (both models)
withdrawal while the offer's op is in S3                   cancel reached the batch former before its
                                                           offer (pipeline model)
landing credit returned at withdrawal                      deadlock (pipeline model)
outstanding offer ended at withdrawal                      deadlock (pipeline model)
result op offers only with a landing credit                landing credit overflow (pipeline model)
=========================================================  ==============================================

Taking out the withdrawal while the offer's op is in S4 breaks no
property. The cancel then takes the second position, behind the offer that
is loading the link register, so the order holds. That run reached the
300 s limit after 14.65 million states without an error, so it is not a
complete check, and the cover of a withdrawal in S4 can no longer be
reached. The withdrawal in S4 saves a
batch-former entry and a ``dropped`` notification, but the upstream order
does not depend on it.
