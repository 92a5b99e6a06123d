.. ============================================================================
.. top_taps.rst  Run record of the middle row's late slice taps
.. ============================================================================

=========================================
Run record: the middle row's slice taps
=========================================

On the routed top of the closing runs M2 and M3 the clock pins of slices 2
and 3, in the middle row, arrive 13.5 ps after those of the other four
slices. The tap spread of 14.0 ps passes its 20 ps limit, but it was 5.3 ps
on K6. This record traces the difference on the routed databases of M3 and
of K11, whose tap reports equal K6's, and tries three changes on M3's
placement (runs K13 to K15). The trials ran the committed clock-tree, route
and final stages with one thread, each with the one change named below, in
a folder outside the repository. The unchanged stages on the same placement
gave M3's layout and tap report again. K16 and K17 put the changes of K14
and K15 together and set the common delay again (section 5); K17's scripts
are in the flow since commit 45897d6.

1 Failing lines
===============

The tap report of M3 gives the following arrivals at SS, midway between
early and late (ps).

.. code-block:: text

   g_slice[0].u_slice/clk          386.7    412.5
   g_slice[2].u_slice/clk          400.1    426.4
   g_slice[3].u_slice/clk          399.6    425.8
   g_slice[5].u_slice/clk          386.1    411.7
   tap spread 14.0 ps (386.1 to 400.1)

2 Cause
=======

The branch to the middle row runs 102.6 um south from its split to the
turning repeater and back north to the row buffer, and the H-tree script
places the split, the turning repeater and the row buffer on the spine
middle. Three clock wires of about 100 um therefore share the M7 column at
x = 122.2 to 123.2 um between y = 200 and 302 um: the last trunk segment and
both legs of the middle branch. That column borders the busiest M7 part of
the spine. On M3 the router put other nets' M7 on the next track beside
89 um of the returning leg and 30 um of the outgoing one, against 14 and
0 um on K6 and at most 6.5 um beside any leg of the outer branches. The
neighbours are repair buffers' nets of spine signals, and the spine's M7
signal wire was about the same in both runs (8,120 and 8,244 um).

Every leg is 102 to 103 um of M7 with the same resistance, so only the
capacitance differs. The extracted loads are listed below (fF).

=========================  ================  ================  =============
Net                        K6                M3                of it coupling
                                                               in M3
=========================  ================  ================  =============
middle outgoing leg        15.0              18.3              7.1
middle returning leg       15.6              21.0              12.4
outer branch legs          12.6 to 14.1      13.5 to 14.5      0.3 to 3.6
=========================  ================  ================  =============

The table below sets each stage of the middle row's path against the mean
of rows 0 and 2, at SS (ps). The buffers slow with their load and their
input slew, which reaches 61 ps at the middle row buffer against 45 ps on
the outer rows. The middle row's local tree adds about 0.3 ps through its
net's load.

==================================  =====  =====
Stage                               K6     M3
==================================  =====  =====
port to split input                 -0.1   -0.1
split buffer                        +0.3   +0.9
split to turning repeater wire      +1.2   +2.9
turning repeater                    +1.5   +2.6
turning repeater to row buffer      +0.9   +4.9
row buffer                          +0.3   +2.1
row wire, tap and slice pin         +0.1   +0.1
total                               +4.1   +13.5
==================================  =====  =====

The wide-wire rule of the H-tree does not hold either leg apart from its
neighbours. It asks for double width and spacing on M6 and M7, but the
kit's width table for those layers allows 0.032, 0.16, 0.288 um and wider,
not the doubled 0.064 um. The router draws every M6 and M7 segment of the
tree's nets at the minimum width (each is written with TAPER in the routed
DEF, and extracts at 14.5 ohm/um), and the doubled spacing is not kept. The
clock tree stage's estimate still takes the doubled width, which puts its
tap arrival 31.5 ps earlier than the same tree at the minimum width.

3 Trials
========

K13 rebuilt the supply grid of K6 (M8 and M9 straps of 1.6 um every 10 um)
on M3's placement. K14 created the wide-wire rule with the doubled spacing
only. K15 placed the middle row's split, turning repeater and row buffer
3.24 um west of the trunk, which leaves both legs of the middle branch a
column of their own. The results are
listed below (SS, midway, ps).

