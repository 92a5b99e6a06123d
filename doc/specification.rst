.. ============================================================================
.. specification.rst  Block specification of the any-hit queue
.. ============================================================================

===========================
Bytownite-AHQ specification
===========================

1 Design
========

Bytownite-AHQ is the ordered any-hit candidate queue of a GPU ray-tracing
core. The traversal unit opens a ray with an FP32 t-max and then sends
candidate hits on non-opaque geometry. The block keeps up to eight candidates
for each ray in distance order, offers them nearest first to a batch former
that groups them by hit-group key, and dispatches one record per cycle to the
shader scheduler. The shader returns a result for each record (accept, ignore
or terminate), two per cycle. An accept shrinks the ray's bound and prunes
the candidates beyond it. At the end of traversal the closest accepted hit
leaves on a commit port.

The block has two levels. The top, ``ahq``, holds the spine (port logic,
broadcast lanes, the batch former, the APB registers and the clock H-tree)
and ``SLICES`` instances of one hardened partition, ``ahq_slice``, each of
which owns 128 rays. Ray ID bits [9:7] select the slice and bits [6:0] the
ray within it. Slices are placed in mirrored pairs, so ``SLICES`` may be 4,
6 or 8. IDs that name an absent slice are dropped and counted in the spine.

The block is built with six slices. The plan counted eight, for about
270,000 placed cells in all. The first full-size runs placed 32,300 cells in
a slice (28,437 synthesized) and 49,000 to 80,000 in the spine, the upper
figure after timing repair, which would give 307,000 to 338,000 with eight
slices and 239,000 to 264,000 with six. Six slices come nearest to the
planned size, and the clock tree and hold repair will only add to the
slices. Eight remains the largest legal ``SLICES``, and ray IDs whose bits
[9:7] are 6 or 7 name absent slices.

The main figures of the block are listed below.

=========================  =================================================
Item                       Value
=========================  =================================================
Core clock                 1.18 GHz (847 ps) at SS, 0.63 V, 100 C
APB clock                  200 MHz, asynchronous to the core clock
Slices                     6 (``SLICES`` = 6) in three rows of pairs
Rays in flight             128 per slice, 768 in all
Entries per ray            8, the committed hit included
Candidate ports            2, one candidate each per cycle
Insertion rate             one candidate per cycle in each slice
Dispatch                   one record per cycle
Results                    two per cycle
Batches                    32 of 16 records each, at most 24 open
Macros                     64 (10 in each slice, 4 in the spine head)
Standard cells             about 28,400 per slice and 39,500 in the spine
                           (synthesis)
Die                        244.9 x 699.8 um (section 6)
=========================  =================================================

The ports, data formats, registers, resets and the latencies seen at the
ports are given in the Bytownite-AHQ interface document.

2 Function
==========

2.1 Ray lifecycle
-----------------

A ray is closed after reset. An open on the ``ray_`` port makes it open with
its bound set to t-max. Each candidate for the ray is compared against the
bound and inserted into the ray's list in distance order, or culled. The
slice offers the nearest queued entry of each ray to the batch former, which
holds at most one entry per ray. The batch former places it in a batch with
other entries of the same hit-group key and later dispatches it. The
shader's result for the dispatched entry returns to the slice, where an
accept commits the entry as the ray's closest hit once the entries ahead
of it in list order have resolved. A finish marks the end of traversal.
Once nothing of the ray is queued, offered, dispatched or held, the slice
sends the commit, and the ray is closed again.

A slot of a ray's list is in one of the states below. Live entries are those
in the queued, offered, dispatched and held states.

==============  ==============================================================
State           Meaning
==============  ==============================================================
free            no entry
queued          inserted, not yet offered
offered         the ray's outstanding offer, outcome not yet known
cancelled       the outstanding offer after a prune, outcome not yet known
dispatched      issued to the shader, result not yet returned
pruned          dispatched, then pruned, result not yet returned
held            accepted or terminated, waiting for earlier entries to resolve
committed       the ray's closest accepted hit so far
==============  ==============================================================

2.2 Rules
---------

The rules below are what the reference model, the testbench and the protocol
models check. Cycle t is the cycle in which a transfer is taken at a port.

1. Transfers taken in one cycle are ordered open, ``ingress0_``,
   ``ingress1_``, finish, and later cycles follow earlier ones. The three
   south inputs enter one row buffer, one row for each accepted cycle, and
   reach a slice on one ordered path, so this order also holds at the slice.

2. Distances are non-negative finite FP32 values and compare as unsigned
   31-bit magnitudes (bits [30:0]). A candidate whose distance has the sign
   bit set, or is a NaN or an infinity, is dropped and counted. List order is
   distance, then arrival, so equal distances keep arrival order.

3. The bound starts at t-max and only shrinks. A candidate is inserted only
   if its distance is strictly below the effective bound, which is the lower
   of the bound and the distance of the nearest held entry. A candidate that
   ties a held entry is later in list order and is culled like one beyond
   it. A culled candidate is counted. The committed hit is not a candidate
   and is never pruned. Because of this rule and rule 6, all live entries lie
   strictly below the bound.

4. A ray's list holds at most eight entries, the committed hit and held
   entries included. A candidate for a full ray waits at the head of its
   slice's input queue until a slot frees, and the entries behind it in that
   queue wait too. Once that queue is full, a row for its slice waits in the
   shared row buffer, and the ports take nothing for any slice until the
   slot frees. It is not dropped for lack of a slot and does not
   displace an entry. Slots free on ignore, on prune (at once for queued and held
   entries and withdrawn offers, at the result for pruned ones, at the ``dropped`` outcome or the
   result for a cancelled offer), when a newer committed hit replaces the
   old one, and at commit.

5. Each ray has at most one entry in the batch former. The slice offers the
   ray's first queued entry in list order and offers the next one only after
   the outcome of the last (``issued`` or ``dropped``), which the batch former
   gives exactly once for each offer that reaches it. An offer withdrawn
   inside the slice (section 3.3) needs no outcome. The ``issued``
   notification reaches the slice before the entry's result can reach S0,
   whatever the shader latency (Bytownite-AHQ interface, section 7.2), so
   S2 merges it before the result acts. A result for the ray's outstanding
   offer would still count as its issue, and the offer stays outstanding
   until its notification has been merged, so that a notification can
   never reach a later life of the ray. The batch former
   drops only an offer that has been cancelled, so ``dropped`` frees the
   slot of a cancelled offer, and an offer that is not cancelled is always
   issued.

6. An accept for a live entry X prunes at once every entry later than X in
   list order: queued and held entries are freed, the outstanding offer is
   cancelled, and dispatched entries become pruned. X becomes held. If no
   live entry is earlier than X in list order, X commits at once. Otherwise
   X commits when the last earlier live entry resolves, unless an earlier
   accept has pruned it by then. Committing sets the bound to X's distance,
   makes X the committed hit and frees the slot of the hit that it replaces.
   The committed hit therefore does not depend on the order in which
   results return.

7. Terminate is an accept that also ends the ray when it commits. A
   terminate that is pruned before it commits has no effect on the ray.
   An ended ray drops and counts later candidates and a later finish, and it
   commits as soon as no offered, cancelled or pruned slot and no outstanding
   offer remain, with or without a finish.

8. Finish marks the end of traversal. The commit of a finished ray leaves
   once no slot is queued, offered, cancelled, dispatched, pruned or held
   and no offer is outstanding, so a slot is not reused while a result or
   notification for it can still arrive. The commit carries the committed
   hit's record, or the record of a ray without a hit (Bytownite-AHQ
   interface, section 3). The ray is closed once the commit has left the
   slice.

9. An open for a ray that is not closed, and an open whose t-max has the
   sign bit set or is a NaN, is dropped and counted. An open for a ray whose
   commit is already due waits until the commit has left and then opens it.
   A t-max of +infinity is legal. A candidate, finish or result for a closed ray is dropped and
   counted, and so is a result for a slot that is not offered, cancelled,
   dispatched or pruned. Result kind 3 is dropped and counted in the spine.

10. If an accept is taken at a result port in cycle t, no entry that it
    prunes is taken at the dispatch port in cycle t+8 or later, while the
    spine and the owning slice are otherwise idle and ``dispatch_ready`` is
    high. Section 5.2 derives t+6 as the last cycle in which such an entry
    can be taken. Under load a pruned entry can still be dispatched later.
    That costs a shader run but not a wrong result, because its result only
    frees the slot.

2.3 Results
-----------

The effect of a result depends on the state of the slot that it names when
it reaches stage S2 of the list pipeline, as the next table shows. A result
for the outstanding offer first counts as its issue (rule 5) and then acts
as on a dispatched slot.

=====================  =======================================================
Slot state at S2       Effect of the result
=====================  =======================================================
dispatched, offered    ignore frees the slot. Accept and terminate act as in
                       rules 6 and 7.
pruned, cancelled      the slot is freed, with no other effect. The result is
                       not counted as dropped.
free, queued, held,    dropped and counted
committed
closed ray             dropped and counted
=====================  =======================================================

Freeing a slot can let a held entry commit (rule 6), a waiting candidate
enter (rule 4) or the commit leave (rules 7 and 8).

2.4 Requests that meet
----------------------

The table below gives the outcome wherever two requests can meet on one ray,
slot, batch or address. Where the outcome depends on an order that the block
does not fix, both orders are given.

=============================  ================================================
Requests                       Outcome
=============================  ================================================
two candidates for one ray     ``ingress0_`` is earlier in arrival order. The
in one cycle                   second takes the word written by the first
                               through forwarding (section 3.2).
candidates and a ray           an open is taken before the candidates, which
operation for one ray in one   go to the newly opened ray. A finish is taken
cycle                          after them and covers them.
two results for one ray in     ``result0_`` takes effect first. A second
one cycle                      result for the same slot then finds it free,
                               held or committed and is dropped and counted.
result and candidate for one   the order is free, because the two take
ray in nearby cycles           different paths. A terminate that has ended
                               the ray first drops the candidate. A terminate
                               that reaches S2 after a nearer candidate is
                               held behind it. An accept that commits first
                               culls a candidate at or beyond it, and one that
                               comes second prunes it, which may let the
                               candidate be offered or dispatched in between.
                               The committed hit is the same in either order.
