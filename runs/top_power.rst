.. ============================================================================
.. top_power.rst  Run record of the top's supply grid
.. ============================================================================

==================================
Run record: the top's supply grid
==================================

Runs P1 to P12 mended the top's static drop at the south edge of the die.
P1 to P4, P9 and P10 are the project's own drop check (``scripts/ir_top.py``)
on the routed top of T14 with its supply nets replaced by those of each
candidate grid's power stage, with the power of T15 and S10, so that only
the grid differs between them. The other P runs are layouts of the top on a
candidate grid and the project's checks on them, each with four threads.
P5 to P7 used the slice views of S10 and the other layouts those of a clean
build, whose timing views differ from S10's by up to 0.12 ps.

1 Failing lines
===============

On the layout of T14 the top's drop at the slices' supply joints missed the
top's 2.5% at the bottom edge of slices 0 and 1 (Bytownite-AHQ
specification, section 8):

.. code-block:: text

   FAIL  top drop VDD         2.998% (limit 2.5%), 20.98 mV at M5 (168.804, 0.594)
   FAIL  total drop VDD       3.263% (limit 3.0%), worst slice joint and the slice's own drop
   FAIL  top drop VSS         6.268% (limit 2.5%), 43.87 mV at M5 (168.612, 0.897)
   FAIL  total drop VSS       6.533% (limit 3.0%), worst slice joint and the slice's own drop

2 Cause
=======

The VDD bump grid was centred on the die and the VSS grid moved 25 um north
and east of it, so the VSS grid lost its top row and its east column to the
die's edges. VSS had 52 bumps against 70 for VDD, and its lowest row stood
50 um above the south edge. The three register files along the bottom of
slices 0 and 1 draw about 50 mA of each slice's 130 mA within 40 um of that
edge, and the current reached them down M9 straps of 1.6 um every 10 um,
which alone dropped about 20 mV between y = 50 um and 10 um. Slices 2 to 5,
fed from bumps on all sides, read 2.40 to 2.52% on VSS, so the grid had no
margin elsewhere either.

3 Candidate grids
=================

Each row below is the worst slice joint of the top, and the total adds the
slice's own 0.27% (S10).

====  ====================================================  ========  ========  =========  =========
Run   Grid                                                  Top VDD   Top VSS   Total VDD  Total VSS
====  ====================================================  ========  ========  =========  =========
--    T14 as built (VDD grid centred, M8/M9 1.6 um at 10)   2.998%    6.268%    3.263%     6.533%
P1    both bump grids centred together, 70 bumps each       2.441%    4.479%    2.707%     4.745%
P2    P1 with M8 and M9 straps of 1.5 um every 5 um         1.592%    2.863%    1.858%     3.129%
P3    P2 with extra M7 pairs over the slices only           1.595%    2.845%    1.860%     3.111%
P4    P2 with M7 pairs every 5.4 um instead of 10.8 um      1.191%    2.246%    1.456%     2.512%
P9    P2 with the lowest M8 strap VSS, 2.4 um up            1.592%    2.409%    1.858%     2.675%
P10   P9 with the bump rows as low as the pads allow        1.639%    2.237%    1.905%     2.503%
====  ====================================================  ========  ========  =========  =========

The straps are 1.5 um wide because the deck asks 1.0 um beside a wire over
1 um wide. P3 put the extra M7 pairs into the slices' macro grid, to keep
the spine's M7 tracks free, but the grid generator made almost no vias from
them to M6 and M8 (5,602 M6-M7 vias against 11,700 in P4), so they carried
nothing. In P2 the worst point read 12.2 mV on M8 and 16.9 mV on M7 at the
die's edge, because the lowest VSS M8 strap stood 7.4 um up and the edge's
current ran down M7 to it. P9 starts M8 with a VSS strap under the VSS bump
rows, and P10 moves the rows down to 8 um (VDD) and 33 um (VSS) above the
south edge, the lowest that keeps each 16 um pad inside the die.

