==========================================
Run record: slice placement and routing
==========================================

Runs S1 to S7 of the runs table took the slice ``ahq_slice`` from its first
full-size placement to a clean route and a whole sign-off run. Every run used the flow's own scripts
(``make place-slice``, ``make route-slice``) at the slow corner with 5%
derates and 25 ps setup uncertainty.

1 First placement (S1)
======================

The first placement missed 847 ps by 515 ps, with 1,053 failing endpoints.
The worst paths started and ended in the round-robin selection of the next
ray to offer and to commit, which was one ripple chain of about 55 gates
over 128 rays. Because synthesis relaxes the whole clock once one path is
out of reach, every other path (the S2 update included) was built slow
too. The report showed, per endpoint group:

.. code-block:: text

   slack (ps)  failing  endpoint group
   -514.9      4        u_sched.offer_ray[*]
   -425.4      4        u_sched.commit_ray[*]
   -312.7      4        u_pipe.s3_candidate_room[*]
   -258.0      325      u_pipe.s3_word[*]

The selection was rewritten as a log-depth arbiter (groups of eight with a
prefix over the groups), and the record access slot was registered one
stage later. The next placement (S2) met timing with +4.7 ps.

2 Outline (S2, S3)
==================

S2 placed the slice at 64.2% utilization in the planned 99.36 x 194.4 um
outline, above the 62% target before the clock tree and hold repair. The
outline was widened to 108.0 x 194.4 um (50 by 90 steps of 2.16 um, so the
mirrored copies land on the M4 tracks at the top). The derivation is
(7,303 um2 of macros + 4,898 um2 of placed cells x 1.15 growth to routing)
/ 0.62 = 20,860 um2 of core, in the Bytownite-AHQ specification, section 6.
S3 placed at 58.5% with +16.5 ps.

3 Routing (S4, S6)
==================

The first route (S4) finished with no router violation, setup +16.4 ps and
hold +6.5 ps on extracted parasitics. After the last RTL changes the route
of 00:53 (S6, the RTL of commit 6cb2665 with the flow scripts of commit
a85844b) ended with these lines of ``logs/5_route.log``:

.. code-block:: text

   [INFO DPL-0001] Placed 49449 filler instances.
   [INFO RCX-0045] Extract 32627 nets, 577349 pieces of metal, 0 ccs
   worst slack max 22.7
   worst slack min 7.9
   tns max 0.0
   Design area 12118 um^2 59% utilization.
   route: 0 violations, setup 22.7 ps, hold 7.9 ps, 0 slew and 0 load limits over

4 Whole sign-off (S5, S7)
=========================

The first whole sign-off run of the routed slice (S5, 23:25) passed 21
checks. Its bench failed on the workload's ingress rate (1,849 of 1,900),
which also kept coverage, mutants, power and IR from running, and gate-level
simulation stopped on two batch-former assertions that judged state before
the reset had acted. The assertions were removed from the RTL (their
properties stay checked in the unit's own harness), the slice's S0 order was
changed for the ingress rate, and the electrical check then failed on the
``scan_en`` buffer tree (0.327 ns against 0.32 ns on 12 pins), because case
analysis kept repair off it. The flow now frees ``scan_en`` from case
analysis during repair.

S7 (01:24, commit a85844b) passed 26 checks and failed one. The command's
summary read:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1096 s
           fail all: 66.667 % (at least 85), 20 of 30 caught (0 others proved equivalent, 1 set aside)
   PASS  power        3 of 3 items passed, 1203 s
   PASS  ir           2 of 2 items passed, 1319 s
   figures: bench_ingress_rate=1910 bench_dispatch_rate=987 bench_result_rate=1995 ... power_mw=90.731
            period_ns=0.847 setup_slack_ns=0.032988 hold_slack_ns=0.00514 timed_endpoints=256
   SIGNOFF FAIL ahq_slice (not signed off): 26 passed; failed: mutants

Its other figures: clock arrival 219.6 ps at SS, skew 24.7 ps, clock slew
33.5 ps, port skew 9.6 ps, static IR drop 0.27% (1.86 mV, within the
slice's 0.5% share), utilization 58.6%. The mutant survivors are per-ray
decodes and the notification-request flops of ``ahq_offer_sched``, which the
top bench reaches for a few rays only; they are listed in signoff/pending.

5 Outline at 62% and repair on extracted wires (S8, S9)
=======================================================

The outline was fixed from S7's routed area: 12,113 um2 of cells, taps and
macros at 62% needs a core of 19,537 um2, so the slice became 102.384 x
194.4 um (the derivation is in the Bytownite-AHQ specification, section 6.1).
The flow at that outline placed at 60.2% with +0.8 ps, built its tree at
212.1 to 228.4 ps, and routed with no router violation, but two nets came out
over the slew limit once extracted:

.. code-block:: text

   _25487_/A        320.00  348.39  -28.39 (VIOLATED)   BUFx2_ASAP7_75t_R, 31.7 fF, one load
   rebuffer6958/A   320.00  335.07  -15.07 (VIOLATED)   INVx2_ASAP7_75t_SL, 33.4 fF, one load

Both are single-load nets of about 35 um along the south edge whose drivers
timing repair had sized down after the slew repair. A second slew repair at
global route found nothing, because the estimate priced them within the
limit. A new stage (``flow/slice/eco.tcl``, database 6_final) therefore
repairs slew, setup and hold on the extracted wires, takes the wires off
every net of a new, moved or resized cell, and routes those nets again:

.. code-block:: text

   eco: 756 cells new, moved or resized, 1507 nets to route again
   final: 0 violations, setup 24.0 ps, hold 8.3 ps, 0 slew and 0 load limits over

The whole sign-off run S9 (04:09, on the working tree after commit 74dc7e5)
passed every layout check: placement, grid, structure, lvs, equiv, rtl,
crossings, electrical, slack, corners, routing, macros, power, ir, drc,
clocks and sdc. Its figures were setup +33.4 ps, hold +5.8 ps, power
90.8 mW, IR drop 0.27%, utilization 62.05% and 32,344 placed cells. Its
bench, coverage and gate-level simulation failed, and its mutant figure
(26 of 30) is not taken as a result, because the run read testbench scenario
files that were being rewritten at the time (``unknown scenario command:
apb_chain 6``). Those checks are run again on the finished testbench.

6 Figures before and after
==========================

The table below compares the first slice run with the last two.

=================================  ===========  ==========  ==========
Figure                             S1           S7          S9
=================================  ===========  ==========  ==========
Outline (um)                       99.36        108.0       102.384
Setup WNS (slow, ps)               -514.9       +33.0       +33.4
Setup TNS (ns)                     -76.6        0           0
Hold WNS (ps)                      --           +5.1        +5.8
Router violations                  --           0           0
Utilization                        --           58.6%       62.05%
=================================  ===========  ==========  ==========

7 Not checked here
==================

The slice is timed alone with its clock pin as the root, so the top's clock
tree and flat timing across both levels are not in these runs, and hold at
+5.1 ps leaves little room for the 4 to 6 ps that flat timing can take. The
macros' Liberty is typical-only, so every macro arc, and the macros' share
of power and IR drop, is an estimate.