result and finish for one ray  the order is free. The commit waits for the
in nearby cycles               result either way. If a terminate has ended
                               the ray first, the finish is dropped and
                               counted.
candidate after the finish of  not allowed of the traversal unit. The slice
its ray                        inserts it while the ray still holds entries,
                               and drops and counts it once the ray waits only
                               for its commit.
result and ``issued`` for the  the notification always arrives first, even
outstanding offer              at a shader latency of zero, and S2 merges it
                               before the result acts (rule 5).
accept and an offer of one     the offer is withdrawn, and no cancel is sent
ray that has not left the      (section 3.3)
slice
cancel and the ray's entry at  the entry is dropped, and the ray's next offer
the last issue stage           clears the cancel bit
cancel while the ray's offer   the cancel bit set by the cancel drops the entry
waits in a landing buffer      when it reaches the last issue stage
cancel after the ray's entry   the cancel is ignored. The slice receives
has left the batch former      ``issued`` and frees the pruned slot at its
                               result.
list read and list write of    the macro returns the old word, and S1 and S2
one ray at one clock edge      take the newer word forwarded from S3 and S4
record accesses in one cycle   one per cycle (in S3), so the four banks never
                               conflict
records of one batch           issued in any order. Batches issue in closing
                               order.
batch write and batch issue    the write goes to the bank of the pair that the
read in one cycle              issue read is not using
=============================  ================================================

3 Slice and list pipeline
=========================

3.1 Units
---------

Each slice is one partition, ``ahq_slice``, which contains the units below.

=====================  ========================================================
Module                 Function
=====================  ========================================================
``ahq_list_update``    the one-cycle compare-and-insert, prune and result
                       update of one list word
``ahq_list_pipe``      stages S0 to S4, forwarding, and the six list macros
``ahq_offer_sched``    per-ray flops (open, ready to offer, outstanding offer
                       and its outcome, free-slot count) and the round-robin
                       offer and commit picks
``ahq_record_store``   the four record banks
``ahq_slice_input``    input queue (three write lanes, 12 entries), result
                       queue (two write lanes, 8 entries), notification queue
                       and credits
``ahq_slice_output``   upstream link (offers and cancels in S2 order) and
                       commit link, with their credits
``ahq_slice``          partition top and port registers
=====================  ========================================================

3.2 Pipeline
------------

One op per cycle enters the list pipeline. An op is a result, a commit that
is due, an input-queue entry (open, candidate or finish) or an offer, taken
in that order of priority. A result op also makes its ray's next offer when
the ray has one to make and a landing credit is free, because a result needs
no record access of its own. Offers therefore need few S0 slots of their
own, and the input queue can go ahead of them. An offer's wait behind the
input queue is bounded, because a stream of candidates can keep the queue
head ready in every cycle. S0 counts the input-queue ops that it takes while an offer is ready,
and once the count reaches twelve, a ready offer goes ahead of the queue
head. The count restarts with each offer op, so an offer waits for at most
twelve input-queue ops. A candidate is taken only for a ray whose free-slot
count is above zero, so S2 does not meet a full list.

Offer and commit ops take their rays from two round-robin picks over the
slice's rays that ask for an offer or have a commit due. Each pick is
registered for the next cycle's S0, and the search for the next one starts
after the ray of the current one. A pick that S0 does not take, because a
higher-priority op goes first or no landing or commit credit is free, is
held while its ray still asks. A ray that asks is therefore picked before
any other ray of its slice is picked twice. The offer that a result op
makes for its own ray does not pass through the pick, so while results flow
a ray can be offered more than once ahead of a ray that waits for the pick.

=====  =======================================================================
Stage  Work
=====  =======================================================================
S0     selects the op and drives the read address of the six list macros
S1     macro read. The word is registered at the end of the stage, taken
       from the words held in S3 and S4 when they belong to the same ray.
S2     ``ahq_list_update``, fixed at one cycle. Takes the word of the op in
       S3 when it belongs to the same ray, merges the outcome notification,
       and performs open, insert, finish, result, offer or commit.
S3     writes the list word back and makes the op's one record access
       (insert write, offer read or commit read)
S4     holds the last written word. Offer and commit data leave the record
       bank.
=====  =======================================================================

The list word holds eight 31-bit distances, the 31-bit bound, a 3-bit state
for each slot (section 2.1), the list order as 28 precedence bits (one for
each pair of slots) and the flags open, finished, terminated and
held-is-terminate. Distances never move. An insert sets the new slot's
precedence bits from eight parallel compares, and a freed slot needs no
compaction.

A read and a write of one address at one clock edge return the old word, so
the word read by an op can miss the writes of the three ops ahead of it. S1
takes the words of the ops then in S3 and S4 from their stage registers, and
S2 takes the word of the op that has moved into S3 by then. An op that
follows another on the same ray in the next cycle (two back-to-back
candidates, for example) thus sees its word.

Three kinds of ray state live in flops in ``ahq_offer_sched`` and need no
pipeline slot. The open bit of each ray resets to closed, and S2 treats a
closed ray's word as empty, because the macros keep their contents through a
reset and power up unknown. The free-slot count gates candidates in S0.
Outcome notifications are written into the ray's outstanding-offer flops on
arrival and also raise a request, so that an op on the ray reads them. S2
merges a notification into the word after the forwarding selection and
never into the raw macro word, before the op itself acts. The flops keep it
until the word that contains it has been written in S3, and a copy in S1 is
dropped when an older op on the ray has already merged it. An outcome merged
earlier, in S1, would be lost whenever the word came from a later stage, and
the ray could not commit.

S0 decides on the per-ray flops as they were before the clock edge. It
reserves a slot of the free-slot count for each candidate that it takes,
and S2 returns the slots that the op freed, counted from the forwarded word
before the merge, together with the reservation of a candidate that was
culled or dropped. An offer is reserved in the same way, and an offer op
that finds no queued entry in S2 does nothing. A commit op also merges a
pending notification, and the commit waits only for the notification to
arrive, not for another op to merge it. The commit op clears the ray's open
bit and free-slot count, a reservation that S0 makes for the ray in the same
cycle is discarded, and a candidate that reaches S2 for a closed ray is
dropped and counted with nothing returned to the count.

An open waits at the head of the input queue while its ray has a commit due
or any op in S1 to S3, so that it does not meet a ray whose commit has not yet
left. A result reaches S0 directly from the slice's port register when the
result queue is empty.

3.3 Upstream order
------------------

An offer reaches the upstream link two cycles after its S2, because its
record is read in S3 and the data arrives in S4. A cancel takes the first
free position on the link, at the end of its own S2, or one or two cycles
later when offers of other rays are due, so messages keep S2 order within a
ray but not across rays. When an op prunes an offered entry whose offer is
still in S3 or S4, the offer is withdrawn instead of cancelled: it never
appears on the link, no notification is expected for it, its entry is freed
and its landing credit returns. A cancel therefore never meets its own ray's
offer inside the slice, and it cannot reach the batch former ahead of the
offer that it cancels.

3.4 Memories
------------

The slice's memories are listed below. Each macro sits behind a wrapper, and
both ports of the 1R1W macros run on the core clock with write masks tied
high.

==============================  ============================  =====  ==========================
Contents                        Macro and wrapper             Count  Addressing
==============================  ============================  =====  ==========================
distances, two per word         ``fakeregfile_128x64``        4      ray
                                ``ahq_sram_1r1w_128x64``
bound, count, order, states     ``fakeregfile_128x64``        2      ray
                                ``ahq_sram_1r1w_128x64``
records                         ``fakeram_256x128``           4      bank = slot[1:0],
                                ``ahq_sram_1p_256x128``              address = {ray, slot[2]}
==============================  ============================  =====  ==========================

3.5 Throughput
--------------

Each dispatched record costs its slice an insert and a result op, and an
offer op unless the result of the ray's previous record carried the offer.
Each ray adds three more ops (open, finish, commit). With eight candidates
per ray and every offer on an op of its own, that is 3 + 3/8 = 3.375 ops per
record, or 0.296 records per cycle in each slice. Offers carried by results
raise one slice alone to about 0.355. Offers are also limited by the slice's
landing-buffer credits, which return about 12 cycles after the offer's S2,
so four credits allow 4/12 = 0.33 offers per cycle.

With both ingress ports busy, each of four slices must also take half a
candidate per cycle, and the S0 budget no longer covers both the ingress and
the dispatch goal. The weightings of S0 that were measured trade one goal
against the other, and the order of section 3.2 favours the ingress goal
(Bytownite-AHQ design review, section 5). The offer wait is twelve input-
queue ops in that order. A shorter wait lowers the workload's ingress figure
and raises the dispatch figure with four slices, and a longer one does the
reverse. At each wait measured (ten, twelve and fifteen), some of sixteen
draws of the workload's distances, keys and shader latencies put each of
the two figures below its goal, while six slices met the dispatch goal in
every draw. The README's target table gives the figures. Peak insertion is
one candidate per cycle per slice, so two candidates per cycle at the ports
need the rays spread over at least two slices.

4 Batch former
==============

The batch former sits in the spine head. It registers each slice's upstream
link on entry (the upstream input register) and takes each message in the
cycle that it arrives. An offer lands in a landing buffer of its slice,
which holds four offers and for which the slice holds the credits. A cancel
needs no credit. Cancels and results therefore never wait for dispatch, even
while ``dispatch_ready`` is low and all batches are full.

An offer and a dispatched record pass the stages below. Cycle u is the cycle
in which the offer is in the upstream input register, c the cycle in which
its batch closes, and r the cycle in which the issue cursor addresses the
record.

=====================  =========  ============================================
Stage                  Cycle      Work
=====================  =========  ============================================
upstream input         u          message taken, cancel bit set or cleared,
register                          offer pushed into the landing buffer
select                 u+1 or     round-robin grant over the landing buffers,
                       later      key compared against the open batches
match                  next       batch chosen (matching key, or the lowest
                                  free), record written to a bank, closing
closed queue           c+1        close registered and written into the
                                  queue at the end of the cycle, in closing
                                  order
next register          c+3 or     batch taken from the head of the queue,
                       later      with its record counts
cursor                 r, c+4 or  macro address and read bank. The batch is
                       later      free from r+1 if this is its last record.