4 The grid with dense M7
========================

P4 was committed first (8d20e32). P5 placed, clocked, routed and finished
the top on it. It routed with 0 violations, but the project's checks failed
flat hold at FF:

.. code-block:: text

   FAIL  hold func fast               WNS -1.5 ps, TNS -2.3 ps, 3 violating endpoints (limit: slack >= 0)

The port budgets count from the register nearest the mean clock arrival.
The flat check takes that mean over all 49,608 sinks, slices included, and
the flow, like the top's sign-off, over the top's own registers. The top's
clock trees had ended later than the H-tree script's estimate, so the flat
reference was the earlier one, 345.7 ps against the flow's 361.6 ps (early
arrival at FF), and the flow read the result ports' inputs 16 ps better
than the flat check. A hold margin of 12 ps from P5's placement still
failed (P6, -2.3 ps), and 18 ps passed (P7, +2.6 ps), so 18 ps was
committed (9efd292). A clean build of that commit (P8, a ``make signoff``
stopped after its layouts) then failed two checks:

.. code-block:: text

   FAIL  hold func fast               WNS -10.6 ps, TNS -92.9 ps, 25 violating endpoints (limit: slack >= 0)
   FAIL  insertion slow               latest 644.3 ps at u_batch_former.u_rays.cancel[548]$_SDFF_PP0_/CLK (limit 640 ps), late derated 688.4 ps
   INFO  pins all                     49608 pins, mean 595.3 ps
   INFO  pins top                     14916 pins, 588.0 to 644.3 ps, mean 612.5 ps

The top's registers sat 17 ps after the mean of all sinks at SS, against
5.7 ps and less with M7 at 10.8 um. The clock routes on M6 and M7, and with
an M7 pair every 5.4 um its routed trees came out 15 to 25 ps later than the
estimate on which the script matches them to the slices. M7 therefore went
back to 10.8 um, the grid became P10, and the hold margin went back to
5 ps (3c63cb8, 34043f8).

5 Layout on the committed grid
==============================

P11 laid the top out on P10 from a clean build's floorplan and slice views
with the committed scripts, and P12 did the same with a hold margin of
18 ps. Both passed every project check:

==========================================  ========  ========  ========  ========  ========
Figure                                      K7 (K6)   P5/P7     P8        P11       P12
==========================================  ========  ========  ========  ========  ========
grid                                        T14's     P4        P4        P10       P10
hold margin of the flow (ps)                5         5 / 18    18        5         18
flat setup, SS, functional (ps)             +23.7     +12.6 /   +15.9     +23.7     +20.7
                                                      +6.3
flat hold, FF (ps)                          +10.3     -1.5 /    -10.6     +1.8      +2.3
                                                      +2.6
latest clock pin, SS (ps)                   620.0     630.1 /   644.3     635.4     636.1
                                                      631.9
skew (ps)                                   55.2      61.3 /    73.3      62.1      64.8
                                                      57.5
tap spread, SS (ps)                         5.3       11.5 /    6.8       14.0      11.9
                                                      12.9
neighbour check, worst hold at FF (ps)      +18.6     +9.3 /    +41.6     +18.9     +27.1
                                                      +13.0
hold buffers, whole design                  6.30%     5.73% /   6.34%     6.07%     6.76%
                                                      6.22%
==========================================  ========  ========  ========  ========  ========

P11 is the committed flow, and the closing run M2 repeats it
(runs/make_signoff.rst).

6 Not checked
=============

P1 to P4, P9 and P10 load the grid with T14's cells and T15's power. The
tap spread is 14.0 ps on P11 against 5.3 ps on K6, the taps of the middle
row arriving later than the others. It was traced after these runs to
coupling on the middle branch's M7 legs, not to the grid (run record of
the middle row's slice taps). The latest clock pin is 4.6 ps inside its
limit on P11, against 20 ps on K6, and flat hold at FF 1.8 ps, so the
margins that the clock structure left on K6 are mostly spent.
