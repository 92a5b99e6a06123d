.. ============================================================================
.. top_clock.rst  Run record of the top's clock against the neighbours
.. ============================================================================

==================================================
Run record: the top's clock against the neighbours
==================================================

Runs K1 to K12 checked the routed top of T14 against a neighbour clock at
640 ps, rebuilt the top's clock tree so that the spine's trees end with the
slices' own trees and the port registers sit near that edge, and took out
the port margin of the layout flow. Each layout run copied the placed top of
T14 into its own build folder and ran ``make cts-top``, then ``route-top``,
``final-top``, ``views-top`` and ``tap-report`` with ``TOP_BUILD`` pointing
there and the slice of S8. Each check run is ``make own-checks`` on that
folder. Clock figures are midway between the early and the late arrival
unless marked late.

1 Neighbour check on T14 (K1)
=============================

The project's checks gained a flat check of every core-clock port against
the neighbours' edge (``make neighbour-timing``, ``scripts/neighbour_timing.tcl``).
It links both levels as the flat timing check does and moves each port's
delays onto the clock's ideal edge at the ``clk`` pin plus the neighbours'
arrival: 640 ps at SS, and at FF 640 ps scaled by the block's mean
insertion at FF over that at SS, which the SS session of the same mode
writes. The budgets are those of the specification, section 7.3 (4.0 ns in
scan shift), the minimum delays 0 ps, and the uncertainties and derates the
constraints' own. The slack at every port is judged, setup and hold, at SS
and FF in both modes. On the routed top of T14 it failed five of its eight
items:

.. code-block:: text

   FAIL  neighbour setup func slow    worst -18.3 ps at result1_data[13], 12 of 782 ports failing
   FAIL  neighbour hold func slow     worst -14.4 ps at dispatch_data[134], 60 of 782 ports failing
   FAIL  neighbour hold func fast     worst -22.8 ps at dispatch_data[46], 142 of 782 ports failing
   FAIL  neighbour hold shift slow    worst -14.4 ps at dispatch_data[134], 60 of 800 ports failing
   FAIL  neighbour hold shift fast    worst -22.8 ps at dispatch_data[46], 143 of 800 ports failing

The fast session of the check also failed once on its own, when run without
the slow session's mean (``FAIL  neighbour clock func fast  no mean
insertion at SS``).

2 Cause
=======

T14's port registers were clocked at 542.6 to 575.4 ps at SS, 65 to 97 ps
before the neighbours' edge. Inputs launched at 640 ps therefore lost that
much of their cycle, and outputs launched at about 560 ps changed before the
neighbours' edge plus the hold uncertainty:

.. code-block:: text

   322.0 ^ u_batch_former.u_issue.dispatch_data[46]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   385.9 ^ dispatch_data[46] (out)
   408.7   data required time (FF, neighbour edge 400.7 ps plus 8 ps)

The common delay could not move the registers later, because the head's
tree hung on the top row's tap and ended 246 ps after it, 31 ps after the
slices' own trees. The other local trees were matched to the head, so the
spine's registers sat about 30 ps after the slices' and the latest register
bound the common delay at two stages. The same 30 ps cost hold buffers on
paths from the slices into the spine and, flat, moved the constraints'
reference (the mean arrival) 20 ps earlier than the top saw alone, which
``flow/top/port_margin.tcl`` covered with 25 ps of input hold margin.

3 Fix
=====

The clock tree (``flow/top/htree.tcl``, ``flow/top/cts.tcl``) now gives the
head its own branch, which leaves the root ahead of the common delay and
runs up the spine beside the trunk with seven repeaters to the centre of
the head's registers. The row trees and the head's tree are matched to the
slice's own insertion (215.4 ps after the mean tap). The port registers of
each edge, found by the timer as the registers that meet a data port, and
the clock gates that clock them get a local tree of their own (south on the
row 0 buffer, north on the head branch). The common delay is added one stage
at a time while the latest register stays within 625 ps in the estimate,
and the port trees are matched last, so that their latest register ends
with the block's latest. The port margin is gone from the flow.

K2 (CTS only) hung the south port tree straight on the row 0 buffer, whose
longer wire put the row 0 taps 11 ps late (tap spread 11.1 ps); its root now
stands beside the row buffer. Its common delay was computed from the first
stage's delay, which drives the trunk, and took too few stages; stages are
now added and measured one at a time. K3 (CTS only) bounded the tree builder
at 15 ps instead of 30 ps. The row 1 tree came out 278 ps after the tap
instead of 212 ps and the south port tree 255 ps, so the bound stayed at
30 ps:

.. code-block:: text

   tree     sinks      first       mean       last   mean - tap   stages
   1         3911      579.3      597.3      606.9        278.1        0
   south      879      570.1      573.7      579.0        254.5        0