read                   r+1        macro data
lookup                 r+2        cancel bit of the ray read, compared with
                                  the upstream input registers
last issue             r+3        compared again, entry dropped or issued,
                                  notification sent
dispatch register      r+4        ``dispatch_valid`` and ``dispatch_data``,
                                  with a four-entry queue behind it
=====================  =========  ============================================

4.1 Closing rule
----------------

A batch is keyed by a 16-bit hit-group key and holds up to 16 records. An
offer whose key matches an open batch joins it, and an offer with a new key
opens the lowest-numbered free batch. A batch is free when it is neither
open nor closed, and a closed batch is free again from the cycle after the
issue cursor reads its last record. At most 24 of the 32 batches are open at
once, and the other eight are kept for batches that have closed and wait to
issue. A batch closes for one of the reasons below:

- it holds 16 records (filled)
- it has been open for the configured timeout
- an offer with a new key opens a batch while 24 are open, which displaces
  the oldest open batch in the same cycle

The timeout is ``CONFIG.TIMEOUT`` core cycles (0 acts as 1), as the value
stood at the batch former's input three cycles before the batch opened, so a
new value applies to batches opened after it. The oldest open batch is the
one that opened first, whatever its index. A displaced batch keeps the
records it holds and issues like any other closed batch.

At most two batches close in one cycle, one filled or displaced and one
timed out, and they enter the closed queue in that order. A fill needs an
offer whose key matches and a displacement an offer with a new key, and the
match stage holds one offer, so no cycle has both. The oldest batch is not
displaced in a cycle in which a timeout closes one. If 24 were open, 24 stay
open, because the timed-out batch leaves as the new one opens. Batches that
fall due in the same cycle after a change of the timeout close one per
cycle, the oldest first, and no batch is displaced in those cycles. A due
batch therefore waits for at most the 23 other open batches, however many
new batches open and fall due behind it.

An offer with a new key waits in the match stage while no batch is free, and
the offers behind it wait too, whatever their keys. It opens the first batch
to become free and displaces the oldest then if 24 are still open.

Release 1.1 kept no batches in reserve. It displaced the oldest batch only
when all 32 were open and an offer with a new key arrived, and that offer
then waited until a batch was free. ECO 1, now part of the RTL, brings the
limit of 24 open batches and the displacement in the cycle of the opening.

4.2 Reserve
-----------

The reserve of eight batches follows from the stage table. A one-record
batch that closes in cycle c, with the closed queue empty and the cursor
idle, is written into the queue at the end of c+1, reaches the next register
at the end of c+2 and the cursor at the end of c+3. The cursor reads its
record in c+4, and the batch is free from c+5. It is therefore closed and
not free in the four cycles c+1 to c+4. When every offer brings a new key,
one batch is displaced in each cycle, four batches are closed at any time,
and four of the reserve stay free.

The other four take up closes that come faster than the cursor issues, one
record per cycle. These are a fill and a timeout in one cycle, a batch of
several records, which holds the cursor for one cycle per record while
one-record batches close behind it, and cycles in which the cursor waits for
a read credit because ``dispatch_ready`` is low. The closed queue drains
only in cycles in which no batch closes, so a backlog that such an event
leaves stays while every offer displaces a batch. An offer with a new key
waits only while eight or more closed batches wait to issue.

Under the rule of release 1.1 an offer that displaced a batch waited for it
from c to c+5, which is six cycles for each new key.

4.3 Issue and cancels
---------------------

Closed batches issue in closing order, one record per cycle. The order of
the records within a batch is free, because the cursor reads the two banks
of a batch in whichever order avoids the bank of the waiting offer. Records
are held in two ``fakeram_256x128`` and ray ID and slot in two
``fakeram7_256x32``, 512 entries in each pair for 32 x 16 records. Each pair
is two banks, and a write goes to the bank that the issue read is not using,
so one offer and one dispatch fit in each cycle. A batch holds eight records
in each bank. When the cursor has records left in both banks of its batch,
it reads the bank that the offer in the match stage cannot use. When it has
records left in one bank only and the offer's batch has room only in that
same bank, the offer waits in the match stage for that cycle, with the
offers behind it, and is written in the first cycle in which the read uses
the other bank or none.

The batch former keeps one cancel bit for each ray. A cancel sets it, the
ray's next offer clears it, and the bit is read only while the ray's entry
is in the batch former, so no present bit is needed. An entry is dropped
instead of issued if and only if a cancel for its ray sat in the upstream
input register in a cycle after the offer's own cycle there and no later
than the cycle in which the entry left the last issue stage. A cancel that
meets no entry, or meets its entry after it has left, has no effect. Each
offer gets one notification: ``issued`` when its entry leaves the last issue
stage into the dispatch register or its queue, ``dropped`` when it is
dropped there.

Closing a batch touches neither the cancel bits nor the records, and the
cancel is checked only at the lookup and last issue stages. The rules above
therefore hold for a displaced batch as for one that filled or timed out,
and ECO 1 leaves them unchanged.

4.4 Dispatch rate
-----------------

With few keys the batch former sustains about 990 dispatches per 1,000
cycles. With many keys the rate depends on the timeout, and the table below
gives it in dispatches per 1,000 cycles. The figures come from the
testbench run ``keys256``, which ECO 1 adds. It runs the sustained workload
with hit-group keys drawn from 256 values three times, with
``CONFIG.TIMEOUT`` at 16, 64 and 256 cycles, and reports each rate as
``dispatch_rate_keys256_t16``, ``dispatch_rate_keys256_t64`` and
``dispatch_rate_keys256_t256``. A fourth phase gives every candidate a key
of its own, so that a batch opens in nearly every cycle, lowers
``CONFIG.TIMEOUT`` from 64 to 8 in mid-traffic and holds every record's
dispatch to a bound. The release 1.1 figures are those of the
same run on release 1.1's RTL. The README's target table gives the present
RTL's figures.

=======================  =================  =================
``CONFIG.TIMEOUT``       Release 1.1        ECO 1
=======================  =================  =================
16                       987                987
64                       519                969
256                      179                967
=======================  =================  =================

At a timeout of 16 cycles at most 16 batches are open, because at most one
opens per cycle, so no batch is displaced and both rules give the same
rate. With longer timeouts release 1.1 held all 32 batches open, and each
new key waited for a displaced batch to be freed (section 4.2). ECO 1
leaves the workload run unchanged: its ingress, dispatch and result rates
are 1,910, 987 and 1,995 per 1,000 cycles in release 1.1 and with ECO 1.

The figures above hold for keys drawn at random. The review of ECO 1 worked
two other patterns through a cycle model of this section (Bytownite-AHQ
design review, section 6). When 25 to 32 keys arrive in turn and the timeout
is long, each new key displaces the batch of the key that comes next, so
every batch closes with one record, where release 1.1 held the batches open
until they timed out with about 11 records each. When 96 offers load the 24
open batches with five records each and 24 new keys follow, the displaced
batches fill the reserve, the next new key waits with the offers behind it,
and the model gives 663 dispatches per 1,000 cycles at a timeout of 256 and
851 at 64 (557 and 857 under the rule of release 1.1).

5 Spine
=======

5.1 Units and links
-------------------

The spine contains the units below.

=====================================  =========================================
Module                                 Function
=====================================  =========================================
``ahq_ingress``                        port registers and row buffer of
                                       ``ingress0_``, ``ingress1_`` and ``ray_``,
                                       the three broadcast lanes with per-slice
                                       valids, input credits
``ahq_result_steer``                   result port registers, two broadcast
                                       lanes with per-slice valids, result
                                       credits
``ahq_batch_former``                   section 4
``ahq_commit_merge``                   commit links from the slices to the two
                                       commit ports, each with a two-word
                                       queue
``ahq_apb_regs``                       APB slave, configuration, counter
                                       snapshot, clock-domain crossings
``ahq_counters``                       event counters in the core domain
``ahq_station``                        pipeline registers of one slice row
``ahq_reset_sync``, ``ahq_sync``,      synchronizer and clock-gate wrappers
``ahq_clock_gate``
=====================================  =========================================

Spine and slices talk over the links below. Every link is registered at both
ends and flow-controlled by credits.

==============  ===================  ========================================  ==================
Link            Direction            Contents                                  Stations
==============  ===================  ========================================  ==================
input lanes     spine to slice       one row of open, candidate, candidate,    row 2
                                     finish (broadcast, per-slice valids)
result lanes    spine to slice       two results (broadcast, per-slice         none
                                     valids)
upstream        slice to batch       offer (ray, slot, record) or cancel       none
                former               (ray), one link for each slice
notification    batch former to      ``issued`` or ``dropped`` (ray, slot)     row 0
                slice
commit          slice to commit      commit (ray, record)                      row 2
                ports
==============  ===================  ========================================  ==================

Stations sit on the links of the rows far from the link's end in the spine:
the input lanes and commit links of rows 2 and above, far from the south
ports, and the notifications of rows two or more below the head. With three
rows that is row 2 for the input lanes and commits and row 0 for the
notifications. A row is in the spine's lane register three cycles after its
port transfer, one cycle later through a station, and the slice registers it
again on entry.

The spine starts with 12 input credits and 8 result credits for each slice,
and each slice starts with 4 upstream credits and 2 commit credits. The
result lanes and the upstream links carry no station, because they lie on
the path of rule 10.

5.2 Prune latency
-----------------

The cycle count below shows where an accept taken at a result port in cycle
t is on its way to the batch former, with the spine and the owning slice
otherwise idle.

======  ======================================================================
Cycle   Position of the accept
======  ======================================================================
t       taken at the result port
t+1     in the result port register
t+2     in the slice's result register. S0 selects it and the list macros
        sample its address.
t+3     S1. The list word is registered at the end of the cycle.
t+4     S2 prunes the later entries and loads the cancel into the slice's
        upstream register, or withdraws an offer that has not left.
t+5     the cancel crosses the spine to the batch former
t+6     in the batch former's upstream input register, where it keeps the
        dispatch register from loading a pruned entry at the end of the cycle
======  ======================================================================

An entry loaded into the dispatch register at the end of t+5 can still be
taken in t+6, so t+6 is the last cycle in which a pruned entry can be
dispatched. That is two cycles ahead of t+8, the first cycle that rule 10
forbids. When offers of other rays are due on the link, the cancel can leave
up to two cycles later, which the idle condition of rule 10 excludes. A
station on the result lanes or the upstream link would add a cycle each,
which is why those links have none. The count holds for a held accept too,
because it prunes the later entries at once.

