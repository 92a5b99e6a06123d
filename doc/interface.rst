.. ============================================================================
.. interface.rst  Ports, registers, resets and latencies
.. ============================================================================

=======================
Bytownite-AHQ interface
=======================

1 Interfaces
============

The block is reached through eight valid/ready ports on the core clock
(``clk``), an APB port on its own clock (``apb_pclk``) and the scan ports.
The traversal unit drives the south interfaces (``ingress0_``,
``ingress1_``, ``ray_``) and takes the commits. The shader scheduler takes
the dispatched records and returns the results. The top-level module is
``ahq`` with the parameter ``SLICES``, which is 6 in this build and may be
4, 6 or 8. Ray IDs whose bits [9:7] name a slice at or above ``SLICES`` (6
and 7 in this build) are dropped and counted. The function behind the ports
is given in the Bytownite-AHQ specification, section 2, and its rules are
cited here by number.

2 Ports
=======

2.1 Clock and reset
-------------------

The clock and reset ports are listed below.

================  =========  =====  ==========================================
Port              Direction  Width  Description
================  =========  =====  ==========================================
``clk``           in         1      core clock, 847 ps
``rst_n``         in         1      core reset, active low, asynchronous at
                                    the port (section 6)
================  =========  =====  ==========================================

2.2 South interfaces
--------------------

The candidate and ray ports carry the traversal unit's requests, and the
commit ports return the closest hits.

======================  =========  =====  ====================================
Port                    Direction  Width  Description
======================  =========  =====  ====================================
``ingress0_valid``      in         1      candidate on port 0
``ingress0_ready``      out        1      shared south ready
``ingress0_data``       in         138    {ray ID, record} (section 3)
``ingress1_valid``      in         1      candidate on port 1
``ingress1_ready``      out        1      shared south ready
``ingress1_data``       in         138    {ray ID, record}
``ray_valid``           in         1      ray operation
``ray_ready``           out        1      shared south ready
``ray_op``              in         1      0 open, 1 finish
``ray_id``              in         10     ray ID
``ray_tmax``            in         32     FP32 t-max, used by an open only
``commit0_valid``       out        1      commit on port 0
``commit0_ready``       in         1
``commit0_data``        out        138    {ray ID, record}
``commit1_valid``       out        1      commit on port 1
``commit1_ready``       in         1
``commit1_data``        out        138    {ray ID, record}
======================  =========  =====  ====================================

2.3 North interfaces
--------------------

The dispatch port sends records to the shader scheduler, and the result ports
bring its answers back.

======================  =========  =====  ====================================
Port                    Direction  Width  Description
======================  =========  =====  ====================================
``dispatch_valid``      out        1      record for a shader
``dispatch_ready``      in         1
``dispatch_data``       out        141    {slot, ray ID, record}
``result0_valid``       in         1      result on port 0
``result0_ready``       out        1
``result0_data``        in         15     {kind, slot, ray ID}
``result1_valid``       in         1      result on port 1
``result1_ready``       out        1
``result1_data``        in         15     {kind, slot, ray ID}
======================  =========  =====  ====================================

2.4 APB
-------

The APB port, on the east edge, follows the AMBA APB protocol with wait
states and error responses.

======================  =========  =====  ====================================
Port                    Direction  Width  Description
======================  =========  =====  ====================================
``apb_pclk``            in         1      APB clock, 5 ns, asynchronous to
                                          ``clk``
``apb_presetn``         in         1      APB reset, active low, asynchronous
                                          at the port (section 6)
``apb_psel``            in         1
``apb_penable``         in         1
``apb_pwrite``          in         1
``apb_paddr``           in         12     byte address
``apb_pwdata``          in         32
``apb_prdata``          out        32
``apb_pready``          out        1
``apb_pslverr``         out        1
======================  =========  =====  ====================================

2.5 Scan
--------

The scan ports are listed below. N is ``SLICES`` x 4 + 10, which is 34 with
six slices.

======================  =========  =====  ====================================
Port                    Direction  Width  Description
======================  =========  =====  ====================================
``scan_en``             in         1      1 selects scan shift
``scan_in``             in         N      chain inputs
``scan_out``            out        N      chain outputs
======================  =========  =====  ====================================

3 Data formats
==============

A record is 128 bits. Only the distance and the key are interpreted, and the
other 80 bits are carried to the dispatch and commit ports unchanged.

=========  ====================================================================
Bits       Record field
=========  ====================================================================
[31:0]     distance, FP32. Legal values are non-negative and finite.
[47:32]    hit-group key
[127:48]   instance, primitive and barycentrics, not interpreted
=========  ====================================================================

