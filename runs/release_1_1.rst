.. ============================================================================
.. release_1_1.rst  Run record of release 1.1
.. ============================================================================

========================
Run record: release 1.1
========================

Release 1.1 is the block as laid out in the closing run M4, with the top's
new clock tree (record of the middle row's slice taps), and the documents
and run records that describe it. Three runs were made for it on
2026-12-25, all in one clean clone of commit 1b005a9 with an empty HOME and
pinned to fourteen cores. Commit 1b005a9 adds to M4's commit 64d53e6 the
shared stage procedures of the flow, a make prerequisite of the top's
clock-tree stage and M4's figures in ``runs/signoff.csv``. The release
commit adds only documents and run records to 1b005a9, so every file that
the flow, the bench or the sign-off configurations read is the same as in
the runs.

=====  ===========  ===================================================  ==============
Run    Time (UTC)   Command                                              Result
=====  ===========  ===================================================  ==============
M5     07:55-09:11  ``make signoff``                                     exit 0
M6     09:11-09:33  ``signoff run signoff/ahq_slice.toml --release``     SIGNOFF PASS
M7     09:33-10:28  ``signoff run signoff/ahq.toml --release``           SIGNOFF FAIL
=====  ===========  ===================================================  ==============

1 Build and sign-off (M5)
=========================

M5 built every hand-off view of both levels from committed files (the
``make`` targets in the README), then ran the floorplan checker, the
sign-off of both levels, the project's own checks, both equivalence checks,
both scan-shift simulations and the four-state run, in 1 h 17 min. Its
verdicts were as follows.

.. code-block:: text

   SIGNOFF PASS ahq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  ir           0 of 2 items passed, 1288 s
           fail drop/VDD: 4.4133 % (at most 2.5), 30.9 mV at g_slice[1].u_slice (194.454, 97.2) [open: tool: ...]
           fail drop/VSS: 4.8529 % (at most 2.5), 34 mV at g_slice[5].u_slice (194.262, 507.6) [open: tool: ...]
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN ahq (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   PASS  setup func slow              WNS 17.4 ps, TNS 0.0 ps, 0 violating endpoints (limit: slack >= 0)
   PASS  hold func fast               WNS 5.9 ps, TNS 0.0 ps, 0 violating endpoints (limit: slack >= 0)
   PASS  neighbour setup func slow    worst 27.2 ps at dispatch_ready, 0 of 782 ports failing (limit: slack >= 0)
   PASS  neighbour hold func fast     worst 14.6 ps at dispatch_data[92], 0 of 782 ports failing (limit: slack >= 0)
   PASS  insertion slow               latest 626.9 ps at u_result_steer.result_ready$_SDFF_PP0_/CLK (limit 640 ps), late derated 666.9 ps
   PASS  tap spread slow              2.9 ps over 6 slice taps (limit 20 ps)
   PASS  hold buffer share            6.06% (limit below 7%): 2407.1 of 39724.2 um2 of standard cells, 6 slices and the top
   PASS  top drop VSS         2.237% (limit 2.5%), 15.66 mV at M5 (168.612, 0.897)
   PASS  total drop VSS       2.503% (limit 3.0%), worst slice joint and the slice's own drop
   SCAN PASS ahq: 34 chains, 1913 shifts with the resets deasserted and 1913 asserted
   FOURSTATE PASS

Every line that M5 printed with PASS, FAIL, INFO, OPEN, SCAN or FOURSTATE
equals M4's, apart from the check times and the top's verdict: with M4's
figures in ``runs/signoff.csv`` the record check passed, and the top ended
SIGNOFF OPEN instead of M4's SIGNOFF FAIL. Both equivalence checks ended
equivalent. The final DEFs, netlists, SPEF, LEF, the top's slow timing view,
the flat netlist and the routed picture of both levels are the same byte for
byte as M4's, so the flow's shared stage procedures of commit 374f8f0 built
the same layout. The merged GDS of the top differs from M4's only in the
dates of its library and structure headers (292 records). The top's
sign-off figures were setup +41.2 ps and hold +7.3 ps over all corners,
589.56 mW and 4.85% of static drop; the mutants caught were 90% of the top's
draw and 95% of its control draw, 86.7% and 95% at the slice.

2 Release sign-off (M6, M7)
===========================

The release runs judged M5's build with the release bars, under which no
item may be open, each into a folder of its own.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 990 s
           note: the deck ran on 44 of the die's 220 windows; --seed draws others
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ahq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  ir           0 of 2 items passed, 1589 s
           fail drop/VDD: 4.4133 % (at most 2.5), 30.9 mV at g_slice[1].u_slice (194.454, 97.2) [open: tool: ...]
           fail drop/VSS: 4.8529 % (at most 2.5), 34 mV at g_slice[5].u_slice (194.262, 507.6) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 3284 s
           note: the deck ran on 350 of the die's 1750 windows; --seed draws others
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL ahq (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The slice passes with the release bars (M6). The top fails on its static
drop alone (M7, exit status 1), the item that ``signoff/pending`` lists as a
fault of the command, because the release bars allow no open item. Every
other check of the top passed, the record check with M4's figures
included. Release 1.1 is therefore signed off at the slice and not at the
top, as release 1.0 was.

3 Contents
==========

The release holds the RTL and the models of the three SRAM macros, the
testbench with its reference model, generated scenarios and protocol
models, the constraints of both levels and modes, the layout flow of both
levels, the project's own checks, the sign-off configurations with the
specification's limits and the open items, the documents and the run
records. It holds no built file. ``make`` rebuilds the hand-off views that
the README lists, and ``make signoff`` rebuilds them and judges them as M5
did, in about 1 h 20 min on fourteen cores. The flow repeats exactly at its
fixed four threads, so a rebuild gives the same DEFs and netlists.

Against release 1.0 (release.rst) the release changes:

* the top's clock tree: the middle row's H-tree branch in a column of its
  own, the wide rule with the doubled spacing only, and the common delay's
  aim at 650 ps in the clock tree stage's estimate (Bytownite-AHQ
  specification, section 7.1). The slice taps spread by 2.9 ps instead of
  14.0 ps, the latest clock pin is 626.9 ps instead of 635.4 ps, the top's
  sign-off setup slack is +41.2 ps instead of +14.3 ps, and the flat setup
  margin is 17.4 ps instead of 23.7 ps;
* the bench's cancel sweep across slices at the end of the prune run, which
  catches the top's control mutant 107 (bench record, section 10);
* the flow's shared stage procedures and the make prerequisite named above,
  which build the same layouts;
* the recorded sign-off figures of the top in ``runs/signoff.csv``.

The slice's layout and views are the same as in release 1.0.

4 Open items
============

The open items of the release are those of ``signoff/pending``:

* The top's sign-off static drop reads 4.41% (VDD) and 4.85% (VSS) against
  2.5%, because the command draws each slice's whole current from 38 nodes
  on the line across the slice's middle. The project's own solve, with each
  slice's current at its own supply joints, reads 1.64% and 2.24% at the
  top and 1.90% and 2.50% with the slice's own drop, within 2.5% and 3%.
  M4, M5 and M7 read the same figures with the same version of the command
  as R1 to R3.
* The dispatch rate with four slices is 937 of the 950 records per 1,000
  cycles that the specification asks for (design review R6).

The README lists the weaknesses that no check fails, among them the thin
clock margins, the top's own hold-buffer share of 8.06% and the batch
former's issue rate with many keys and long timeouts.

5 Other windows of the rule deck
================================

The sign-off rule deck runs on a fifth of each die's 10 um windows, which
the command draws: 350 of 1,750 at the top and 44 of 220 at the slice in
M5, M6 and M7. Further draws of the slice ran on M4's build, whose slice
GDS differs from M5's only in header dates, with ``signoff run
signoff/ahq_slice.toml --only drc --seed N -j 1``, one core each:

=====  ====  ===========  =======  ===============  ======================
Run    Seed  Time (UTC)   Windows  Result           Stock markers, not
                                                    judged
=====  ====  ===========  =======  ===============  ======================
D1     2     06:13-07:01  44       PASS, 2,833 s    28,338 in 10 rules
D2     3     07:55-08:33  44       PASS, 2,246 s    27,786 in 10 rules
D3     4     08:33-09:32  44       PASS, 3,523 s    29,351 in 10 rules
D4     5     09:32-10:27  44       PASS, 3,321 s    28,621 in 9 rules
=====  ====  ===========  =======  ===============  ======================

Each draw passed its three items with no violation, in 44 windows of the
slice's 220. With M5's own draw that is five draws of 44 windows.

How many windows the draws share was not counted. The top was not drawn
again for this release; R4 drew 350 other windows of release 1.0's top,
whose layout differs from this one in the clock tree.

6 Not checked
=============

The release runs judged M5's build and did not build again. Neither M5 nor
the release runs changed ``runs/signoff.csv`` or any committed file; that
file holds the top's figures from the record run on M4's build, which M5
then matched. The trial layouts K16 and K17 are not part of the release, and
M4's build served only the further draws of section 5. The flat split of the
slice links between the top and the slice (Bytownite-AHQ specification,
section 7.4) was not measured again on this layout.