The longest link runs from row 0 to the spine head, at least 460 um in y
alone. The link budget of section 7.4 allows 800 um of repeated M7, so one
cycle serves all links.

6 Floorplan
===========

6.1 Slice outline
-----------------

The slice outline is sized from routed cell area, because cell area on ASAP7
grows by 8 to 24% from the scan netlist to the routed block. The derivation
below uses the macro sizes of the kit and a routed growth of 20%.

==================================  ==========================================
Item                                Estimate
==================================  ==========================================
record macro, ``fakeram_256x128``   16.72 x 84.0 um = 1,404.5 um2
list macro, ``fakeregfile_128x64``  8.36 x 33.6 um = 280.9 um2
macros                              4 x 1,404.5 + 6 x 280.9 = 7,303 um2
standard cells with scan            30,000 cells, about 3,900 um2
standard cells routed               about 4,700 um2
core at 62% utilization             (7,303 + 4,700) / 0.62 = 19,360 um2
outline                             100 x 194 um = 19,400 um2
==================================  ==========================================

The outline was fixed at RTL freeze from the measured routed area of the
trial outline of 108.0 x 194.4 um (run S7 of the runs table). There the
routed standard cells, taps and macros covered 58.6% of the 20,670 um2 core,
which is 12,113 um2. The derivation is given below.

==================================  ==========================================
Item                                Value
==================================  ==========================================
routed cells, taps and macros       0.586 x 20,670 = 12,113 um2 (S7)
core at 62% utilization             12,113 / 0.62 = 19,537 um2
core height                         194.4 - 2 x 0.54 = 193.32 um
core width                          19,537 / 193.32 = 101.06 um
outline width                       101.06 + 2 x 0.54 = 102.14 um, rounded up
                                    to the 0.432 um grid: 102.384 um
outline                             102.384 x 194.4 um, core 19,584 um2
==================================  ==========================================

The outline's height is a multiple of 2.16 um, which both the 0.27 um row
height and the 0.048 um M4 pitch divide, so that the mirrored copies land on
track. Its width is a multiple of 0.432 um, which the site width and the M3
and M5 pitches divide, so that the top's x grid holds the east copies. The
core is inset by 0.54 um on each side. The slice routed at this outline
(run S8) holds 12,153 um2 of cells, taps and macros, which is 62.1% of the
core, and it was placed at 60.2%. The height is unchanged from the plan, so
the rows of the top keep their pitch.

The slice is described here in its east orientation, with the spine to its
west. Its 650 pins, the clock included, are on M4 at the west edge, on every
third M4 track (0.144 um) from y = 52.0 to 145.5 um, inside the middle
140 um of the edge. The clock pin is at y = 97.212 um. The input lanes and
their credit lie south of the clock pin (314 pins), and the reset, scan,
result lanes, notifications, upstream link, commit link and event pulses
north of it (335 pins). Macro pins lie on the macros' west edges on M4, and
the macros block M1 to M4, so only north-south routes on M5 cross them. The
macros therefore face west toward the logic that uses them and do not stand
between that logic and the ports.

The record macros form two blocks against the east edge, at y = 0.576 and
109.824 um. Each block is two macros side by side with an 8 um pin channel
west of each, 49.44 um wide and 84 um tall, which leaves a 25.2 um band
between the blocks for the record datapath. The six
list macros stand in rows of three along the south and north edges of the
west half (x = 6.912, 21.6 and 36.288 um, y = 0.576 and 160.224 um), each
with a 6 um pin channel, so a row is 43.08 um wide and 33.6 um tall. The port
band runs along the middle of the west edge, and the list pipeline fills the
middle of the west half. Every macro has a 1.08 um halo without rows, and the
pin channels carry a soft placement blockage that keeps them for the macro
wiring and for buffers. Tap cells stand every 20 um in each row.

Two measures keep the slice routable. The list macros' pins sit on every
third M4 track close to the ends of the macros' M4 supply bars, and vias
dropped onto them broke the M4 end-of-line rules, so an M5 obstruction
0.2 um wide runs along each list macro's west edge. The band between the
two record blocks carries a soft placement blockage, and placement runs at
a density of 0.60, because the router could not clear that band at full
density.

6.2 Top
-------

The top places the slice pairs in rows either side of a vertical spine, and
the spine widens into a head across the north edge. With six slices there
are three rows. Slice k sits in row k/2 (row 0 is south), west for even k
and east for odd k, and the west copy is mirrored about the y-axis (MY). The
top keeps y on the 2.16 um grid and x on a 0.432 um grid, which holds sites
and the M3 and M5 tracks. The sizes are listed below and derived in
sections 6.3 to 6.5.

===================  =========================================================
Item                 Value
===================  =========================================================
spine strip          40.176 um wide: stations, H-tree buffers, south port
                     logic, APB
channel              10.8 um between slice rows (the limit is 12 um)
slice rows           at y = 0, 205.2 and 410.4 um
spine head           95.04 um tall across the die, from y = 604.8 um: batch
                     former, its four macros, dispatch and result ports
die width            2 x 102.384 + 40.176 = 244.944 um
die height           3 x 194.4 + 2 x 10.8 + 95.04 = 699.84 um
die area             0.171 mm2
===================  =========================================================

The plan's first estimate, with eight 100 x 194 um slices in four rows, a
40 um spine, 10 um channels and a 95 um head, was 240 x 901 um.

No macro of the top faces a slice's pin edge, so each slice pin can be
reached on M4 from the spine strip. Rows stand only in the spine strip and
the head. The north edge carries the 177 dispatch and result pins over the
head logic, and the 83 APB pins lie on the east edge on M4 and M6 in the
channel between rows 1 and 2.

Slices route on M1 to M5. The top routes up to M7 and runs the H-tree and
the spine buses on M6 and M7 over the slices. M8 and M9 carry power only.

6.3 Spine width
---------------

The spine's width is set by two needs, the south edge's pins and the links
that run along the spine, and each of them comes to about 40 um. The
floorplan rounds 40 um up so that the east slices start on the x grid,
which gives 40.176 um.

The south edge carries 676 pins within the spine: the traversal inputs
(325) west of the clock pin, and the commits, reset and scan ports (350)
east of it. They lie on M5 and M7, whose pitches of 0.048 and 0.064 um give
36.5 tracks for each micrometre of edge. A pin on every second track leaves
each pin a free track beside it to leave the edge by, so the east half needs
350 x 2 / 36.5 = 19.2 um. With 1 um kept free on each side of the clock pin
and 0.5 um at each end of the spine, each half of the 40.176 um spine is
18.6 um wide and holds 387 M5 and 290 M7 tracks, of which the east half's
pins take 52%.

The links of section 5.1 run along the spine between the south ports, the
rows and the head. Their widths give about 1,260 signal wires across the
spine between rows 0 and 1. Most of them are the input lanes to rows 1 and 2
(322 wires), the upstream links of row 0 (280) and the commit links of rows 1
and 2 (544). Across its width the strip holds 1,116 M3, 837 M5 and 627 M7
tracks, so the links take about half of the vertical tracks and leave the
rest to the cells' own wiring and the supply straps. The routed top of T14
has 1,202 wires on these layers across the strip at y = 200 um and 1,295 at
the middle of row 1, which is 47% and 50% of the tracks. Its last global
route left 75 gcell edges in the strip above their adjusted capacity, all
with free tracks, against 962 in the head.

The cells need far less room. The routed top of T14 holds 5,725 um2 of
standard cells in the strip, 24% of its rows, so a narrower spine would be
set by its pins and its wiring, not by its cells.

6.4 Channels
------------

The channels between slice rows carry wires only, because rows that short
would get no tap cells. In the routed top of T14 the only wires that cross
a channel are the APB port's, in the channel between rows 1 and 2 (66 wires
on M4 and M6 cross x = 200 um there), and wires that step out of the spine
strip by a few micrometres. At a pin on every second track of M4 and M6
(36.5 tracks for each micrometre), the 83 APB pins need 83 x 2 / 36.5 =
4.6 um of edge, and 5.6 um with 0.5 um at each end.

The floorplan takes the first 2.16 um step above 9 um, which gives 10.8 um.
That is inside the limit of 12 um and twice the APB port's need. Nothing in
the routed top needs more than the 5.6 um, so channels of 6.48 um (the first
grid step above it) would also serve and would make the die 8.64 um shorter.
That has not been tried.

6.5 Head
--------

The head's height is set by its macros. The two ``fakeram_256x128`` stand
84 um tall, and the two ``fakeram7_256x32`` (42 um each) share one column,
one above the other, so that all four stand in one row and face west with
their pins on M4, as the slice's macros do. The row starts 4.32 um above the
last row of slices (the first grid step above 4 um), so the macros need
88.32 um. The head is 95.04 um tall, the first grid step above the plan's
95 um, which leaves 6.72 um above the macros.

The macros stand at the east end of the head, each with an 8 um pin channel
to its west, and their left edge is 62 um east of the spine's middle. The
dispatch and result pins lie over the logic from x = 72.5 to 172.5 um, which
ends 12 um west of the macros. Global placement holds the batch former to
the head, and its cells settle between the spine, the north pins and the
macros, where all of their connections are.

The logic needs much less than the head's area. The placed top of T14
holds 4,874 um2 of standard cells in the head (5,855 um2 after the clock
tree and repair), which at the placement density of 0.75 fills a band about
37 um tall across the 176 um of the head west of the macros' pin channels.
The west part of the head holds no cells in the placed tops of T5 and T14
(none west of x = 60 um in T14), because nothing there connects to the batch
former and the placer spreads cells only as far as its density needs. That
part, about 60 x 95 um (5,700 um2) in T14, could be used. It is free because
the upright macros, not the logic, set the head's height. Macros turned to
lie along the north edge would let the head come down toward the logic's
need, which has not been tried.

7 Clocking
==========

7.1 H-tree
----------