The port words are built from the record as follows. A ray ID is 10 bits
wide. Bits [9:7] select the slice and bits [6:0] the ray in it.

====================  =========================================================
Word                  Layout
====================  =========================================================
``ingress*_data``     [137:128] ray ID, [127:0] record
``commit*_data``      [137:128] ray ID, [127:0] record
``dispatch_data``     [140:138] slot, [137:128] ray ID, [127:0] record
``result*_data``      [14:13] kind, [12:10] slot, [9:0] ray ID
====================  =========================================================

Result kinds are 0 ignore, 1 accept and 2 terminate. Kind 3 is dropped and
counted. The slot of a result must be the slot of the record that it
answers, as given at the dispatch port. A commit of a ray with no accepted
hit carries a distance of +infinity (0x7F800000) and zeros in every other
record bit.

Values at the ports are checked as follows.

==============================================  ===============================
Input                                           Handling
==============================================  ===============================
candidate distance with the sign bit set, or    dropped, ``CAND_MALFORMED``
exponent 0xFF (NaN or infinity)
t-max with the sign bit set, or a NaN           open dropped, ``RAY_OP_DROP``
t-max of +infinity                              legal
ray ID of an absent slice (candidate, ray       dropped, ``ABSENT_SLICE``
operation or result)
result kind 3                                   dropped, ``RESULT_INVALID``
==============================================  ===============================

4 Handshakes
============

A valid/ready interface transfers a word at a rising edge of ``clk`` at which
both its valid and its ready are high. Every ready, valid and data output
comes straight from a register, so no output depends on an input in the same
cycle.

``ingress0_ready``, ``ingress1_ready`` and ``ray_ready`` are one register and
always equal. Each of the three south ports transfers when its own valid and
the shared ready are high, and the transfers of one cycle are ordered open,
``ingress0_``, ``ingress1_``, finish (rule 1). ``ingress0_`` is earlier in
arrival order than ``ingress1_`` within a cycle, which decides between equal
distances (rule 2).

``result0_ready`` and ``result1_ready`` are also one register, computed from
registers alone. It is high only while every slice can take two results in
this cycle and two more in the next. ``result0_`` is older than
``result1_`` within a cycle. Once the block raises ``dispatch_valid`` or
``commit*_valid``, it holds the valid and the data until the transfer, except
in a core reset. The block does not require the same of its neighbours, and
an input's valid may fall without a transfer.

The traversal unit may open a ray ID again once the ray's commit has been
taken at a commit port. An open that arrives earlier is handled as follows.
If the ray's commit is already due, the open waits at the head of its
slice's input queue, and the entries behind it wait too, until the commit
has left the slice, and then opens the ray. If the ray still holds entries,
or has not been finished or ended, the open is dropped and counted (rule 9).
The testbench drives the open that waits for a due commit on every slice (run terminate).

Each ray's commit is sent once, on one of the two commit ports. The order of
commits of different rays is not fixed.

5 Registers
===========

5.1 Register map
----------------

The registers are 32 bits wide and live in the core domain. The APB slave
inserts wait states (``apb_pready`` low) until the core side has answered.
While both clocks run at speed and no reset is asserted, an access on an
idle bus ends after three wait states and one that follows another at once
after four. The request reaches the core side and the acknowledge returns
within one APB cycle, the acknowledge then passes the APB side's two-stage
synchronizer, and an access that follows another first waits for the
previous acknowledge to fall through the same synchronizer. Each metastable
sample in that synchronizer adds one wait state. One in the core side's
synchronizer adds a core cycle, which still ends within the APB cycle. An
access therefore has at most four wait states on an idle bus and six after
another access.

An access to an unmapped address, including any address whose bits [1:0] are
not zero, and a write to a read-only register, ends with ``apb_pslverr``
high, read data 0 and no effect. A read of ``SNAPSHOT`` returns 0 without an
error.

=============  ============  ======  ========================================
Offset         Name          Access  Contents
=============  ============  ======  ========================================
0x000          ``ID``        RO      0x41485101
0x004          ``CONFIG``    RW      batch timeout
0x008          ``SNAPSHOT``  WO      counter snapshot command
0x100 + 4k     ``COUNTER``   RO      snapshot of counter k, k = 0 to 15
=============  ============  ======  ========================================

The fields of ``CONFIG`` are given below.

=======  ===========  =====  ===================================================
Bits     Field        Reset  Description
=======  ===========  =====  ===================================================
[15:0]   ``TIMEOUT``  64     core cycles that a batch stays open before it
                             closes. 0 acts as 1.
[31:16]  reserved     0      reads as 0, writes are ignored
=======  ===========  =====  ===================================================