K4 matched the port trees to the mean like the others and routed without a
violation or ECO round. Its checks (K5) passed every item but one: the
dispatch outputs missed hold at FF against the neighbours' edge.

.. code-block:: text

   FAIL  neighbour hold func fast     worst -1.2 ps at dispatch_data[66], 5 of 782 ports failing

K6 matched the port trees to the latest register instead. It routed without
a violation (``route: 0 violations, setup 37.6 ps, hold -13.6 ps``) and one
ECO round repaired the hold (``final: 1 ECO rounds, 0 violations, setup
37.4 ps, hold 8.1 ps``). Its checks (K7) passed every item, flat hold at FF
with no offset among them:

.. code-block:: text

   PASS  hold func fast               WNS 10.3 ps, TNS 0.0 ps, 0 violating endpoints (limit: slack >= 0)
   PASS  neighbour setup func slow    worst 15.7 ps at dispatch_ready, 0 of 782 ports failing
   PASS  neighbour hold func fast     worst 18.6 ps at dispatch_data[33], 0 of 782 ports failing
   PASS  insertion slow               latest 620.0 ps at u_result_steer.taken1_reg$_SDFF_PP0_/CLK (limit 640 ps), late derated 660.5 ps
   PASS  tap spread slow              5.3 ps over 6 slice taps (limit 20 ps)
   PASS  hold buffer share            6.30% (limit below 7%): 2509.7 of 39807.6 um2 of standard cells, 6 slices and the top

Input port registers that sit later than the constraints' reference need
hold buffers on their inputs, so K8 and K9 split each port tree into one
for the registers that capture inputs, matched to the mean, and one for
those that launch outputs, matched to the latest. K8 classed a clock gate
by its own enable before its registers, which left the dispatch registers
on the input tree, and was stopped after its clock tree stage. K9 routed
without an ECO round and its checks (K10) passed, with the top's hold
buffers at 8.04% against K7's 8.89%. It widened the port-register window
to 53.9 ps, put the latest register at 632.4 ps and the tap spread at
12.2 ps, and left 2.5 ps of flat hold at FF, so the structure of K6 was
kept. K11 rebuilt the top from the placed database with the scripts as
they now stand, K6's clock tree among them, and K12 checked it. Both
repeated K6 and K7 figure for figure (final setup +37.4 ps and hold +8.1 ps
after one ECO round, port registers 595.1 to 620.0 ps, every check passed).

4 Figures before and after
==========================

The table below compares T14 and its checks C7 and K1 with K4 (K5) and the
kept structure K6 (K7). Tap and tree figures are from the tap report, the
others from the project's checks.

==================================  ====================  ====================  ====================
Figure                              T14 (C7, K1)          K4 (K5)               K6 (K7)
==================================  ====================  ====================  ====================
Port registers, SS (ps)             542.6 to 575.4        586.4 to 604.3        595.1 to 620.0
Port-register window, SS and FF     32.8 and 24.0         17.9 and 17.5         24.9 and 23.3
Latest clock pin, SS (ps)           577.3 (late 618.5)    620.0 (late 664.3)    620.0 (late 660.5)
Skew across the hierarchy (ps)      70.3                  51.4                  55.2
Tap spread, SS and FF (ps)          6.2 and 4.5           7.3 and 5.1           5.3 and 3.5
Spine and slice means, SS (ps)      552.3 and 521.2 to    592.3 and 582.8 to    590.8 and 579.0 to
                                    527.5                 590.2                 584.3
Flat setup, func and shift (ps)     +20.6 and +310.4      +21.2 and +209.5      +23.7 and +187.1
Flat hold, SS and FF (ps)           +25.6 and +10.3       +16.5 and +6.8        +31.3 and +10.3
                                    (port margin)         (no margin)           (no margin)
Neighbour check                     5 of 8 items fail     FF hold -1.2 ps       all pass
Router violations, ECO rounds       0, 1                  0, 0                  0, 1
Hold buffers, top (um2, share)      1,038.7, 8.97%        870.0, 7.64%          1,027.1, 8.89%
Hold buffers, whole design          6.33%                 5.93%                 6.30%
==================================  ====================  ====================  ====================

5 Not met or not checked
========================

The top's own hold buffers take 8.89% of its cell area in K6, above 7% if
that limit is read per level, while the whole design is at 6.30%. In K6 the
port registers sit 11 to 36 ps after the constraints' reference (the flat
mean of 584.2 ps), so their inputs need hold buffers against it. K9, with
the input port registers at the mean, had 8.04%. The port registers end 20
to 45 ps below the neighbours' 640 ps, because the latest register of the
head's tree lies 24 ps after its mean and 15 ps are kept for routing. The tap report reads the top with
the slice as its timing view, and the neighbour check judges ports only, not
the register-to-register paths behind them. Sign-off was not run on these
layouts, and the typical corner was not timed.