The core clock enters on M7 at the middle of the south edge
(x = 122.448 um) and is distributed by a scripted H-tree
(``flow/top/htree.tcl``). The tree runs up the spine to the height of the
middle slice row, splits there into three branches of equal length, one
for each row, and ends in one tap buffer beside each slice clock pin. A
second branch leaves the root ahead of the common delay and runs up the
spine to the head. The script finds the clock port, the spine's edges, each
slice and its clock pin, the head and the port registers by query, and
places every buffer at a computed coordinate. Every buffer of the tree is
fixed and kept from timing repair. The stages of each port-to-tap path are
listed below, from the port.

=================  =======================  =====================================
Stage              Cell                     Place (um)
=================  =======================  =====================================
root               ``BUFx4_ASAP7_75t_L``    at the port, y = 0.54
common delay       ``BUFx4_ASAP7_75t_L``    four stages in a column above the root
trunk              ``BUFx12f_ASAP7_75t_L``  three repeaters on the spine middle,
                                            y = 4.32, 103.68 and 203.04
split              ``BUFx12f_ASAP7_75t_L``  one for each row at y = 302.4, the
                                            middle row's clock pin height,
                                            rows 0 and 2 4.32 um either side
                                            of the spine middle, row 1
                                            3.24 um west of it
turning repeater   ``BUFx12f_ASAP7_75t_L``  halfway along each branch, y = 199.8
                                            for rows 0 and 1 and 405.0 for row 2
row buffer         ``BUFx12f_ASAP7_75t_L``  spine middle (row 1: 3.24 um west of
                                            it), at the row's clock pin height
                                            (y = 97.2, 302.4 and 507.6)
tap                ``BUFx12f_ASAP7_75t_L``  1.5 um from the slice clock pin, which
                                            it drives alone
=================  =======================  =====================================

Every path therefore has the same buffers and the same wire: 302.4 um from
the port to the split, a branch of 205.2 um and about 17 um from the row
buffer to the tap. The branches to rows 0 and 2 run straight to their rows.
The branch to the middle row has the same length, because it runs 102.6 um
south to its turning repeater and comes back. Its three buffers stand 3.24
um west of the trunk's column, so that neither leg runs beside the trunk's
last segment, where the router had put other nets on the next track and the
middle row's taps came 13.5 ps late (closing run M3). The trunk and the
branches are on M7 and the row wires on M6. The tree's nets above the taps
carry a non-default rule of double spacing on M6 and M7 at the minimum
width. A doubled width, 0.064 um, is not among the widths that the kit
allows on those layers (0.032, 0.16, 0.288 um and wider); up to the closing
run M3 the rule asked for it, the router drew the minimum width anyway, and
the clock tree stage's estimate took the doubled width and put the taps
about 31 ps earlier than the routed wires (runs table, record of the middle
row's slice taps). Clock nets that reach no register or macro clock pin are
routed on M6 and M7 only.

The head branch starts at the root's output, ahead of the common delay, and
runs 8.64 um west of the spine middle with seven ``BUFx12f_ASAP7_75t_L``
repeaters (at most 110 um apart) to the centre of the head's registers
(x = 105.3, y = 664.8). The head's tree, with 8,464 sinks and four SRAMs,
is the deepest of the block. Starting ahead of the common delay lets it end
with the other trees instead of setting their aim.

Every other register, clock gate and SRAM clock pin of the top hangs on one
of six local trees. Each has a local root (``BUFx12f_ASAP7_75t_L``) below
which the clock tree builder grows a tree on that net alone, so the H-tree
is not buffered again. Every clock gate that drives more than five
registers first gets a tree of its own, so that the local trees see the
delay behind each gate. The port registers are the registers that meet a
data port through logic alone (clock, reset and scan ports left out). They
and the clock gates that clock any of them, or whose enable a port drives,
are taken into a port tree for each edge, so that they are balanced against
each other rather than against the spine. The four SRAM clock pins of the head are taken off the clock
before the trees are built. Each of them then gets a ``BUFx8_ASAP7_75t_L``
beside its pin, driven from two levels above the nearest ungated leaf of the
head's tree, so that its 25 fF pin sees about the leaf's arrival without
loading a leaf. The local trees of the closing run (M4) are listed below.

=========  ==================================  ===================  ======  ========
Tree       Registers                           Driven from          Sinks   Stages
=========  ==================================  ===================  ======  ========
row 0      south spine                         row 0 buffer         319     1
row 1      middle spine                        row 1 buffer         3,912   0
row 2      upper spine                         row 2 buffer         1,145   3
south      ingress, ray and commit port        row 0 buffer, root   879     1
           registers                           beside it
head       head, batch former, four SRAMs      head branch          8,465   5
north      dispatch and result port registers  head branch          196     10
=========  ==================================  ===================  ======  ========

The row trees and the head's tree are matched to the slice's own insertion
as its timing view gives it (215.4 ps after the mean tap arrival), by
``BUFx12f_ASAP7_75t_L`` stages between each local root and its tree. A stage
is kept only if it brings the tree's mean nearer the aim. The head's tree is
matched after the common delay is set, to the same arrival. The two port
trees are matched last, so that their latest register ends with the latest
register of the block, because the outputs must hold past the neighbours'
later edge (section 7.3). The APB clock has its own tree from the
``apb_pclk`` port.

The common delay stands between the root and the trunk, ahead of the first
split, so that it delays the taps and every tree below them alike. It is
derived from the latest register, which must stay within 640 ps. Below the
common delay, the latest register of the block lies a fixed time after the
mean tap arrival: the slice's insertion plus 12 ps inside a slice, the
latest register of each row tree, and for the head trees the slice's
insertion plus the spread between their mean and their latest register,
which their matching keeps. The largest of these was 244.6 ps in M4. Stages
are added one at a time while the mean tap arrival plus that time stays
within 650 ps in the clock tree stage's estimate. The estimate gives the
tree's wires M6's capacitance per um, about 17.6 fF for a 100 um branch,
where the routed M7 nets at the minimum width extract at about 14 fF, so
the routed clock comes earlier than estimated: 20 ps at the taps and 20 to
28 ps at the latest register in K16 and K17. One stage moves the estimate
by about 25 ps. The tree took four stages, for a mean tap arrival of 401.7
ps in the estimate and 380.0 ps routed, and a latest register of 654.6 ps
in the estimate (the north port tree, 8.2 ps past its aim, since a match
stage moves it by about 10 ps) and 626.9 ps routed. Up to the closing run
M3 the aim was 625 ps, with an estimate that took the tree as faster than
it routed.

7.2 Insertion and skew
----------------------

The block's port registers talk directly to the traversal unit and the
shader scheduler, whose clock insertion is near 640 ps. The tree therefore
puts every register as late as the 640 ps limit allows, and the port
registers at the late end of the block's spread, by the common delay ahead
of the H-tree's first split. The spine's trees end with the slices' own
trees, so paths between the levels see no skew by design.

The table below sets the plan against the measured figures. The taps, the
local trees and the port registers are from the tap report of the routed
top of the closing run M4 (``make tap-report``), which reads the top alone
with the slice as its timing view. The insertion, skew and slice figures
are from the project's clock check on the same layout, flat across both
levels with extracted parasitics. Both take the arrival midway between
early and late, so that the derates cancel. The slice's own tree is from
the slice run S8.

========================================  ============  =====================  ==========
Segment                                   Plan (ps)     Measured at SS (ps)    Limit (ps)
========================================  ============  =====================  ==========
port to slice tap, with the common delay  about 400     378.4 to 381.3
slice, tap to flop or SRAM clock pin      211 to 233    212.1 to 228.4 (S8)
slice registers, flat                                   565.7 to 594.3
spine trees, mean of each                               577.9 to 599.5
port registers, 799                       600 to 640    595.1 to 626.9, mean
                                                        606.1
insertion, port to any clock pin          about 620     626.9, late derated    640
                                                        666.9
arrival spread across the slice taps                    2.9                    20
skew across the hierarchy                               61.2                   120
========================================  ============  =====================  ==========

The latest pin is a register of the north port tree (``u_result_steer``).
At FF the port registers lie at 368.7 to 393.2 ps, the latest pin at 393.2
ps, and the taps spread by 2.1 ps. Up to the closing run M3 the taps of the
middle row arrived 13.5 ps after the others (spread 14.0 ps at SS, 10.0 ps
at FF), because both legs of the middle branch shared the spine middle's M7
column with the last trunk segment and the router ran other nets on the
next track beside them; the branch's own column and the held spacing
(section 7.1) removed that, and no other net runs on the track next to any
M7 segment of the H-tree in M4.

7.3 Port timing
---------------

The neighbours launch and capture at 640 ps at SS. An input launched by a
neighbour arrives at the port at 640 ps plus its input delay, and must reach
a port register before that register's next edge, less the 25 ps setup
uncertainty. An output must leave its register and reach the port before the
neighbour's next edge less its output delay and the uncertainty, and must
not change before the neighbour's edge plus the 8 ps hold uncertainty. With
the port registers at 595 to 627 ps (M4), the time left inside the block is
as follows.

============================  ==========  ===============  ================
Interface                     Delay (ps)  Input path (ps)  Output path (ps)
============================  ==========  ===============  ================
``ingress*_``, ``ray_``       340         437 to 469       495 to 527
``commit*_``                  380         397 to 429       455 to 487
``dispatch_``, ``result*_``   425         352 to 384       410 to 442
============================  ==========  ===============  ================

The input path is register + 847 - 25 - 640 - delay, and the output path is
640 + 847 - 25 - delay - register, each including the register's own
clock-to-Q or setup time. An output holds against the neighbour's edge if
its clock-to-Q and wire take at least 648 ps less its register's arrival:
21 ps from the latest port register (627 ps) and 53 ps from the earliest
(595 ps).

The constraints reference the port delays to the mean clock arrival of the
block's registers. Flat at SS that mean is 583.8 ps in M4, 56 ps before the
neighbours' edge. A delay referenced to a register that early models an
input as arriving 56 ps early and an output as required 56 ps early, so the
constraints give the inputs 56 ps more and the outputs 56 ps less than the
table, and ease output hold by the same amount. The flow and the top's
sign-off take the mean over the top's own registers, about 50 ps before the
neighbours' edge (section 7.5). Input setup and output hold at the
neighbours' edge therefore rest on the project's neighbour check
(``make neighbour-timing``), which times every core-clock port flat against
the neighbours' edge itself, with the budgets above, minimum delays of 0 ps and
the constraints' uncertainties and derates. At FF the neighbours' edge is
taken at 640 ps scaled by the block's mean insertion at FF over that at SS
(397.8 ps in M4). In M4 every port passes in both modes at both corners,
with 27.2 ps of setup (``dispatch_ready``, SS) and 14.6 ps of hold
(``dispatch_data``, FF) in the worst case. The top's final stage repairs
input setup against the neighbours' edge and input hold against the flat
reference (section 7.5).

APB inputs and outputs are timed on the APB clock with 2.0 ns of external
delay in its 5 ns period. The reset ports are asynchronous and enter
synchronizers, so they are bounded at one core period inside the block and
have no hold check. The registers that cross between the two clock domains
are bounded at one core period, which covers their skew against the
synchronizers, and have no hold check either, since hold between unrelated
clocks has no meaning. In scan shift mode both clocks run at 10 ns and all
ports have 4.0 ns of external delay.

The kit's macros have typical timing views only. Their cell delays are
therefore derated by 10% each way instead of the 5% used elsewhere, and every
timing figure through a macro is an estimate.

7.4 Slice budgets
-----------------

Every link between spine and slice is registered at both ends, so its cycle
is shared between the top (the spine register, the repeated wire and the
skew between the two trees) and the slice (the path between its pin and its
port register). Of the 822 ps left after the setup uncertainty, the top
takes 600 ps and the slice the remaining 222 ps. The plan's estimate of the
top's need on its longest link is set beside the worst link of the routed
top below. That link is the input lane from the ingress registers to slice 2,
measured flat at SS on the inputs of run C7 (top T14, slice S8).

=================================================  ==========  =============
Item                                               Plan (ps)   Worst link
                                                               (ps)
=================================================  ==========  =============
cycle less setup uncertainty                       822         822
spine register clock-to-Q at SS                    50          122.7
repeated wire to the slice pin, up to 800 um on    320         447.0
M7, and the spine's port buffering                 + 30
5% late derate on the two above                    19          in the above
skew between the spine register and the slice's    42          78.4
register, with the derates
top's need                                         461         648.1
top's budget                                       600         600
slice's budget                                     222         222
=================================================  ==========  =============

The budgets of every slice port are listed below. Each counts from the mean
clock arrival at the slice's registers. The top owns the maximum external
delay, and the slice owns the rest of the 822 ps. The minimum delay, the
earliest time at which the other side may change a signal, is 20 ps on
every input and 0 ps on every output.

=============  ==========================================  =====  =====  ======  ======
Link           Slice ports                                 In     Out    Top     Slice
                                                                         (ps)    (ps)
=============  ==========================================  =====  =====  ======  ======
input lanes    ``row_ray_*``, ``row_cand0_*``,             313    1      600     222
               ``row_cand1_*`` in, ``row_credit`` out
result lanes   ``res0_*``, ``res1_*`` in, ``res_credit``   26     1      600     222
               out
upstream       ``up_credit`` in, ``up_valid``,             1      140    600     222
               ``up_cancel``, ``up_ray``, ``up_slot``,
               ``up_record`` out
notification   ``note_*`` in                               12     0      600     222
commit         ``commit_credit`` in, ``commit_valid``,     1      136    600     222
               ``commit_ray``, ``commit_record`` out
events         ``event_pulse`` out                         0      8      600     222
reset          ``rst_n`` in                                1      0      600     222
scan           ``scan_in`` in, ``scan_out`` out            4      4      600     222
=============  ==========================================  =====  =====  ======  ======

``clk`` is the slice's clock pin, and ``scan_en`` is held at 0 in functional
mode. The input minimum of 20 ps is the fast-corner clock-to-Q of the
launching register without wire. In scan shift mode every slice port
carries 4,000 ps at 10 ns. Inputs are driven by a ``BUFx4_ASAP7_75t_L``, the
spine's link repeater, and outputs drive 5 fF.

The budgets assume that the spine register at the far end of a link is
clocked within 42 ps (5% of the period) of the slice's mean. The slice's own
tree puts its registers 212.1 to 228.4 ps after its clock pin (S8), and
215.4 ps in its timing view. In T14 the top's H-tree reaches the six slice
clock pins 341.0 to 347.4 ps after the block's clock port (SS, late
derated), and the means of the spine's local trees lie 239.6 to 259.6 ps
after their taps, 24.2 to 44.2 ps later than the slice's timing view.

