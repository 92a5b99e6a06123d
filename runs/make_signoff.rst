.. ============================================================================
.. make_signoff.rst  Whole sign-off from a clean checkout
.. ============================================================================

===========================================
Run record: make signoff from a clean clone
===========================================

1 Run
=====

Run M1 cloned commit f84377e into an empty folder and ran ``make signoff``
there with an empty HOME, pinned to four cores, from 10:44 to 14:02 UTC on
2026-12-24 (3 h 18 min). The one command synthesized and laid out both
levels to GDS and their views, ran the floorplan checker, ``signoff run`` of
``ahq_slice`` and of ``ahq``, the project's own checks, both equivalence
checks, both scan-shift simulations and the four-state run. The make target
ended with exit status 0, because the only failed sign-off item is listed in
``signoff/pending``.

2 Results
=========

The verdicts and the figures that the README quotes are listed below.

.. code-block:: text

   SIGNOFF PASS ahq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  ir           0 of 2 items passed, 3686 s
           fail drop/VDD: 5.8444 % (at most 2.5), 40.9 mV at g_slice[3].u_slice (194.454, 302.4) [open: tool: ...]
           fail drop/VSS: 5.8769 % (at most 2.5), 41.1 mV at g_slice[5].u_slice (194.262, 507.6) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 6976 s
   PASS  drc          3 of 3 items passed, 8066 s
   SIGNOFF OPEN ahq (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   PASS  setup func slow              WNS 20.6 ps, TNS 0.0 ps, 0 violating endpoints (limit: slack >= 0)
   PASS  hold func fast               WNS 10.3 ps, TNS 0.0 ps, 0 violating endpoints (limit: slack >= 0)
   PASS  insertion slow               latest 577.3 ps at g_row[2].g_input_station.u_input_station.out_data[211]$_DFF_P_/CLK (limit 640 ps), late derated 618.5 ps
   PASS  skew slow                    70.3 ps, earliest 507.0 ps at g_slice[5].u_slice/u_sched.ray_room[369]$_SDFFE_PP0P_/CLK (limit 120 ps)
   PASS  tap spread slow              6.2 ps over 6 slice taps (limit 20 ps)
   PASS  hold buffer share            6.33% (limit below 7%): 2521.2 of 39830.0 um2 of standard cells, 6 slices and the top
   SCAN PASS ahq: 34 chains, 1913 shifts with the resets deasserted and 1913 asserted
   FOURSTATE PASS

=============================  ===================  ===================
Figure                         ``ahq_slice``        ``ahq``
=============================  ===================  ===================
verdict                        SIGNOFF PASS         SIGNOFF OPEN (ir)
setup, SS, func (ps)           +33.4                +34.0
hold, worst corner (ps)        +5.8                 +11.6
power (mW)                     90.8                 589.4
static IR drop                 0.27%                5.88% (tool item)
mutants caught                 86.7%, control 90%   90.0%, control 80%
router violations              0                    0
=============================  ===================  ===================

The final DEF and netlist of each level are the same byte for byte as those
of S10 and T14 in the working build, so the flow repeats exactly at four
threads. The GDS files differ, as each stream-out writes its own date into
the library header. The project's own checks gave the figures of C7
unchanged.

3 Not covered
=============

The top's static drop stays open as a fault of the check's model of a
hardened block (``signoff/pending``). The run took the layouts of S10 and
T14, so none of the clock-structure, script or batch-former changes that
followed f84377e is in it.

4 Closing run M2
================

Run M2 cloned commit 34043f8, the layouts of the new clock tree and of the
new supply grid (run records of the top's clock and of the top's supply
grid), into an empty folder and ran ``make signoff`` there with an empty
HOME, pinned to eight cores, from 18:38 to 20:58 UTC on 2026-12-24
(2 h 20 min). Two earlier starts, of commits 8d20e32 and 9efd292, were
stopped after their layouts, when the project's checks on those layouts
failed (runs P5 and P8). The top's final DEF of M2 is the same byte for
byte as that of P11, which was laid out beforehand from the same floorplan
and slice views.

.. code-block:: text

   SIGNOFF PASS ahq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  ir           0 of 2 items passed, 2420 s
           fail drop/VDD: 4.4133 % (at most 2.5), 30.9 mV at g_slice[1].u_slice (194.454, 97.2) [open: tool: ...]
           fail drop/VSS: 4.8529 % (at most 2.5), 34 mV at g_slice[5].u_slice (194.262, 507.6) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 5445 s
   FAIL  record       18 of 19 items passed, 0 s
           fail setup_slack_ns: 0.014255, recorded as 0.034044 (within 0.0169)
   SIGNOFF FAIL ahq (not signed off): 28 passed; failed: record; open: ir; not applicable: frozen, antenna, rebuilt, faults
   PASS  hold func fast               WNS 1.8 ps, TNS 0.0 ps, 0 violating endpoints (limit: slack >= 0)
   PASS  insertion slow               latest 635.4 ps at u_result_steer.result_ready$_SDFF_PP0_/CLK (limit 640 ps), late derated 675.9 ps
   PASS  neighbour hold func fast     worst 18.9 ps at dispatch_data[92], 0 of 782 ports failing (limit: slack >= 0)
   PASS  hold buffer share            6.07% (limit below 7%): 2411.9 of 39742.3 um2 of standard cells, 6 slices and the top
   PASS  top drop VSS         2.237% (limit 2.5%), 15.66 mV at M5 (168.612, 0.897)
   PASS  total drop VSS       2.503% (limit 3.0%), worst slice joint and the slice's own drop
   SCAN PASS ahq: 34 chains, 1913 shifts with the resets deasserted and 1913 asserted
   FOURSTATE PASS

The top failed the check of recorded figures, because ``runs/signoff.csv``
still held T15's figures and the new layout's setup slack at the top, with
the slices as timing views, is 14.3 ps against T15's 34.0 ps. The record
now holds M2's figures (commit 7133252), and M3 (section 5) repeated the
run on that commit. Every other check of the top passed but the static
drop, which stays open as the listed tool item. Every project check, both
equivalence checks, both scan-shift runs and the four-state run passed,
and ``make signoff`` ended with exit status 2 because of the record check.

==============================  ===================  ===================
Figure                          ``ahq_slice``        ``ahq``
==============================  ===================  ===================
verdict                         SIGNOFF PASS         SIGNOFF FAIL
                                                     (record), ir open
setup, SS, func (ps)            +33.4                +14.3
hold, worst corner (ps)         +5.8                 +3.9
power (mW)                      90.8                 589.6
static IR drop, sign-off        0.27%                4.85% (tool item)
static IR drop, own solve       --                   2.24% top, 2.50%
                                                     with the slice
mutants caught                  86.7%, control 90%   90.0%, control 90%
router violations               0                    0
==============================  ===================  ===================

The mutant figures of M2 come from the bench of 34043f8. The bench of
d873ff1 catches slice control mutant 107 as well (runs B14 and B15 of the
bench record).

5 Closing run M3
================

Run M3 cloned commit 7133252, which records M2's figures in
``runs/signoff.csv`` and carries the bench of d873ff1, and ran ``make
signoff`` the same way, pinned to fourteen cores, from 21:04 to 22:49 UTC on
2026-12-24 (1 h 46 min). Its final DEFs and netlists of both levels are the
same byte for byte as those of M2. It ended with exit status 0:

.. code-block:: text

   SIGNOFF PASS ahq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  ir           0 of 2 items passed, 1831 s
           fail drop/VDD: 4.4133 % (at most 2.5), 30.9 mV at g_slice[1].u_slice (194.454, 97.2) [open: tool: ...]
           fail drop/VSS: 4.8529 % (at most 2.5), 34 mV at g_slice[5].u_slice (194.262, 507.6) [open: tool: ...]
   SIGNOFF OPEN ahq (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   PASS  hold func fast               WNS 1.8 ps, TNS 0.0 ps, 0 violating endpoints (limit: slack >= 0)
   PASS  top drop VSS         2.237% (limit 2.5%), 15.66 mV at M5 (168.612, 0.897)
   PASS  total drop VSS       2.503% (limit 3.0%), worst slice joint and the slice's own drop
   SCAN PASS ahq: 34 chains, 1913 shifts with the resets deasserted and 1913 asserted

Every project check, both equivalence checks, both scan-shift runs and the
four-state run passed with the figures of M2. The mutants of the slice's
control draw rose to 19 of 20 with the new bench (95%), and the other
mutant figures are those of M2. The only open item is the top's sign-off
static drop, listed in ``signoff/pending`` as a fault of the command, for
which the project's own solve stands in.

6 Closing run M4
================

Run M4 cloned commit 64d53e6, the first with the clock tree of run K17
(the middle row's H-tree branch in a column of its own, the wide rule with
the doubled spacing only and the common delay's aim at 650 ps in the
estimate; record of the middle row's slice taps), and ran ``make signoff``
the same way, pinned to fourteen cores with an empty HOME, from 06:00 to
07:22 UTC on 2026-12-25 (1 h 22 min). The slice's final DEF is the same
byte for byte as that of R1 and M3, and the top's final DEF the same as
K17's. It ended with exit status 2:

.. code-block:: text

   SIGNOFF PASS ahq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  ir           0 of 2 items passed, 1439 s
           fail drop/VDD: 4.4133 % (at most 2.5), 30.9 mV at g_slice[1].u_slice (194.454, 97.2) [open: tool: ...]
           fail drop/VSS: 4.8529 % (at most 2.5), 34 mV at g_slice[5].u_slice (194.262, 507.6) [open: tool: ...]
   FAIL  record       18 of 19 items passed, 0 s
           fail setup_slack_ns: 0.041246, recorded as 0.014255 (within 0.0169)
   SIGNOFF FAIL ahq (not signed off): 28 passed; failed: record; open: ir; not applicable: frozen, antenna, rebuilt, faults
   PASS  setup func slow              WNS 17.4 ps, TNS 0.0 ps, 0 violating endpoints (limit: slack >= 0)
   PASS  hold func fast               WNS 5.9 ps, TNS 0.0 ps, 0 violating endpoints (limit: slack >= 0)
   PASS  neighbour hold func fast     worst 14.6 ps at dispatch_data[92], 0 of 782 ports failing (limit: slack >= 0)
   PASS  insertion slow               latest 626.9 ps at u_result_steer.result_ready$_SDFF_PP0_/CLK (limit 640 ps), late derated 666.9 ps
   PASS  tap spread slow              2.9 ps over 6 slice taps (limit 20 ps)
   PASS  hold buffer share            6.06% (limit below 7%): 2407.1 of 39724.2 um2 of standard cells, 6 slices and the top
   PASS  top drop VSS         2.237% (limit 2.5%), 15.66 mV at M5 (168.612, 0.897)
   PASS  total drop VSS       2.503% (limit 3.0%), worst slice joint and the slice's own drop
   SCAN PASS ahq: 34 chains, 1913 shifts with the resets deasserted and 1913 asserted
   FOURSTATE PASS

The top's sign-off setup slack, with the slices as timing views, rose from
+14.3 ps (M2, M3, R1) to +41.2 ps, and its hold slack from +3.9 to +7.3 ps.
The record check allows 2% of the period (16.9 ps) on a slack, so it
failed, as it did for M2 after T15. ``signoff run signoff/ahq.toml --only
bench,size,placement,routing,power,slack --record -j 14`` on M4's build
(07:31 to 07:47) renewed the top's figures in ``runs/signoff.csv``: setup
+41.2 ps, hold +7.3 ps, 589.56 mW (589.62 mW before), 11,473.9 um2 of
cells (11,492) and 1,235,029 um of wire (1,235,739); the constraint counts
and the slice's rows stayed. Commit 1b005a9 holds that file. Every other
check of both levels passed, and the project's checks, both equivalence
checks, both scan-shift runs and the four-state run passed with the
figures of K18 (record of the middle row's slice taps): flat setup +17.4
ps (functional) and +263.4 ps (scan shift), flat hold +28.8 ps at SS and
+5.9 ps at FF, neighbour setup +27.2 ps and hold +14.6 ps, latest clock pin
626.9 ps, skew 61.2 ps, tap spread 2.9 ps, SLVT 10.55% and hold buffers
6.06%. The static drop figures are those of M3, the own solve's
1.64% and 2.24% at the top included. The mutant figures are those of the
bench of 80f8dbf: the top caught 27 of 30 and 19 of 20 of its control draw
(95%), the slice 26 of 30 and 19 of 20. The release run M5 repeated the
run on commit 1b005a9 (release_1_1.rst).
