.. ============================================================================
.. design_review.rst  Review findings, fixes and their tests
.. ============================================================================

===========================
Bytownite-AHQ design review
===========================

1 First review of the plan
==========================

The plan was reviewed against the block's requirements alone, for faults in
ordinary operation, at limits, on errors and at mode changes, and against
its budgets. Each finding below was shown with a failing case, and each fix
is part of the Bytownite-AHQ specification. Runs named in the last column
are runs of the top-level testbench.

====  ========  ==========================================  ==========================================  ======================================
ID    Severity  Failing case                                Fix or reason for none                      Covered by
====  ========  ==========================================  ==========================================  ======================================
R1    high      The prune deadline was counted from the     No station on the result lanes or the       rule 10 assertion in every testbench
                result port register instead of the port    upstream link. The last issue stage         run, and the prune latency sweeps of
                transfer. With a station allowed on a far   compares each issuing ray with the cancels  the ``prune`` run on a slice of row 0
                pair's link, a pruned entry was taken at    in the upstream input registers. The count  and one of the top row
                t+8.                                        starts at t and ends at t+6.
R2    high      A cancel overtook its own offer. An offer   Messages of one ray leave on the upstream   offer and accept for one ray in
                in S2 at cycle x reaches the link at x+2,   link in S2 order. An offer that is pruned   adjacent cycles, swept over the shader
                while an accept for the same ray in S2 at   before it has left the slice is withdrawn   latency (``prune`` run), and the
                x+1 sent its cancel at x+2. The batch       there instead of cancelled, so a cancel     pipeline model
                former ignored the cancel and dispatched    never has to pass its own offer.
                the pruned entry.
R3    high      The committed slot was pruned, or never     The committed hit is never pruned, and a    eight descending accepts on one ray
                freed. Eight descending accepts on one ray  newer committed hit frees the slot of the   followed by a ninth candidate and a
                left eight stale hits, and a ninth          hit that it replaces.                       finish (``lists`` run), and the
                candidate then blocked the input queue and                                              message model
                the finish behind it. Read the other way,
                an accept freed its own slot and a later
                candidate overwrote its record.
R4    high      With ``dispatch_ready`` low, offers         Offers need a credit for a landing buffer   ``dispatch_ready`` low for 2,000
                without a credit blocked the upstream       of their slice in the batch former, which   cycles while results keep arriving
                link, cancels could not leave, and S0 held  takes every upstream message on arrival.    (``backpressure`` run), and the
                results. A shader that returns results      Cancels need no credit, so results never    message model with a shader that holds
                before it takes more dispatches then        wait for dispatch.                          dispatch until its results are taken
                deadlocked with the block.
R5    medium    Separate skid buffers on the three south    One row buffer for the three south inputs   lane stall with a last candidate and
                ports broke their order. After a lane       behind one shared ready register.           its finish in one row, which the run
                stall, a finish on ``ray_`` left before                                                 counts and requires to occur
                the last candidate taken on ``ingress0_``                                               (``lists`` run)
                in the same cycle, and the ray committed
                without it.
R6    medium    At four ops per dispatched record (insert,  Outcomes are written into per-ray flops     workload run with ``SLICES`` = 4,
                offer, notification, result) and three per  and merged in the pipeline, so a record     ``dispatch_rate`` at 950 or more
                ray, four slices reached only 914 records   costs three ops and four slices sustain
                per 1,000 cycles against a goal of 950.     1,185.
R7    medium    With a shader latency of one cycle, a       A result for the ray's outstanding offer    shader latency of one cycle
                result reached S2 while its slot still      counts as its issue, and the later          (``backpressure`` run), and the
                read offered. It was dropped, the slot      ``issued`` changes nothing.                 message model with independent link
                never freed and the ray never committed.                                                delays
R8    medium    A cancel applied in the cycle that its      A cancel for a ray whose entry is leaving   cancel timed to the issue cycle over a
                ray's entry left the last issue stage set   has no effect on it, and the ray's next     latency sweep, then a reopen that must
                the cancel bit after the entry had gone.    offer clears the cancel bit.                not drop (``terminate`` run), and the
                The ray's next offer was dropped, even                                                  message model
                after the ray had been reopened.