The split that the routed design uses is measured below at SS on the inputs
of run C7, with the slack of the worst path of each group. For an input the
top's part runs from the clock edge at the slice's capturing register to the
slice's first cell, and the slice's part is the rest of the 822 ps less the
slack. For an output the slice's part runs from its launching register's
clock to its last cell. The last column is the earliest change at the slice
pin after the slice register's clock edge at FF, against the minimum
delay.

==================  ==============  ==============  ===========  ===========
Link and side       Top (ps)        Slice (ps)      Slack (ps)   Earliest at
                                                                 FF (ps)
==================  ==============  ==============  ===========  ===========
input lanes, in     360.5 to 648.1  77.3 to 115.6   73.5         53.9
result lanes, in    268.2 to 632.1  87.3 to 107.8   100.1        51.7
notification, in    435.9 to 619.7  99.6 to 109.0   100.4        101.3
upstream credit,    419.9 to 608.7  100.4 to 110.2  112.9        151.8
in
commit credit, in   294.8 to 563.9  86.9 to 89.6    169.7        92.9
upstream, out       412.6 to 632.0  116.8 to 140.9  63.3         46.4
commit, out         178.9 to 537.1  112.8 to 134.9  156.3        46.2
input credit, out   120.1 to 302.2  136.4 to 146.3  383.4        58.3
result credit, out  123.8 to 498.0  123.2 to 128.6  195.4        53.1
events, out         172.2 to 448.8  120.9 to 127.4  248.1        51.2
==================  ==============  ==============  ===========  ===========

The top takes more than its 600 ps on five of these groups, by up to
48.1 ps on the input lanes to row 1, because the spine's registers are
clocked later than the slice's and the lane registers drive long loads. The
slice takes at most 115.6 ps on its inputs and 146.3 ps on its outputs of
its 222 ps, so every link still closes flat with at least 63.3 ps, and
flat timing (section 9.5) is what judges the links. A split of 660 ps to the
top and 162 ps to the slice would hold both sides as measured, with 11.9 and
15.7 ps to spare, but it would take a new run of the slice's layout.

The hand-off gives these budgets link by link in ``ahq_slice_budgets.sdc``,
which ``scripts/slice_budgets.py`` writes into the slice's build folder from
the slice's functional SDC, its LEF and the routed top's tap report. The
script takes every budget from the slice's own SDC, against which the slice
was built and signed off, and stops when a signal pin of the LEF belongs to
no link or has no maximum or minimum delay there. The file sets the clock's
source latency to the mean tap arrival (343.3 ps in T14), which moves the
registers and the reference alike and changes no slack. Read in the timer
with the routed slice of S8, it gives the same worst setup and hold slack as
the slice's own SDC (+23.7 and +9.2 ps at SS).

7.5 Hold margin
---------------

Timing repair in the layout flow keeps a hold margin of 5 ps at the clock
tree and routing stages of both levels and in the slice's ECO stage, and
none in the top's ECO rounds on the routed database, whose input budgets are
set out below. The margin covers what the flow's own timing does not see. The flow loads the slow and fast
corners in one session, and that reads hold 2.3 ps (T12) and 4.3 ps (T9)
better than one corner a session on the same database. Repair at the clock
tree stage also works on estimated wires. The slice's repair reached
+5.0 ps at the clock tree stage, +6.7 ps after routing and +8.3 ps after its
ECO stage (S8), and sign-off read +5.8 ps at FF (S10), 2.5 ps below the
flow's last figure. A larger margin costs hold buffers, whose share is
6.06% of the design against the limit of 7% (M4).

The flat check takes the port budgets' reference register at the mean of
all 49,608 sinks, the slices' registers included, while the flow and the
top's sign-off, which see each slice as its timing view, take it at the
mean of the top's own registers. The two agree only while the top's trees
end with the slices' trees. In M4 the top's registers average 5.6 ps after
all sinks at SS, and flat hold at FF passes by 5.9 ps on the result ports'
inputs. With M7 straps every 5.4 um the top's routed trees ended 17 ps
after the slices' and that hold failed by up to 10.6 ps, while an 18 ps
margin in the flow had passed on one placement (run record of the top's
supply grid).

The top's final stage therefore times the inputs of the core clock as the
flat check and the neighbour check do. The slice's views report the count
and the mean clock latency of its registers, from which the stage places
the mean of all sinks, and it moves the inputs' minimum delays earlier by
the difference between its reference register and that mean at FF. It also
moves their maximum delays to the neighbours' edge at 640 ps, so that no
hold buffer on an input takes setup that the neighbours need. On the layout
of N9 the top's registers average 20.1 ps (SS) and 16.6 ps (FF) after all
sinks, because spine row 1's local tree ends 37 ps after the slices and
holds the common delay one stage short, and the two moves were 17.7 ps and
17.8 ps. ``dispatch_ready`` then has only a few ps between setup and hold,
so the stage repairs hold without a margin, and the flat check and the
neighbour check read +2.5 ps and +1.4 ps there.

8 Power
=======

The SRAM power below is the estimate of the block's requirements (3.5 mW per
256x128, 2.5 mW per 128x64 and 1.5 mW per 256x32 macro), for six slices.

===========================  =====  ========  ==========
Macro                        Count  mW each   mW
===========================  =====  ========  ==========
``fakeram_256x128``, slices  24     3.5       84
``fakeregfile_128x64``       36     2.5       90
``fakeram_256x128``, head    2      3.5       7
``fakeram7_256x32``          2      1.5       3
total                        64               184
===========================  =====  ========  ==========