A write of any value to ``SNAPSHOT`` copies all counters into their
snapshot registers in one core cycle, and ``COUNTER`` k then reads the copy
of counter k. The counters count on, so two reads of one snapshot always
agree. Events reach their counters a few core cycles late. A snapshot is
therefore exact once the block has had no port transfer and no open batch
for 16 core cycles before the write to ``SNAPSHOT`` starts. Otherwise an
event near the write is counted in this snapshot or the next.

5.2 Counters
------------

The counters are 32 bits wide, wrap, and are cleared together with their
snapshots by the core reset. Counters 8 to 15 sum an event over all slices,
and each can grow by up to ``SLICES`` in one cycle.

===  ====================  ======================================================
k    Name                  Counts
===  ====================  ======================================================
0    ``CAND_TAKEN``        candidates taken at both ingress ports, dropped ones
                           included
1    ``CAND_MALFORMED``    candidates dropped for a malformed distance
2    ``ABSENT_SLICE``      well-formed candidates, ray operations and results
                           of kinds 0 to 2 dropped for an absent slice
3    ``RESULT_INVALID``    results of kind 3
4    ``DISPATCHED``        records taken at the dispatch port
5    ``ISSUE_DROPPED``     entries dropped at the last issue stage
6    ``TIMEOUT_CLOSE``     batches closed by the timeout and not filled in the
                           same cycle
7    ``RESULT_TAKEN``      results taken at both result ports, dropped ones
                           included
8    ``INSERT``            candidates inserted into a list
9    ``CULL``              candidates culled at the effective bound (rule 3)
10   ``CAND_CLOSED``       candidates dropped for a closed or ended ray,
                           whatever their distance
11   ``RAY_OP_DROP``       opens and finishes dropped (rules 7 and 9, and a
                           second finish)
12   ``RESULT_DROP``       results dropped for a closed ray or a slot without
                           an outstanding result (rule 9)
13   ``PRUNE``             results that pruned at least one entry (one count
                           for each, however many entries it pruned)
14   ``ACCEPT``            entries that became the committed hit
15   ``COMMIT``            commits sent
===  ====================  ======================================================

A malformed candidate for an absent slice counts as malformed only, a
result of kind 3 for an absent slice counts in ``RESULT_INVALID`` only, and
an open for an absent slice counts in ``ABSENT_SLICE`` only, whatever its
t-max. A
result for a pruned slot or a cancelled offer frees the slot and is not
counted as dropped.

6 Resets
========

6.1 Core reset
--------------

``rst_n`` enters a two-stage synchronizer, which synchronizes both of its
edges, and then a short pipeline to the slices and the spine, arranged so
that the spine never leaves reset before a slice. Every core
register takes it as a synchronous reset. The list macros keep their
contents, but every ray starts closed, so nothing stored before the reset is
used again. The core reset has the effects below.

=================================  ============================================
Item                               State after core reset
=================================  ============================================
rays                               all closed
queues, landing buffers, batches   empty
cancel bits                        clear
``CONFIG``                         reset value (timeout 64)
counters and snapshots             0
APB domain                         not reset (section 6.3)
=================================  ============================================