R9    medium    The list macros kept their words through a  A per-ray open bit in flops resets to       core reset alone in mid-traffic
                core reset. A result after a reset alone    closed, and S2 treats a closed ray's word   followed by stale results
                was applied to a dispatched slot, and       as empty.                                   (``reset_traffic`` run), and the
                stale records were offered for a closed                                                 four-state run after reset
                ray. After power-up the word was unknown.
R10   medium    Toggle crossings failed under a reset of    Level request and acknowledge handshakes    resets of each domain alone and
                one domain. A core reset during a           with held data, each domain sees the        together at each cycle of an APB
                configuration write left the APB side       other's synchronized reset, an access that  access, from a random start state
                reporting success for a write that was      meets a core reset ends with                (``reset_sweep`` run)
                never applied, and a reset with nothing     ``apb_pslverr``, and the configuration
                pending replayed the last write.            lives in the core domain.
R11   high      The SRAMs alone draw 242 mW with eight      The drop limit is split 0.5% in the slice   sign-off IR analysis of the slice, and
                slices, and single feed points on a 50 um   and 2.5% in the top. Each bump is a group   the project's static drop check of the
                bump grid gave about 2.2% drop in the top   of feed points under a 16 um pad, and the   top with each slice's current at its
                before any logic power, which left too      M6 and M7 straps over the slices are        own joints (closing run M2). The top's
                little of the 3% limit for the slices.      dense. The bump rows sit low, with M8 and   sign-off IR item is open as a fault of
                                                            M9 straps every 5 um, for the register      the command's model of a slice.
                                                            files along the south edge (P10).
R12   medium    The slice outline was sized from            The outline is sized from routed area and   utilization script on the routed slice
                synthesized area. Routing adds 8 to 24% of  fixed from the measured routed area at RTL
                cell area, which put the routed slice at    freeze.
                63 to 67% utilization against 62%.
R13   medium    The batch-former macros at the north end    The batch former moved into a spine head    routed top with no open at any slice
                of the spine faced the pin edges of the     across the north edge, and no macro of the  pin, and the floorplan check of
                top row's slices and blocked M1 to M4 in    top faces a slice pin edge.                 keep-outs and pin sides
                front of about 480 pins on each side.
====  ========  ==========================================  ==========================================  ======================================

2 Second review of the plan
===========================

A second reading of the amended plan found the three faults below. Nothing
was run for it, and each case was worked by hand.

====  ========  ==========================================  ==========================================  ======================================
ID    Severity  Failing case                                Fix or reason for none                      Covered by
====  ========  ==========================================  ==========================================  ======================================
R14   high      The port registers were clocked at about    A common delay ahead of the H-tree's first  insertion and port-register
                450 ps and balanced only against each       split puts the port registers at 600 to     measurement on the routed block, and
                other, while the traversal unit and the     640 ps, with every endpoint at or under     flat timing with the port constraints.
                shader scheduler clock theirs near 640 ps.  640 ps. The port budgets are timed against  Neighbour check on K6 (K7) and in the
                An output launched at 450 ps changed at     a neighbour arrival of 640 ps.              closing run M2.
                the port near 510 ps, before the
                neighbour's capture at 640 ps, and failed
                hold. Input setup was about 190 ps worse
                than when timed against the block's own
                mean arrival.
R15   high      An outcome notification was merged into     The outcome is merged in S2 after the       notification arriving while a
                the list word in S1. When S2 then took a    forwarding selection and kept in the        candidate of the same ray is in
                word forwarded from a later stage, the      outstanding-offer flops until a list word   flight, swept over the gap
                merged outcome was lost with the raw macro  containing it has been written. A           (``backpressure`` run), and the
                word. The ray never offered again and       ``dropped`` outcome is handled the same     pipeline model
                never committed.                            way.