That is 29 mW in each slice and 10 mW in the head, 1.0 W/mm2 over the die
and 263 mA at the 0.7 V on which the drop is judged (below) before any
logic power. With eight slices, the plan's
count, the total would be 242 mW. Sign-off counts each SRAM at its model's
power with the workload's activity, raised to its estimate where the model
gives less. The models of the 128x64 register file (6.49 mW) and of the
256x32 SRAM (3.31 mW) draw more than their estimates, and the 256x128 model
(3.31 to 3.32 mW) is raised by 0.2 mW. The sign-off runs of release 1.1's
layout with that count (W1 and W2, run record of the SRAM power) gave
62.6 mW for a slice, 53.0 mW of it in its macros, and 410.8 mW for the
block, each slice counted at its own 62.6 mW, which is 587 mA at 0.7 V.
Earlier runs (T15, M2 and M4) had added each estimate to the model's power,
which counted every SRAM twice, and gave 90.8 mW for a slice and 589.6 mW
for the block.

Both the sign-off analysis and the project's own solve take the supply from
the typical corner's Liberty (0.7 V), turn power into current at that
voltage and give the drop as a share of it. The limit, its shares, the
currents and every drop figure below are therefore on 0.7 V, and the static
drop limit of 3% is 21.0 mV. It is shared between the two levels, because a
slice's cells see the top's drop at the slice's supply joints and the
slice's own drop on top of it. The split follows from the length of each
level's current path, as listed below.

===================  ===========================  ===========================
Item                 Top                          Slice
===================  ===========================  ===========================
current carried      the whole block, 587 mA      its own, 89 mA (62.6 mW,
                     (W2)                         W1)
fed from             bumps 50 um apart for each   M5-M6 joints every 2.7 um
                     rail                         in x and 5.4 um in y, 1,330
                                                  to 1,368 for each supply
longest lateral      about 35 um on M9 and M8     a few um on M5, M3 and the
path                 (half a bump diagonal)       rails
share of the limit   2.5% (17.5 mV)               0.5% (3.5 mV)
measured             1.19% VDD and 1.61% VSS at   0.21% (1.46 mV, W1)
                     the slice joints (8.3 and
                     11.3 mV, W3)
===================  ===========================  ===========================

The slice's current enters from the top's straps directly above its cells, so
its drop stays local, while the top spreads six and a half times that current
over tens of micrometres from each bump. With single feed points at the plan's
242 mW of SRAM power the top alone reached about 2.2% (Bytownite-AHQ design
review, R11), which is why the top takes five sixths of the limit. The slice
uses 42% of its share (2.0 mV left) and the top 64% of its own on VSS
(6.2 mV left), and their sum of 1.82% (12.7 mV) leaves 8.3 mV of the
block's 21.0 mV.

The sign-off analysis draws each slice's whole current along one line across
the slice's middle, so the top's drop at the slice joints is computed by the
project's own static analysis (``make check-ir-top``). It takes the top's
straps and vias from the routed layout with the kit's resistances, feeds the
grid at the bump points of the sign-off configuration, and loads it with the
power of both sign-off runs at the typical corner (0.7 V). Each slice cell
loads the nearest of the slice's M5-M6 joints, each slice macro the joints
over its footprint, and the top's cells their rails. With the layout of
T15, and every SRAM counted twice, the top's drop was 3.00% (VDD) and 6.27%
(VSS) at the bottom edge of slices 0 and 1. The lowest VSS bump row lay
50 um above that edge and the lowest VSS M8 strap 15 um above it, while the
three register files along the bottom of each slice drew about 50 mA of its
130 mA within 40 um of the edge. The grid below was built for that edge (run record of the top's
supply grid). The runs W1 and W3 on release 1.1's layout give the drop of
each level and their sum below. The worst point is still the bottom edge of
slice 1, and the top's own cells read at most 0.81% (VDD) and 0.63% (VSS).

=============  =========  ==========  ===========================================
Level          VDD        VSS         Run
=============  =========  ==========  ===========================================
slice          0.21%      0.21%       W1, sign-off (worse rail)
top            1.19%      1.61%       W3, ``make check-ir-top``
sum            1.39%      1.82%       limit 3%
=============  =========  ==========  ===========================================

The sign-off analysis, which draws each slice's current along the middle
line, reads 3.04% (VDD) and 3.35% (VSS) at the slices' middles in W2, and
read 4.41% and 4.85% in M2 and M4 with every SRAM counted twice. That figure
is left open as a fault of the analysis.

Slices carry M1 and M2 rails, M3 straps 0.09 um wide at a 5.4 um pitch and
M5 straps 0.12 um wide at a 2.7 um pitch for each pair of nets, and the M5
straps are their supply pins. The macros' M4 supply bars connect to the M5
straps. The M5 pitch is half the usual one because an estimate on the placed
slice, at the timer's default activity, gave 0.89% drop at 5.4 um and 0.60%
at 2.7 um, still above the slice's 0.5% share. That estimate drew 105 mW for
the slice, 52 mW of it in the macros by their Liberty views, well above the
29 mW of the SRAM estimate above, so the share is judged on the routed slice
with the activity of the workload run. The sign-off analysis of the routed
slice with that activity gave 62.6 mW, 53.0 mW of it in the macros, and a
static drop of 0.21% (1.46 mV, W1), inside the slice's share (90.7 mW, 81.2 mW
and 0.27% in S10, with every SRAM counted twice). Its macro figures
are estimates, because the macros have typical views only. The top's grid
is listed below.

=======  ==============  ==========  =========================================
Layer    Width (um)      Pitch (um)  Use
=======  ==============  ==========  =========================================
M1, M2   rails                       rows of the spine strip and the head
M5       0.12            5.4         spine strip and head only, since the
                                     slices own M5
M6       0.288           5.4         everywhere, onto the M5 straps of the
                                     slices below
M7       0.544           10.8        everywhere
M8, M9   1.5             5           each rail, VDD and VSS 2.5 um apart, the
                                     lowest M8 strap VSS
=======  ==============  ==========  =========================================

The supplies are fed on a 50 um bump grid for each rail, with the VSS grid
moved by 25 um in x and y, which stands for the chip's bumps. The two grids
are centred on the die together in x and placed as low as the 16 um pads
allow in y. Only bumps whose pad lies inside the die feed the block, which
gives 70 for each rail on the six-slice die, with the lowest rows 8 um (VDD)
and 33 um (VSS) above the south edge. A bump feeds four points on each M9
strap of its rail under its pad, four straps for VDD and three for VSS. The
SRAMs alone therefore draw about 4.2 mA through each bump. The M8 and M9
straps are 1.5 um wide because the deck asks 1.0 um of space beside a wire
over 1 um wide, and the 5 um pitch is the densest that keeps it. The rows
sit low and the lowest M8 strap is VSS because the register files along the
bottom of slices 0 and 1 draw the densest current of the die within 40 um
of the south edge.

9 Verification
==============

A Python reference model follows this specification. The self-checking
top-level testbench is written from the specification and the interface
document by someone other than the RTL's authors, and compares all ports
against the model. The slice is tested where it stands, inside the top. The
testbench asserts rule 10 in every run and checks the throughput figures
below in a sustained workload, which also gives the activity for power.

=============================  ===============================================  ========
Figure (per 1,000 cycles)      Window and workload                              Goal
=============================  ===============================================  ========
``FIGURE ingress_rate N``      2,000 cycles of a burst of 520 ray lives over    >= 1,900
                               the slices, eight candidates a ray, distances 2
                               to 199, the nearest accepted and the others
                               ignored, one of eight hit-group keys a ray,
                               t-max +infinity, ``CONFIG.TIMEOUT`` 64, at most
                               512 lives in flight, results 2 to 20 cycles
                               after dispatch, both ingress ports valid every
                               cycle, no list full
``FIGURE dispatch_rate N``     10,000 cycles from the first dispatch of 1,600   >= 950
                               ray lives, nine candidates a ray, distances 1
                               to 999, the farthest accepted and the others
                               ignored, one of two hit-group keys a ray,
                               ``CONFIG.TIMEOUT`` 16, t-max 2,000, results 4
                               to 40 cycles after dispatch, ``dispatch_ready``
                               high and both ingress ports offering every
                               cycle. Life n is on local ray floor(n / N) mod
                               127 of slice n mod N, with N slices. Every
                               usable ray has one life in flight (762 with six
                               slices, 508 with four), and its next life
                               starts once the commit of the last has been
                               taken. The lives still sending are listed in
                               the order in which they started. Scan k of the
                               run, counted from 0 with one scan in each cycle
                               in which a life is listed and no row waits at
                               the ports, starts at position k mod L of the L
                               lives listed. Each life in turn adds its next
                               ops to the row, at most one candidate a life,
                               two candidates and one open or finish a row. An
                               open goes only as the life's first op in the
                               row, with the life's first candidate when the
                               row has room for it, and a finish may follow
                               the last candidate in its row.
``FIGURE result_rate N``       400 cycles from the release of 1,000 held        >= 1,900
                               results, 140 ray lives over the slices, eight
                               candidates a ray, distances 1 to 99, all
                               ignored, one of eight hit-group keys a ray,
                               results on both lanes every cycle
=============================  ===============================================  ========

The testbench runs below make up the sign-off bench. Each of them also
checks the commits, the dispatches and the port rules, and asserts rule 10
whenever the owning slice has been quiet around an accept. Directed cases
cover each row of the Bytownite-AHQ design review.

==================  ===========================================================
Run                 Content
==================  ===========================================================
``workload``        the three figures above, and the activity for power
``lists``           back-to-back candidates on one ray, full lists, a lane
                    stall with a last candidate and its finish in one row,
                    eight descending accepts followed by a ninth candidate,
                    an offer behind 3,000 rows of culled candidates for
                    another ray of its slice, and eight rounds of candidates
                    with a key each over 80 to 119 rays of every slice while
                    landing credits are scarce, in which no ray may be
                    offered twice while another ray of its slice waits ready
                    to offer (rule 5 and the offer pick of section 3.2)
``prune``           prune latency on a near and a far slice, offer and accept
                    in adjacent cycles, out-of-order accepts and terminates
                    with equal distances
``terminate``       terminate and reopen, candidates and finish after a
                    terminate, a result ahead of its ``issued``, a cancel timed
                    to the issue cycle
``malformed``       malformed distances and t-max, duplicate and missing ray
                    operations, kind 3 and closed-ray results
``backpressure``    ``dispatch_ready`` low for 2,000 cycles with results
                    flowing, a one-cycle shader, notifications against
                    candidates in flight
``apb``             the register map, unmapped addresses, counters, snapshots
                    and the batch timeout, 384 accesses abandoned by
                    ``apb_presetn`` with a new access set up in the reset