The port handshakes follow the reset with the timing below, counted in
rising edges of ``clk`` after the change of ``rst_n``. Each count is one
higher when the synchronizer's first sample is metastable. The ready
outputs fall before the logic behind them enters reset, and a transfer
taken at the first three edges after ``rst_n`` falls (four when the
synchronizer's first sample is metastable) is lost in the reset.
The slices and the spine enter and leave reset at the same edge.

=========================================  ==================================
Event                                      Edge
=========================================  ==================================
south and result ready outputs fall        3rd after ``rst_n`` falls
slices and spine enter reset,              7th after ``rst_n`` falls
``dispatch_valid`` and ``commit*_valid``
fall
slices and spine leave reset               7th after ``rst_n`` rises
south and result ready outputs rise        7th after ``rst_n`` rises, so the
                                           first transfer is at the 8th
=========================================  ==================================

A core reset alone forgets every dispatched entry. A result for such an
entry that returns after the reset is dropped and counted while its ray is
closed, but it would be taken as the answer to a new entry once the ray ID
has been opened again. The shader scheduler and the traversal unit must
therefore be reset or drained together with the core reset.

6.2 APB reset
-------------

``apb_presetn`` enters a two-stage synchronizer in the APB domain and resets
the APB slave and its side of the handshake. ``apb_pready`` and
``apb_pslverr`` are low while the APB domain is in reset. The core domain is
not reset. Traffic goes on, and ``CONFIG`` and the counters keep their
values.

6.3 Pending APB access
----------------------

An APB access reaches the core-domain registers through a level request and
acknowledge handshake with held data. Each domain also synchronizes the
other domain's reset port. The APB side answers every access with an error
while it sees the core in reset, and the core side takes no request while it
sees the APB domain in reset. The outcome of an access that meets a reset is
given below.

=======================  ======================================================
Reset                    Outcome of a pending or new APB access
=======================  ======================================================
core alone               The access ends with ``apb_pready`` and
                         ``apb_pslverr`` high and ``apb_prdata`` at 0. A write
                         that the core had applied before the reset is undone
                         by the reset itself. Accesses that start while the
                         core is in reset end the same way, and so may one
                         that starts less than 4 APB cycles after ``rst_n``
                         rises.
APB alone                The access is abandoned without a response. A write
                         is applied once or not at all, depending on whether
                         the core side took the request before the APB reset
                         reached it. Reading ``CONFIG`` afterwards shows which.
both                     The access is abandoned, and the core registers
                         return to their reset values.
=======================  ======================================================

The APB slave starts an access on ``apb_psel`` alone. An access whose setup
phase falls while the APB domain is still in reset is therefore held with
wait states until the slave has left reset and any earlier acknowledge has
fallen, and then completes normally. An access whose ``apb_psel`` falls
before it has been answered, as when ``apb_presetn`` resets the master,
gets no response, so a following access never takes its answer.

6.4 Minimum reset lengths
-------------------------

Both clocks must run while either reset is asserted, because the reset and
handshake synchronizers are plain flop chains. Either clock may stop while
neither reset is asserted. An APB access then completes once both clocks
run again. A two-stage chain passes a
change of its input within three edges of its clock. With Tc = 0.847 ns and
Ta = 5 ns, the minimum lengths are derived as follows.

The core reset must outlast any request that the APB side still holds. The
APB side sees ``rst_n`` fall within 3 Ta and drops its request at the next
APB edge, within 4 Ta. The core side sees the request low 3 Tc later. The
core registers leave reset no earlier than 6 Tc after ``rst_n`` rises
(synchronizer and distribution), so ``rst_n`` must be low for at least 4 Ta
less 3 Tc (17.5 ns). Had it been shorter, the core could take the request
again after its reset while the APB side answered it with an error.

The APB reset must outlast the core's view of the request in the same way.
The APB domain clears its request within 4 Ta after ``apb_presetn`` falls,
and the core sees the request low 3 Tc later. The core takes requests again
2 Tc after it sees ``apb_presetn`` rise, so ``apb_presetn`` must be low for
at least 4 Ta + Tc (20.8 ns). Had it been shorter, the core could take a
request left over from before the reset.

The specification sets the minimum lengths below, above the larger need. In
scan shift mode, with both clocks at 10 ns, the same formula gives 60 ns.

======================  ===============================  ===========
Reset                   Minimum length at the port       Derived need
======================  ===============================  ===========
``rst_n``               4 Ta + 2 Tc (21.7 ns at speed)   17.5 ns
``apb_presetn``         4 Ta + 2 Tc (21.7 ns at speed)   20.8 ns
======================  ===============================  ===========

When both resets are asserted together, each must still meet its own
minimum, and they may be released in either order.

7 Latencies
===========

7.1 Prune latency
-----------------

The prune latencies that verification needs are given below. Cycle t is the
cycle in which the accept is taken at a result port, and the spine and the
owning slice are otherwise idle with ``dispatch_ready`` high.

===================================================  ==========================
Event                                                Cycle
===================================================  ==========================
last cycle in which an entry pruned by the accept    t+6
can be taken at the dispatch port
first cycle in which the testbench fails such a      t+8
dispatch (rule 10)
===================================================  ==========================

The derivation of t+6 is given in the Bytownite-AHQ specification,
section 5.2.

7.2 Commit latency
------------------

A ray's commit becomes due when the ray has been finished, or ended by a
terminate, and no slot of it is queued, offered, cancelled, dispatched,
pruned or held, with no offer outstanding (rules 7 and 8). At the ports the
commit therefore waits for two transfers: the ray's finish at the ``ray_``
port, which a ray ended by a terminate does not need, and the result at a
result port for the last of the ray's dispatched entries to return, the
terminate included.

The ``issued`` notification of an entry never sets the due cycle. It leaves
the last issue stage in the cycle in which the entry enters the dispatch
register or its queue, and is in the slice's notification register two
cycles later, or three through the station of row 0. The entry's result
reaches S0 no earlier than three cycles after the last issue stage, even
when it is taken at a result port in the first cycle in which
``dispatch_valid`` shows the entry, so S1 always finds the notification in
the ray's flops. A cancelled offer is different. When the ray's last offer
was cancelled, the commit is due only once the batch former has dropped
that entry at its last issue stage, after the entry's batch has closed and
reached the issue cursor (Bytownite-AHQ specification, section 4). The
ports do not show that cycle, and no bound is given for such a commit.

Cycle t below is the cycle of the transfer that makes the commit due. With
the owning slice otherwise idle and no other commit in flight,
``commit0_valid`` or ``commit1_valid`` rises with the commit in the cycle
given below, whatever ``commit0_ready`` and ``commit1_ready`` do, because an
empty port queue takes the commit whether or not its port is ready. Slices 4
to 7 lie in rows 2 and 3, whose input lanes and commit links pass a station.

===================================  ==============  ==============
Transfer that makes the commit due   Slices 0 to 3   Slices 4 to 7
===================================  ==============  ==============
result                               t+15            t+16
finish                               t+18            t+20
===================================  ==============  ==============

The count after a result runs as follows for slices 0 to 3.

======  ======================================================================
Cycle   Position of the commit
======  ======================================================================
t       result taken at the result port
t+1     in the result port register
t+2     in the slice's result register, S0 selects it
t+3     S1 reads the list word
t+4     S2 resolves the ray's last slot
t+5     S3 finds the commit due and raises the ray's commit request
t+6     round-robin pick among the slice's due commits, registered
t+7     S0 selects the commit and takes one of the slice's two commit credits
t+8     S1 reads the list word
t+9     S2 makes the commit and closes the ray
t+10    S3 reads the committed record
t+11    S4, record data out of the record bank
t+12    in the slice's commit link register, written into the slice's
        two-word buffer in the commit merge at the end of the cycle
t+13    round-robin choice of up to two slices, registered
t+14    the choice written into a port queue
t+15    ``commit0_valid`` or ``commit1_valid`` high
======  ======================================================================

A finish reaches S0 three cycles later than a result, at t+5, because it
passes the row buffer and the input lanes, so the commit request is raised
at t+8 and the commit is at the port at t+18. The station adds one cycle to
the commit link, and one more to the input lanes for a finish.

7.2.1 Bound under load
~~~~~~~~~~~~~~~~~~~~~~

Under load, and with the commit ports' ready inputs low in some cycles, a
bound is given for each of the two transfers. The commit is at a port
(``commit0_valid`` or ``commit1_valid`` high with it) no later than the
later of the two cycles below, where tr is the cycle of the ray's last
result and tf that of its finish.

======================  ======================================================
Transfer                Latest cycle of the commit at a port
======================  ======================================================
last result             tr + L + A a + r + 2 c + s
finish                  tf + L + A a + r + 3 c + s + i + q + 10 d
======================  ======================================================

L is the latency of the idle table for the transfer and the slice, and A is
5 for slices 0 to 3 and 6 for slices 4 to 7. Each term counts transfers at
the ports from a start cycle, given with the transfer's cycle as t, up to
the cycle in which the commit reaches a port. The terms are listed below.

=====  ==========  ==========================================================
Term   From cycle  Count
=====  ==========  ==========================================================
a      t-12        commits of other rays of the owning slice reaching a port
r      t-12        results for the owning slice taken at the result ports.
                   In the result bound one result of the ray taken in cycle
                   tr is left out.
c      t-12        commits of other slices reaching a port
s      t-12        cycles in which either commit port holds a commit with its
                   ready low
i      t-16        transfers for the owning slice taken at the
                   ``ingress0_``, ``ingress1_`` and ``ray_`` ports up to
                   cycle tf, the finish itself left out
q      t-12        results for other slices taken at the result ports
d      t-16        cycles before tf with a transfer at the south ports for a
                   slice other than the owning one, counted up to 3
=====  ==========  ==========================================================

A ray ended by a terminate needs the result bound alone. The finish bound
is not needed either when, before the ray's last result was taken, the
dispatch port has shown an entry of the owning slice whose candidate was
taken at the ports after the finish. The slice takes its input queue in
order, so the finish had passed S0 by then and the result made the commit
due.

The finish bound holds while no input queue of any slice waits at its head
from cycle tf-16 until the commit reaches a port. A head waits for a
candidate whose list is full (rule 4) and for an open of a ray whose commit
is due (section 4). Such a wait holds the shared row buffer, and with it
the finish, for as long as it lasts, so no bound is given for it. The
result bound needs no such condition, because commits go ahead of the
input queue in S0 and results do not pass the row buffer.

7.2.2 Derivation of the terms
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each term stands for a wait in the path of section 7.2, as follows.

=====  ======  ==============================================================
Term   Weight  Wait
=====  ======  ==============================================================
a      5 or 6  A slice holds two commit credits. A credit returns ten cycles
               after its commit was selected in S0, eleven through a
               station, once the commit merge takes the commit at once, so
               each commit of the slice ahead of this one holds it back by
               five or six cycles.
r      1       Results go ahead of commits and input entries in S0. The
               slice's commit pick holds its ray while S0 takes a result
               (specification, section 3.2), so each result costs the
               commit one cycle. Results taken from t-12 cover every result
               still in the eight-entry result queue at t, which drains one
               entry per cycle.
c      2 or 3  The merge places up to two commits per cycle, one on each
               port. Its choice of slices is registered, so the choice of a
               slice whose buffer has just emptied is lost for one cycle,
               and each commit of another slice costs at most two cycles.
               Such commits from t-12 on also delay the return of the owning
               slice's credits. For a finish each one also takes an S0 cycle
               of its own slice, which can hold a row ahead of the finish
               (term d).
s      1       A commit can wait in a port queue behind a commit whose port
               is not ready, and a slice's credit returns only once the
               merge has taken its commit.
i      1       The finish waits in the row buffer and in the input queue
               behind the owning slice's earlier transfers, and behind the
               open and the candidates of its own row (rule 1). Each takes
               an S0 cycle.
q      1       A row leaves the row buffer only when every slice that it
               names has an input credit. A slice that holds up a row misses
               a pop of its input queue only in a cycle in which S0 takes a
               result or a commit.
d      10      A row ahead of the finish that names another slice waits for
               at most three pops of that slice's input queue, after up to
               four cycles for the entries still on the input lanes to
               arrive, and a credit is used three cycles after its pop. At
               most three rows are ahead of the finish.
=====  ======  ==============================================================

8 Requests that meet
====================

The tables below give the outcome wherever two requests can meet on one
ray, slot, batch or register, as it is seen at the ports and registers.
Where the block fixes no order, the table says that the order is free, and
every outcome listed for it is correct. Rules are those of the
Bytownite-AHQ specification, section 2.2, and cycle t is the cycle in which
a transfer is taken at a port.

8.1 Rays
--------

The requests below meet on one ray ID.

================================  ============================================
Requests                          Outcome
================================  ============================================
two candidates for one ray in     both are taken as if in consecutive cycles,
one cycle                         ``ingress0_`` first. With equal distances
                                  the ``ingress0_`` candidate is earlier in
                                  list order and is offered first (rules 1
                                  and 2).
an open and candidates for one    the open is taken first, and the candidates
ray in one cycle                  go to the ray it opens. If the open is
                                  dropped because the ray is not closed, they
                                  go to the ray's present life.
candidates and a finish for one   the candidates are taken first, and the
ray in one cycle                  finish covers them.
an open for a ray that is open    the open is dropped and counted in
and has no commit due             ``RAY_OP_DROP`` (rule 9).
an open for a ray whose commit    the open waits at the head of its slice's
is due or still inside the slice  input queue, with the entries behind it,
                                  until the commit has left the slice, and
                                  then opens the ray (section 4). The old
                                  commit can still be waiting in the spine
                                  when the new life begins.
a finish for a ray that is        the finish is dropped and counted in
finished, ended or waiting for    ``RAY_OP_DROP`` (rule 7). Once the commit
its commit                        has left the slice the ray is closed, and a
                                  finish is dropped and counted the same way
                                  (rule 9).
a candidate after its ray's       not allowed of the traversal unit. The slice
finish                            inserts it while the ray still holds
                                  entries, and drops and counts it in
                                  ``CAND_CLOSED`` once the ray waits only for
                                  its commit.
a candidate for a ray with a      the candidate waits at the head of its
full list                         slice's input queue until a slot frees, and
                                  the entries behind it wait too. Once that
                                  queue is full, the ports take nothing for
                                  any slice until the slot frees (rule 4).
a result and a candidate or       the order is free, because the two take
finish for one ray in nearby      different paths. The committed hit is the
cycles                            same in either order. A terminate that has
                                  ended the ray first drops the candidate
                                  (``CAND_CLOSED``) or the finish
                                  (``RAY_OP_DROP``). An accept that commits
                                  first culls a candidate at or beyond it
                                  (``CULL``), and one that comes second prunes
                                  it, so the candidate may be dispatched in
                                  between.
a result and an open for one ray  the order is free. The open is dropped and
in nearby cycles                  counted, or, if a terminate has ended the
                                  ray first, it waits for the commit and then
                                  opens the ray.
================================  ============================================

8.2 Results, offers and cancels
-------------------------------

The requests below meet on one slot of a ray or on the ray's entry in the
batch former.

================================  ============================================
Requests                          Outcome
================================  ============================================
two results for one ray in one    ``result0_`` takes effect first. A second
cycle                             result for the same slot then finds it
                                  free, held or committed and is dropped and
                                  counted in ``RESULT_DROP``.
a result and ``issued`` for the   the notification always reaches the slice
ray's outstanding offer           first, so it never delays the commit
                                  (section 7.2).
an accept and a later entry of    the offer is withdrawn inside the slice. It
the ray whose offer has not left  never reaches the dispatch port, gets no
the slice                         notification and is not counted in
                                  ``ISSUE_DROPPED``.
an accept and a later entry of    the slice sends a cancel. The entry is
the ray in the batch former       dropped at the last issue stage and counted
                                  in ``ISSUE_DROPPED`` if the cancel reaches
                                  the batch former's upstream input register
                                  no later than the cycle in which the entry
                                  leaves that stage, and is dispatched
                                  otherwise. With the spine and the slice
                                  otherwise idle and ``dispatch_ready`` high,
                                  it is not taken at the dispatch port in
                                  cycle t+8 or later (rule 10, section 7.1).
a result for an entry whose       the result frees the slot and has no other
offer was cancelled, or that was  effect. It is not counted in
pruned after its dispatch         ``RESULT_DROP``. An ``issued`` that arrives
                                  after it only ends the wait for it.
a cancel and the ray's entry      the entry is dropped when it reaches the
waiting in a landing buffer       last issue stage.
a cancel after the ray's entry    the cancel has no effect. The slice receives
has left the last issue stage     ``issued`` and frees the pruned slot when
                                  the entry's result returns.
an outcome notification and an    the outcome is never lost. It is merged into
op on the same ray in nearby      the ray's list after any newer word, so the
cycles                            ray offers again and commits
                                  (Bytownite-AHQ specification,
                                  section 3.2).
a result that returns after a     dropped and counted while the ray is
core reset for an entry           closed, and taken as the answer to a new
dispatched before it              entry once the ray has been opened again,
                                  so it is not allowed (section 6.1).
================================  ============================================

8.3 Batches and dispatch
------------------------

The requests below meet on one batch, on the batch former's memories or on
its closed queue. The closing rule is given in the Bytownite-AHQ
specification, section 4.1. At most 24 of the 32 batches are open. A batch
is free when it is neither open nor closed, and a closed batch becomes free
in the cycle after the issue cursor reads its last record.

================================  ============================================
Requests                          Outcome
================================  ============================================
offers with one key from          each enters the batch in the order of the
several slices                    batch former's round-robin grant, and a
                                  batch that has 16 records closes. The order
                                  of the records of one batch at the dispatch
                                  port is free. Batches issue in closing
                                  order.
an offer with a new key while     the offer opens the lowest-numbered free
fewer than 24 batches are open    batch, and no batch closes because of it.
and one is free
an offer with a new key while     the offer opens the lowest-numbered free
24 batches are open and one is    batch, and the oldest open batch closes in
free                              the same cycle (displaced), so 24 stay
                                  open. The displaced batch keeps its records
                                  and issues in closing order like any closed
                                  batch. It is not counted in
                                  ``TIMEOUT_CLOSE``.
an offer with a new key while     the offer opens a free batch and the
24 batches are open, one is free  timed-out batch closes, so 24 stay open.
and one times out in the same     The oldest batch is not displaced. The
cycle                             timed-out batch is counted in
                                  ``TIMEOUT_CLOSE``.
an offer with a new key while no  the offer waits in the match stage, and the
batch is free (24 open and 8      offers behind it wait too, whatever their
closed, or fewer open and more    keys. Timeouts go on closing batches. The
closed)                           offer opens the first batch to become free,
                                  in the cycle after the issue cursor reads
                                  that batch's last record, and displaces the
                                  oldest open batch then if 24 are open.
an offer whose key matches a      the record joins the batch, and the batch
batch in the cycle in which that  closes with it.
batch times out
an offer whose key matched a      the offer is handled as one with a new key.
batch that closed (filled, timed  It opens a batch with its key, displacing
out or displaced) before the      the oldest if 24 are open, or waits while
record is written                 no batch is free. This is the case of the
                                  offer that follows one which displaced the
                                  batch it matched, and a closed and an open
                                  batch can then hold the same key.
the 16th record of a batch in     the batch closes once, as filled, and is
the cycle in which it times out   not counted in ``TIMEOUT_CLOSE``.
a batch that fills in the cycle   both close. The filled batch closes first
in which another times out        and issues first.
a fill and a displacement in one  cannot occur. A fill needs an offer whose
cycle                             key matches and a displacement an offer
                                  with a new key, and the match stage holds
                                  one offer.
several batches due in one cycle  they close one per cycle, the oldest first,
after a change of the timeout     and no batch is displaced in those cycles.
                                  A due batch closes within 24 cycles.
a cancel for a ray whose entry    as for any closed batch. The entry is
is in a displaced batch           dropped at the last issue stage if the
                                  cancel reaches the upstream input register
                                  no later than the cycle in which the entry
                                  leaves that stage (section 8.2). Closing a
                                  batch does not touch the cancel bits.
a displaced batch and the reads   no record is written into a batch after it
and writes of its banks           closes, so its records stay as they were
                                  until the cursor reads them in closing
                                  order. A write in the same cycle goes to
                                  the other bank. Once free, the batch can be
                                  opened and written from the cycle after its
                                  last read.
a batch write and an issue read   the write goes to the bank of the pair that
in one cycle                      the read is not using, so one offer and one
                                  dispatch fit in each cycle.
an offer whose batch has room     the offer waits in the match stage, with
only in the bank that the issue   the offers behind it, and is written in the
read must use                     first cycle in which the read uses the
                                  other bank or none. The read takes the bank
                                  that the offer cannot use whenever its own
                                  batch has records left in both banks.
cancels and results while         neither waits for the dispatch port.
``dispatch_ready`` is low
a core reset in mid-traffic       after the reset no batch is open or closed,
                                  and the closed queue, the landing buffers,
                                  the issue pipeline, the dispatch queue and
                                  the cancel bits are empty (section 6.1).
                                  Entries not yet taken at the dispatch port
                                  are lost, and those that had not left the
                                  last issue stage get no notification. The
                                  records left in the batch memories are
                                  never read.
================================  ============================================

8.4 Commits
-----------

Commits meet on the two commit ports.

================================  ============================================
Requests                          Outcome
================================  ============================================
commits from several slices in    up to two leave in one cycle, one on each
one cycle                         port. Which slice takes which port is not
                                  fixed, and the order of commits of
                                  different rays is free.
a commit that waits for its       the commit stays on its port until it is
port's ready                      taken (section 4). A commit queued behind it
                                  on the same port waits too, and later
                                  commits can leave on the other port
                                  meanwhile (section 7.2).
commits of two lives of one ray   when the ray was opened again before its
ID                                first commit was taken (section 4), the two
                                  commits can leave on different ports, and
                                  the second can be taken first while the
                                  first waits for its port's ready. A
                                  traversal unit that opens a ray only after
                                  its commit has been taken never sees this.
================================  ============================================

8.5 Registers
-------------

The requests below meet on a register. An APB access reaches the core
domain as one request at a time, so two APB accesses never meet each other.

================================  ============================================
Requests                          Outcome
================================  ============================================
a write to ``SNAPSHOT`` and       all 16 counters are copied at one core clock
counter events                    edge. An event is in every snapshot taken
                                  after it has reached its counter and in none
                                  taken before. No event is lost or counted
                                  twice, and the snapshot is exact under the
                                  condition of section 5.1.
a read of ``COUNTER`` after a     the read returns the new copy, because the
write to ``SNAPSHOT``             copy is taken before the write ends with
                                  ``apb_pready``.
counter events while ``COUNTER``  the read returns the copy, never the running
is read                           counter, and the counters count on.
a write to ``CONFIG`` and         a batch takes its timeout when it opens,
batches that are open or opening  from ``CONFIG.TIMEOUT`` as it stood three
                                  core cycles before. Batches already open
                                  keep their deadline. Every batch that opens
                                  after the write has ended with
                                  ``apb_pready`` takes the new value, because
                                  the core applies the write at least two APB
                                  cycles earlier. A batch that opens while the
                                  write is pending may take either value.
a read of ``CONFIG`` after a      the read returns the low 16 bits of the last
write                             write that ended without an error since the
                                  last core reset, or 64 if there was none.
an APB access and a reset         section 6.3.
port transfers and a core reset   section 6.1. A transfer taken at the first
                                  three edges after ``rst_n`` falls (four
                                  when the synchronizer's first sample is
                                  metastable) is lost.
================================  ============================================

9 Modes
=======

The block has two modes. In functional mode (``func``) both clocks run at
speed and ``scan_en`` is low. In scan shift mode (``shift``) ``scan_en`` is
high and both clocks run at 10 ns. Each chain holds at most 2,000 flops and
stays in one clock domain.