R16   high      Accepts and terminates took effect in       A returned accept or terminate prunes at    out-of-order accepts and terminates
                return order. With entries A and B at       once only the entries later in list order   with equal distances (``prune`` run),
                equal distance, A first, B's accept         (distance, then arrival). It is held until  and the message model
                returned first and committed B, and A's     every earlier entry has resolved, and then
                later accept, no longer below the bound,    commits, or ends the ray, unless it was
                counted as an ignore. A terminate of a far  pruned in the meantime.
                entry that returned before the accept of a
                nearer one ended the ray with the far hit.
                The committed hit depended on shader
                latency.
====  ========  ==========================================  ==========================================  ======================================

After the fix of R16, one order remains free: a result and a candidate or
finish for the same ray, taken at the ports in nearby cycles, reach the
slice on different paths. The Bytownite-AHQ specification, section 2.4,
gives the outcome for either order. A terminate that has ended the ray
first drops a later-arriving nearer candidate, and one that reaches the list
after that candidate is held behind it.

3 Specification work
====================

Writing the specification and the interface found the fault below.

====  ========  ==========================================  ==========================================  ======================================
ID    Severity  Failing case                                Fix or reason for none                      Covered by
====  ========  ==========================================  ==========================================  ======================================
R17   medium    Slot 2 of ray 5 is dispatched when a core   None in the block, because a result         stale results after a core reset
                reset alone arrives. The traversal unit     carries no epoch to tell it apart. The      alone, returned while their rays are
                reopens ray 5, and its first candidate      interface requires the shader scheduler     still closed, which must all be
                takes slot 2 and is offered. The stale      and the traversal unit to be reset or       dropped and counted (``reset_traffic``
                accept for ray 5, slot 2 then counts as     drained together with the core reset.       run)
                the issue of the new offer and commits an
                entry that no shader has seen.
====  ========  ==========================================  ==========================================  ======================================

4 Protocol models
=================

The message model and the pipeline model, described in the Bytownite-AHQ
protocol models document, found the faults below.

====  ========  ==========================================  ==========================================  ======================================
ID    Severity  Failing case                                Fix or reason for none                      Covered by
====  ========  ==========================================  ==========================================  ======================================
R18   medium    A shader with a latency of one cycle        An offer stays outstanding until its        fast result ahead of ``issued`` with a
                returns a terminate for ray R's only entry  notification arrives, even when its result  reopen at the commit (``terminate``
                before the ``issued`` notification reaches  came first, and a ray does not commit       run), and the message model, by
                the slice. The result counts as the issue,  while it has an outstanding offer. The      invariant and by an assertion on
                R commits and closes, and its               commit can wait a few cycles for the        unexpected notifications
                outstanding-offer flops are cleared. R is   notification.
                opened again and its first candidate is
                offered in slot 0. The stale ``issued`` is
                then taken as the new offer's outcome, the
                slot reads dispatched while the batch
                former still holds the entry, and the real
                outcome arrives later as a second
                notification.
R20   medium    A terminated ray's commit op is in S2       The commit op clears the open bit and the   candidates sent every cycle until a
                while S0 takes a candidate for the same     free-slot count, a reservation made by S0   terminate's commit is taken, then a
                ray that the traversal unit sent before it  in the same cycle is discarded, and a       reopen with eight candidates, all of
                saw the commit, and reserves a slot from    candidate that reaches S2 for a closed ray  which must be inserted without a
                the count as it was before the edge. The    is dropped and counted with nothing         stall, and the pipeline model
                candidate reaches S2 with a reservation     returned.
                for a closed ray, and returning it
                corrupts the free-slot count of the ray's
                next life.
R21   medium    The ``issued`` notification reaches the     The commit op merges a pending              one candidate and a finish with the
                flops in the cycle in which S2 applies the  notification like every other op, and the   result returned 0 to 6 cycles after
                result of the same offer. It is decided on  commit waits only for the notification to   dispatch, where the commit must be
                the flops before that edge and stays        arrive.                                     taken in every case, and the pipeline
                pending. The ray, already finished, has no                                              model's deadlock check
                op left to merge it, and a commit that
                waits for the merge never goes.
R22   low       The plan returned a live offer to queued    The specification states that only          an assertion in both models
                on a ``dropped`` outcome. The batch former  cancelled offers are dropped, and that
                drops only entries whose offer was          every other offer is issued.
                cancelled, so that path cannot be reached
                and would stay uncovered.