=================================  ============  ============  ============  ============
Figure                             M3            K13           K14           K15
=================================  ============  ============  ============  ============
taps of rows 0 and 2               386.1-386.7   380.0-380.5   360.1-362.3   380.0-381.8
taps of the middle row             399.6-400.1   394.2-394.9   363.1-363.6   380.9-381.1
tap spread, SS and FF              14.0, 10.0    14.9, 10.7    3.4, 2.5      1.8, 1.1
middle legs (fF)                   18.3, 21.0    18.6, 18.3    15.1, 14.8    14.1, 14.7
next-track neighbours, middle      89, 30        54, 42        0, 0          0, 0
legs (um)
latest clock pin                   635.4         630.3         605.7         637.4
=================================  ============  ============  ============  ============

K13 kept the spread, so the supply grid of M2 and M3 is not its cause; the
grid delays every tap by about 6 ps. K14 held the spacing, but its estimate
then chose one delay stage fewer, and the whole clock ended 20 to 30 ps
earlier, so the common delay would have to be set again. K15 removed the
spread and needed one repair round at the final stage (setup +27.3 ps, hold
+3.4 ps, 0 violations in the flow's own report).

4 Not checked
=============

K13 to K15 are not committed. No flat, neighbour or sign-off check was
run on them, and each used M3's placement alone. Why the router left the
tracks beside the middle branch free on K6 but not on M3 was not found.
The latest pin of K15 lies on the head's branch, which the change does not
touch, and was not traced. Whether the estimate's doubled width explains
the 20.6 ps by which the routed latest register of M2 ended after the
estimate was not measured.

5 Fix (K16 to K18)
==================

K16 and K17 ran the committed clock-tree, route and final stages (``make
final-top``, four threads) on the placement of the release run R1, which
is M3's, with both changes: the middle row's split, turning repeater and
row buffer 1.5 cell pitches (3.24 um) west of the trunk, and the H-tree's
wide rule with the doubled spacing only. With the rule's width gone the
estimate takes the tree's wires with M6's capacitance per um, more than
the routed M7 nets extract, so three delay stages filled the aim of 625 ps
in the estimate (K16) and the routed clock came about 20 ps earlier than
estimated. K17 moved the aim to 650 ps, so that the loop took a fourth
stage. K18 is the project's flat checks on K17 (``make flat-timing
neighbour-timing clock-check`` and the cell checks), after ``make views-top
netlist-top``. A first attempt, made before those views, read R1's netlist
with K17's parasitics, and its parasitics item failed on 2,602 drivers in
every session. The figures are at SS, midway, in ps; the legs are the
middle branch's outgoing and returning legs.

=================================  ============  ============  ============
Figure                             M3            K16           K17
=================================  ============  ============  ============
delay stages                       4             3             4
taps of rows 0 and 2               386.1-386.7   355.5-356.4   378.4-381.3
taps of the middle row             399.6-400.1   357.8-357.9   380.3-380.4
tap spread, SS and FF              14.0, 10.0    2.5, 1.7      2.9, 2.1
middle legs (fF)                   18.3, 21.0    --            14.3, 13.9
next-track neighbours, every       up to 89      --            0
H-tree M7 net (um)
port registers                     599.3-635.4   569.9-595.1   595.1-626.9
latest clock pin                   635.4         600.9         626.9
flow final setup, hold             +22.5, +0.8   +31.0, +9.2   +30.8, +8.2
=================================  ============  ============  ============

Neither K16 nor K17 needed a repair round at the final stage. K18 passed
every check that it ran: flat setup +17.4 ps at SS, flat hold +28.8 ps at
SS and +5.9 ps at FF, the neighbour check's worst setup +27.2 ps and hold
+14.6 ps (FF), skew 61.2 ps, SLVT 10.55% and hold buffers 6.06% of the
cell area (the top's own 8.06%). Against R1 the flat setup margin fell from
23.7 to 17.4 ps and the flat FF hold margin rose from 1.8 to 5.9 ps; the
port registers lie 6 ps earlier on average (mean 606.1 against 612.1 ps).
The closing run M4 of commit 64d53e6 rebuilt the layout from committed
files (make_signoff.rst).