``reset_traffic``   each reset alone and both, in mid-traffic at the minimum
                    length, stale results after a core reset, traffic from the
                    first cycles after each reset
``reset_sweep``     a random start state, each reset at the minimum length at
                    each cycle of a configuration write and read, the first
                    access after each reset
``random1``,        random ray lives and port timing
``random2``
``keys256``         the workload's sustained dispatch with hit-group keys from
                    256 values at batch timeouts of 16, 64 and 256 cycles,
                    whose dispatch figures have a goal of 950 in the top's
                    sign-off configuration, and a key for every candidate
                    with the timeout lowered from 64 to 8 in mid-traffic
==================  ===========================================================

Three further runs count for coverage and mutants in the top's sign-off
configuration: ``keys256_stress`` (batch closing under many keys with
cancels and dispatch back-pressure), ``keys256_reset`` (core resets while
many keys wait in the batch former) and ``reopen_finish`` (the open of a
ray's second life behind a repeated finish of the first).

The workload and the offer-order block of ``lists`` also run with
``SLICES`` = 4, the smallest legal size, and a four-state run in the
simulator checks that no valid, ready or APB response output is unknown
after each reset.

Two Murphi models check the protocol before the list pipeline's RTL: a
message model (ray lifecycle, offer, cancel, outcome, result and commit for
one ray with two slots, independent delays on each link, and a shader that
may hold dispatch until it has returned results) and a pipeline model (the
list pipeline cycle by cycle with its forwarding, the outstanding-offer
flops and the upstream order, two rays, all op kinds). Their results and
what they leave out are given in the Bytownite-AHQ protocol models document.
Each counterexample becomes a directed testbench case.

Sign-off covers the two levels, ``ahq`` and ``ahq_slice``, against the
specification's locked limits. The project's own scripts measure what the
sign-off command does not. They are flat timing across both levels in both
modes, clock insertion, skew across the hierarchy and tap spread on the
routed block, slice utilization, the SLVT share, the hold-buffer share, a
scan-shift simulation through each chain, and a four-state simulation in
which no control output is unknown after reset (sections 9.4 and 9.5).

9.1 RTL freeze
--------------

The RTL and the macro models were frozen on 2026-12-24 at commit 6cb2665,
and the slice outline was fixed with them (section 6.1). After the freeze an RTL change needs a reason from a report, a
review or a failing test, and the run record that follows the change gives
that reason.

9.2 Coverage and mutants
------------------------

Line and branch coverage of the sign-off bench is measured by the sign-off
command at both levels. With the final bench (run B8 of the runs table)
every line and every branch is covered at both levels, with two branches
excluded in the sign-off configurations for the reasons below. An exclusion
matches the text of a line, so it takes out both arms of that line.

=========  ===========  ==========  ============================
Level      Lines        Branches    Points left out
=========  ===========  ==========  ============================
ahq_slice  562 of 562   185 of 185  2 of 280
ahq        1320 of      461 of 461  4 of 703
           1320
=========  ===========  ==========  ============================

The branch of ``ahq_list_update`` that applies a dropped outcome to an
offered slot cannot be reached. The batch former drops an entry only after
a cancel of its ray that came after the entry's offer, and the slice marks
the slot cancelled when it sends that cancel, so a dropped outcome reaches
only a cancelled slot. The branch of ``ahq_apb_regs`` that holds the APB
wait state for a second cycle cannot be reached at the specified clocks,
because the core drops its acknowledge within three core cycles of the
request (about 2.5 ns), inside one APB cycle.

Mutants are drawn and judged by the sign-off command against the bench.
With the bench of run B13 the slice's draw caught 26 of 30 (bar 26) and 19
of 20 in its control draw (bar 14), in run B14, and the top's draw 27 of 30
(one proved equivalent) and 18 of 20 (one proved equivalent), in run B15.
Of the slice's survivors, three (17, 26 and 93) change only the cycles at
which transfers happen, and two (25 and 28) cannot change a port while the
top drives the slice, by arguments read from the RTL that no equivalence
run backs. The cancel sweep that closes the ``prune`` run (run B17) catches
the top's control mutant 107, and the top's control draw then caught 19 of
20 (run B18). The top's survivors are 2, 12 and 26 of its draw and 94 of its
control draw, which only holds an offer longer in the match stage. The
bench's record lists each survivor with what it changes.

9.3 Equivalence
---------------

The equivalence check proves the last netlist of each level equal to its
RTL, with registers matched freely and the synthesis run's stages as hints.
``scan_en`` is held at 0, and ``scan_out`` is left out of both sides,
because the RTL ties it low until the layout stitches the chains. Macros,
and at the top the slices, are compared at their pins, the slice read from
its slow timing view. The top has two clocks, so glitches on clocks and
resets and the clock-domain crossings are left to the timing and crossing
checks. An x in the RTL may take any value in the netlist. A check that
does not finish within 270 s fails. The slice netlist of S8 and the routed
top netlists of T9, T12 and T14 were proved equal, each in 11 to 22 s, and a
single ``AND2x2`` changed to ``OR2x2`` failed the check at either level.

9.4 Scan shift and four-state simulation
----------------------------------------

The scan-shift simulation runs the final netlist of each level (the top
flat, with the slice netlist in all six places) on the kit's cell models
without timing. ``scan_en`` is high and both clocks run at 10 ns in phase.
Each chain is shifted with its own pseudo-random stream, once with both
resets deasserted and once with both asserted, and each ``scan_out`` is
compared on every cycle with the input delayed by the chain's length in the
flow's chain report and inverted as the netlist counts it. Before the
shift, the chains traced in the netlist are compared link by link with the
report. The slice of S8 (four chains) and the routed tops of T9, T12 and T14
(34 chains) passed with no wrong bit. Two scan inputs swapped, or one tied
low, failed both the chain comparison and the shift. Hold on the chain
links is left to the shift-mode timing.

The four-state simulation runs the RTL of the top from unknown registers
through the power-up reset of both domains, a core reset alone and an APB
reset alone. From 12 cycles after each release it checks on every cycle
that every valid and ready output and ``apb_pready`` and ``apb_pslverr`` are
known. Each reset is held for at least its minimum length of the
Bytownite-AHQ interface, section 6.4 (the core reset for 26 core cycles), and
no netlist runs in four states.

9.5 Flat timing, clock and cell shares
--------------------------------------

The project's own checks (``make own-checks``) measure the rest of the
targets on the routed design. Flat timing links the top's netlist with the
slice netlist in each of its six places, reads the top's SPEF and the
slice's SPEF once for each instance, and times each mode's constraints with
propagated clocks. Each corner is timed in a session of its own, because
with several corners loaded the latencies of one corner leak into the other
corner's clock paths. Setup is judged at SS and hold at SS and FF, in both
modes. A driver with a load but without full parasitics fails the session,
and so does a session that ends without its closing count.

The clock check takes every rising-edge register clock pin of ``core_clk``
(clock gates left out) and every SRAM clock input, 49,508 flop and 100 SRAM
pins, at the arrival midway between early and late. It judges the latest
pin against 640 ps, the spread between the earliest and the latest against
120 ps, and the spread of the six tap arrivals, read at each slice's root
clock buffer, against 20 ps, all at SS. The cell shares are counted from
the DEFs with the cell classes of the LEFs, each slice counted once for
each instance in the top:

- Slice utilization is standard cells, taps and macros over the core (the
  bounding box of the rows), fillers and decaps left out, and must lie
  between 61 and 63%.
- The SLVT share is the cells whose master ends in ``_ASAP7_75t_SL`` over
  all standard cells, fillers, decaps and taps left out.
- Hold buffers are the cells that timing repair's hold pass names
  ``holdN``. Their area is taken over all standard-cell area. A cell of
  that name that is not a buffer fails the check.

The figures on the routed top of T14 (run C7), on K6 (run K7) and on the
closing runs M2 and M4, each with the slice of S8 or its rebuild, are listed
below. Every check was also seen to fail once on a bad input, as the run
record of the project's checks gives.

=====================================  ==========  ===========  ===========  ===========  ===========
Check                                  Limit       C7 (T14)     K7 (K6)      M2           M4
=====================================  ==========  ===========  ===========  ===========  ===========
setup, SS, functional                  >= 0        +20.6 ps     +23.7 ps     +23.7 ps     +17.4 ps
setup, SS, scan shift                  >= 0        +310.4 ps    +187.1 ps    +277.3 ps    +263.4 ps
hold, SS, both modes                   >= 0        +25.6 ps     +31.3 ps     +17.4 ps     +28.8 ps
hold, FF, both modes                   >= 0        +10.3 ps     +10.3 ps     +1.8 ps      +5.9 ps
insertion, latest clock pin            <= 640 ps   577.3 ps     620.0 ps     635.4 ps     626.9 ps
skew across the hierarchy              <= 120 ps   70.3 ps      55.2 ps      62.1 ps      61.2 ps
tap spread                             <= 20 ps    6.2 ps       5.3 ps       14.0 ps      2.9 ps
slice utilization                      62%         62.05%       62.05%       62.05%       62.05%
SLVT share                             <= 32%      10.47%       10.57%       10.48%       10.55%
hold buffers                           < 7%        6.33%        6.30%        6.07%        6.06%
neighbour ports, both modes            >= 0        --           +15.7 ps     +18.9 ps     +14.6 ps
top static drop, worse rail            <= 2.5%     6.27%        --           2.24%        2.24%
=====================================  ==========  ===========  ===========  ===========  ===========

C7 passed with a port margin in the layout flow, which the clock structure
of section 7.1 made unnecessary. Every check passes in K7, M2 and M4, the
neighbour check of section 7.3 and the top's static drop (section 8)
included. The top's own hold buffers are 8.06% of its cell area in M4
(8.09% in M2, 8.89% in K7), while the whole design is within the limit. The
margins of M2 at FF hold and at the latest clock pin were thinner than those
of K6, because the supply grid of section 8 moved the top's clock trees and
taps (run record of the top's supply grid). M4's clock tree (section 7.1)
put the latest pin 13.1 ps inside its limit and flat hold at FF 5.9 ps
above zero; its flat setup margin fell to 17.4 ps, on the path from the
result ports' ready register to ``result1_ready``, whose register is the
block's latest clock pin.