R23   low       With the batch former's present bit set     A cancel sets the ray's cancel bit          all 32 batches held open with other
                only when an offer enters a batch, a        whatever the state of its offer, and only   keys and ``dispatch_ready`` low while
                cancel that meets the offer while it waits  the ray's next offer clears it, so a        an accept cancels the waiting offer,
                in the landing buffer is ignored. The       cancel that meets the offer in the landing  which must never be dispatched, and a
                pruned entry is then dispatched, which      buffer drops the entry at the last issue    cover point in the message model
                wastes a shader run and can miss rule 10    stage.
                while the landing buffer waits for a free
                batch.
====  ========  ==========================================  ==========================================  ======================================

5 Verification
==============

The faults below were shown by testbench runs, and their fixes changed the
plan.

====  ========  ==========================================  ==========================================  ======================================
ID    Severity  Failing case                                Fix or reason for none                      Covered by
====  ========  ==========================================  ==========================================  ======================================
R19   medium    The workload run with ``SLICES`` = 4 gave   Four landing-buffer entries and credits     workload run with ``SLICES`` = 4,
                612 dispatches per 1,000 cycles against     per slice (4/12 = 0.33 offers per cycle),   ``dispatch_rate`` at 950 or more, and
                950, and one slice alone reached only       and a result op that also makes its ray's   the six-slice workload's
                about 0.19 records per cycle. Each slice    next offer, which raises one slice alone    ``ingress_rate``
                held two landing-buffer credits, and an     to about 0.355 records per cycle.
                offer's credit returns about 12 cycles      Input-queue ops take S0 ahead of offers,
                after its S2, so a slice could offer at     except that an offer goes first once
                most 2/12 per cycle. With four credits,     twelve input-queue ops have passed it
                four slices still reached only about 840    (specification, section 3.2). Four slices
                while both ingress ports were busy,         then reach 951, and the six-slice ingress
                because input-queue ops took S0 ahead of    rate stays at 1,901. Orders that favoured
                offers.                                     offers more held the six-slice ingress
                                                            rate to 1,840 to 1,893, below its goal of
                                                            1,900.
R20   medium    A stream of candidates for one ray, each    An offer that twelve input-queue ops have   ``lists`` run, dispatch within 80
                culled, kept the input-queue head ready in  passed goes ahead of the queue head         cycles and before the stream ends
                every cycle, so S0 never took another       (specification, section 3.2).
                ray's offer: its record left 2,827 cycles
                after it was taken, once the stream ended.
R21   medium    An APB access abandoned by apb_presetn one  The slave gives no response to an access    ``apb`` run, 384 abandon cases
                wait state in went on being served through  whose apb_psel has fallen (interface,
                the reset synchronizer, and a new access    section 6.3).
                set up at the next edge took its answer:
                an ID read returned 0 and a CONFIG write
                was lost.
R22   medium    With a key for nearly every offer and       Batches due together close oldest first     ``keys256`` run, every record within
                CONFIG.TIMEOUT lowered in mid-traffic,      (specification, section 4.1).               192 cycles
                timed-out batches closed lowest index
                first while new low-index batches fell due
                in nearly every cycle: a record waited 932
                cycles.
====  ========  ==========================================  ==========================================  ======================================

6 Review of ECO 1
=================

ECO 1 changes the batch former's closing rule (Bytownite-AHQ specification,
sections 4.1 to 4.4). The change was reviewed against the requirements, the
changed specification and the interface document alone. The review worked
the cases below through the stage table of section 4, partly with a cycle
model of its own, and reported four faults. E5 to E13 are worked cases that
showed none. Runs named in the last column are runs of the testbench with
the patches of ECO 1, and extra runs are those of its extra bench.

====  ========  ==========================================  ==========================================  ====================================
ID    Severity  Failing case                                Fix or reason for none                      Covered by
====  ========  ==========================================  ==========================================  ====================================
E1    high      The requirements let the batch former       None in ECO 1. The 512 entries hold 32      the review's cycle model only. No
                group offers into up to 32 open batches,    batches of 16 records, so a reserve for     testbench run counts the records of
                and section 4.1 now allows 24. Take 25      displaced batches and 32 open batches       each batch.
                keys offered in turn at a timeout of 256.   exclude each other, and the rate target of
                The 25th key displaces the batch whose key  ECO 1 needs the reserve. Release 1.2 holds
                comes next, so every later offer brings a   at most 24 open batches, so the
                new key and every batch closes with one     requirements' figure of up to 32 is not
                record. Release 1.1 kept 25 batches open    met, and the README lists it as open.
                and closed them with about 11 records
                each.
E2    high      Each batch owns eight entries in each       The RTL already resolves it. The write is   no run was shown to reach this
                bank. A filled batch E is read from cycle   made only if the bank left to it has room,  state, because the testbench does
                0, bank 0 first, because no offer           so the offer waits, and the cursor reads    not see the banks.
                constrains the order. Batch F opens in      the bank that the offer cannot use
                cycle 0 and its record goes to bank 1.      whenever its batch has records in both.
                Batch X opens in cycle 8, and its eight     Section 4.3 and the Bytownite-AHQ
                records of cycles 8 to 15 go to bank 0      interface, section 8.3, now state the
                while the cursor reads bank 1 of E. At a    wait.
                timeout of 64, F closes in cycle 64 and is
                read in cycle 68 from bank 1. An offer for
                X in cycle 68 fits only in bank 1. The
                write rule of section 4.3 sends it to bank
                0, past the end of the entries of X, and
                no rule lets the read or the write wait.
E3    medium    Keys come from 256 values. 96 offers load   Section 4.4 now says that its figures hold  the review's cycle model only.
                the 24 open batches to five records each,   for keys drawn at random, and gives the
                24 new keys follow, and the pattern         model's figures for this pattern. Letting
                repeats with those keys. Once eight         a matching offer pass a waiting new key
                displaced batches wait to issue, the next   would change the select stage, and was not
                new key finds no free batch and waits, and  done.
                the matching offers behind them wait too.
                Once they pass, the cursor empties the
                closed queue and then idles while the rest
                of the 96 offers load batches. A cycle
                model of the rules of section 4 gives 663
                dispatches per 1,000 cycles at a timeout
                of 256 and 851 at 64, against 969 and 968
                in section 4.4. At 16 the rate is not
                lowered.
E4    medium    Rule 5, the table of section 2.4 and the    Rule 5 was wrong for the RTL. The           the testbench's check of the commit
                Bytownite-AHQ interface, section 8.2, say   notification is in the slice's register no  bound of the Bytownite-AHQ
                that a result can reach the slice before    later than three cycles after the entry's   interface, section 7.2, which counts
                its ``issued`` notification, and the        last issue stage, and a result taken in     from the result, in every run.
                terminate run drives that case. Section     the dispatch port's first cycle reaches S1
                7.2 of the interface says the notification  a cycle later, so S2 merges the
                always arrives first and never sets the     notification before the result acts. Rule
                due cycle. If the result arrives first and  5, section 2.4 and the Bytownite-AHQ
                is the last of the ray, the commit becomes  interface, section 8.2, now say so, and
                due only when the notification arrives,     the premise of R18 does not hold in the
                later than the t+15 counted from the        RTL.
                result.
E5    none      In cycle x, 24 batches are open, an offer   None needed. Section 4.1 and the            extra run ``keys256_stress``, whose
                with a new key is in the match stage, a     Bytownite-AHQ interface, section 8.3, give  second block runs at a timeout of 40
                batch is free and batch T times out. The    this outcome, and the open count never      so that timeouts and displacements
                key opens the lowest free batch, T closes   passes 24.                                  meet. The scoreboard checks every
                and counts in ``TIMEOUT_CLOSE``, the                                                    record and notification, not the
                oldest batch stays open and 24 remain. T                                                batch chosen.
                is written into the closed queue at the
                end of x+1.
E6    none      In cycle x, 24 batches are open and eight   None needed. The wait ends at the next      extra run ``keys256_stress``, first
                closed, so none is free. A new key waits    free batch, which the cursor frees in       block, ``dispatch_ready`` low for
                in the match stage and batch T times out.   closing order, and the Bytownite-AHQ        1,500 cycles at a timeout of 256.
                Then 23 are open and nine closed, and the   interface, section 8.3, gives this
                key still waits. It opens the batch that    outcome.
                becomes free in the cycle after the cursor
                reads its last record, and displaces
                nothing, because 23 were open.
E7    none      In cycle x, 24 batches are open, an offer   None needed. Section 4.1 allows two closes  extra run ``keys256_stress``, second
                fills batch A and batch T times out. Both   in one cycle and fixes their order.         block, as far as the ports show it.
                close, A first, and 22 remain open. Both
                are written into the closed queue at the
                end of x+1, and A issues before T. No
                displacement can join them, because it
                needs an offer with a new key and the
                match stage holds one offer.
E8    none      Entry E of ray R is in batch D, which is    None needed. Closing touches neither the    extra run ``keys256_stress``, where
                displaced in cycle c while the closed       cancel bits nor the records, and each       ``ISSUE_DROPPED`` counts 134 to 148
                queue is empty. The cursor addresses E in   offer gets one notification.                dropped entries a block.
                c+4, E is read in c+5, looked up in c+6
                and leaves the last issue stage in c+7. A
                cancel for R in the upstream input
                register in any cycle from c to c+7 drops
                E, which gets ``dropped``. A cancel in c+8
                or later finds E gone, ``issued`` has left
                in c+7, and the slice frees the pruned
                slot at the result.
E9    none      A new key displaces batch D in cycle c and  None needed. The conflict of E2 needs a     ``keys256``, phases at timeouts 64
                opens batch N. N is empty, so its record    batch with one full bank, which a new       and 256.
                can take the bank that the cursor is not    batch never has.
                reading. No record is written to D after
                c, and the cursor reads D from c+4.
E10   none      ``dispatch_ready`` stays low for 2,000      None needed. A commit whose last offer was  ``backpressure`` and the first block
                cycles while new keys arrive. The cursor    cancelled waits for the cursor, as the      of the extra run ``keys256_stress``.
                stops, timeouts close the open batches,     Bytownite-AHQ interface, section 7.2,
                and once no batch is free a new key waits   states.
                with the offers behind it. The landing
                buffers fill and the slices stop offering.
                Cancels need no credit and are taken in
                every cycle, and results go to the slices.
                Nothing waits that section 4 says never
                waits.
E11   none      A core reset arrives with 24 batches open,  None needed. Sections 6.1 and 8.3 of the    extra run ``keys256_reset``, two
                eight closed and entries in the issue       Bytownite-AHQ interface give this state.    core resets at a timeout of 256, one
                stages. Afterwards no batch is open or                                                  with ``dispatch_ready`` low.
                closed, all 32 are free, the opening order
                is empty and the cancel bits are clear.
                The slices are reset at the same edge, so
                no notification is awaited.
E12   none      At a timeout of 256, batch 0 opens in       None needed. Section 4.1 orders batches by  no run, because the batch chosen is
                cycle 10 and batch 5 in cycle 11. Batch 0   opening, and no two batches open in one     not seen at the ports.
                fills, is read and opens again in cycle     cycle.
                90. With 24 open, the next new key
                displaces batch 5, which opened first, and
                not batch 0, which has the lower index.
                Two batches opened in consecutive cycles
                are ordered by those cycles, because at
                most one opens per cycle.
E13   none      With a new key in every cycle, a batch      None needed for random keys. The rates of   ``keys256``, all three phases.
                that closes in c is free from c+5, so four  section 4.4 lie below this bound, which is
                batches are closed and four of the reserve  consistent with a workload that does not
                stay free, as section 4.2 derives. A cycle  offer in every cycle. Phased keys are E3.
                model with an offer in every cycle and
                keys drawn at random from 256 values gives
                992 per 1,000 cycles at timeouts 64 and
                256 and 1,000 at 16. Release 1.1 gives 523
                and 183 in the same model, near the stated
                515 and 180.
====  ========  ==========================================  ==========================================  ====================================

