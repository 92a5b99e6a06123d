.. ============================================================================
.. top_route.rst  Run record of the top's clock tree, routing and GDS
.. ============================================================================

=====================================================
Run record: top-level clock tree, routing and GDS
=====================================================

Runs T6 to T14 took the placed top through the scripted H-tree and the local
clock trees (``make cts-top``), global and detailed routing
(``make route-top``), the ECO stage on the routed database
(``make final-top``), the GDS with the slice merged (``make gds-top``) and
the hand-off views (``make views-top``). T6 and T7 used the slice views of
the 108.0 x 194.4 um outline, and T8 to T14 the final slice views of S8
(102.384 x 194.4 um). Repair ran with the slow and fast corners loaded
together and a hold margin of 5 ps. Slack figures in this record are the
flow's own (extracted, setup worst at SS, hold worst at FF, the slice as its
Liberty view) unless a run of the project's checks is named.

1 Clock tree (T6)
=================

The first tree used a ``BUFx4_ASAP7_75t_L`` as the root of each local tree
and fed the SRAM clock pins straight from a leaf of the register tree. The
head's local tree then drove its root wire, 100 to 190 um long, from that
small buffer, and three SRAM clock pins of 25 fF shared one leaf, so the
SRAMs became the latest sinks. The common delay had been set from the tap
arrival alone, which put the latest register at 856.9 ps. The local roots
became ``BUFx12f_ASAP7_75t_L``, each SRAM got a buffer of its own driven from
two levels above the nearest leaf, and the common delay is now set last,
from the latest register that the local trees give. The clock tree stage
printed the first two lines below in T6 and the last two in T12.

.. code-block:: text

   htree: local trees matched to 276.0 ps after the tap
   htree: 4 delay stages, tap arrival 389.6 ps, latest register before them 856.9 ps
   htree: local trees matched to 246.4 ps after the tap
   htree: 2 delay stages, tap arrival 307.7 ps, latest register before them 554.7 ps

2 Routing (T7 to T9)
====================

T7 (03:31) routed in about one minute of detailed routing and left two
violations, both on the clock port. Its M7 pin was 0.064 um wide, a width
that M7's width table does not hold:

.. code-block:: text

   violation type: Width Table
           srcs: net:clk
           bbox = (128.0480, 0.0000) - (128.1120, 0.5120) on Layer M7

The pin now has the minimum width of 0.032 um. T7's extracted clock also
showed that routing adds about 40 ps to the latest spine register over the
clock tree stage's estimate (636.4 ps routed against 596.1 ps), so the
common delay now stops where the estimate reaches 595 ps.

T8 (03:53), the first run with the final slice, left one short on M6 at the
south edge between two port nets. A second router call and two rounds of
rerouting the two nets only moved it to other pins:

.. code-block:: text

   violation type: Short
           srcs: net:ingress0_data[125] net:ingress1_data[17]
           bbox = (119.7970, 0.0640) - (120.6190, 0.0960) on Layer M6
   route: 1 violations, setup 40.6 ps, hold 8.8 ps, 0 slew and 0 load limits over

The M7 supply straps start 0.369 um above the south edge, out of reach of
the pin placer's own check of slots under special wires, and it had put
eight M7 pins one track apart under the strap at x = 120.528 to 121.072 um.
Those pins could only be left sideways on M6 in the 0.3 um below the strap.
The pin placement (``flow/top/pins.tcl``) now keeps free of pins the span of
every M5 and M7 strap that ends within 1 um of the south or north edge, and
of every M6 strap near the east edge (583 slots). The reroute of knotted
nets was taken out again, because it never closed the short. T9 (04:15)
then routed without a violation, and one ECO round on the routed database
repaired its hold miss:

.. code-block:: text

   route: 0 violations, setup 19.5 ps, hold -2.9 ps, 0 slew and 0 load limits over
   final: ECO round 1, setup 19.4 ps, hold 10.4 ps, 0 slew and 0 load limits over

3 Sign-off checks on T9 and the port buffer
===========================================

``signoff run signoff/ahq.toml --only slack,electrical,clocks`` on T9, with
the build folders given as ``-D top_build`` and ``-D slice_build``, passed
slack (36 of 36 items, both modes, SS, TT and FF, the slice as its Liberty
view) and failed electrical on one item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 775 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   PASS  slack        36 of 36 items passed, 778 s
           note: timed by the project's Liberty views as given, not flat: ahq_slice

Repair at placement had taken away the port buffer of ``rst_n`` and joined
the port to its synchronizer flop. The placement stage now gives a buffer
back to every input port that repair left bare (``rst_n``, ``scan_in[24]``,
``scan_in[25]``) and keeps the input ports' own nets unchanged through the
later stages. The clocks item of this run is not recorded.

4 Tap delay (T10) and the last run (T12)
========================================

The spine's local trees end about 30 ps after the slices' own registers, so
paths from the slices into the spine need hold buffers (about 1,700 of them
on the landing buffers of the batch former). T10 (04:50) tried to close the
gap by delaying all six taps by two stages, so that slices and spine meet.
The routed tap spread grew from 7.4 to 15.7 ps, because the extra stages at
the spine edges put the row 1 taps 13 ps late, and the hold buffers of the
top fell only from 987 to 943 um2:

.. code-block:: text

   htree: local trees matched to 246.4 ps after the row, taps delayed by 2 stages to 316.1 ps
   tap spread slow 15.7 ps (375.6 to 391.3), fast 10.9 ps (213.1 to 224.1)
   final: 0 ECO rounds, 0 violations, setup 21.8 ps, hold 4.3 ps, 0 slew and 0 load limits over

T11 and T12 therefore match the local trees alone. In T12 the tree
builder's skew limit of 30 ps moved from ``flow/top/cts.tcl`` to the clock
tree stage's hook in ``tools/``, and nothing else changed. T12 needed no ECO
round:

.. code-block:: text

   groute: setup 3.9 ps, hold 9.6 ps
   route: 0 violations, setup 17.7 ps, hold 6.4 ps, 0 slew and 0 load limits over
   final: 0 ECO rounds, 0 violations, setup 17.7 ps, hold 6.4 ps, 0 slew and 0 load limits over

The same sign-off checks as in section 3 then passed on T12, the port
buffer included:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 896 s
   PASS  slack        36 of 36 items passed, 900 s
           note: timed by the project's Liberty views as given, not flat: ahq_slice

5 GDS
=====

The first stream of T9 placed the three mirrored slices one slice width
west of the die. KLayout resolves a relative LEF path from the DEF's folder
and skips a LEF that it cannot find without an error, so the slices were
placed by an empty outline. The stream script (``flow/top/gds.py``) now
takes the slice LEF by its full path and fails when a slice lies outside
the die. T12's GDS holds one top cell ``ahq`` of 244.944 x 699.886 um (pin
shapes reach 0.023 um past the die edge) and 504 cells, with the slice's
layout merged at all six places and the kit's empty SRAM cells:

.. code-block:: text

   gds: build/top-dev/6_final.def + build/top-dev/slice_views/ahq_slice.gds -> build/top-dev/ahq.gds, 504 cells,
        slice 102.384 x 194.400 um, empty: fakeram7_256x32 fakeram_256x128

6 Flat hold and the final build (T13, T14)
==========================================

T13 (06:02) built the top into its own build folder from the committed
scripts and gave the same database as T12 (setup +17.7 ps, hold +6.4 ps).
The project's flat checks on it (C6) repeated C5: setup +16.8 ps, and hold
at FF -9.9 ps on 21 input port registers (``ingress0_data`` and
``ingress1_data`` into ``u_ingress.port_cand0`` and ``port_cand1``,
``dispatch_ready`` into the batch former's issue queue). The SDC sets the
port delays against the mean clock arrival of the registers it sees. Alone,
the top sees only the spine's registers; flat, the slices' 34,692 clock
pins pull the mean 15 ps earlier at FF (334.0 against 349.3 ps) and 20 ps
at SS, because the spine's local trees end about 30 ps after the slices'
own trees. The reference of every input delay moves by that much, and the
input port registers lose that much hold.

The clock tree, routing and final stages now read ``flow/top/port_margin.tcl``
after the SDC, which takes the minimum input delays of the core inputs
25 ps earlier, so that repair holds them against the flat reference too.
Sign-off reads the SDC unchanged. T14 (06:12 in a trial folder, 06:19 in the
build folder, the same database) routed and needed one ECO round:

.. code-block:: text

   groute: setup 21.7 ps, hold 10.0 ps
   route: 0 violations, setup 21.7 ps, hold -7.5 ps, 0 slew and 0 load limits over
   final: ECO round 1, setup 21.0 ps, hold 4.0 ps, 0 slew and 0 load limits over

The hold figures here include the 25 ps margin on the inputs. The flat
checks on T14 (C7) then passed every item: setup +20.6 ps (func) and
+310.4 ps (shift), hold +25.6 ps at SS and +10.3 ps at FF in both modes.
The top's own hold buffers grew from 942 um2 (8.2%) to 1,039 um2 (8.97% of
its cell area); over the whole design they are 6.33%.

7 Figures before and after
==========================

The table below compares the first routed run with T12 and the final T14.
Tap and spine figures are the flow's (latest arrival at SS with the late
derate, the slice as its timing view).

==================================  ================  ====================  ====================
Figure                              T7 (old slice)    T12 (final slice)     T14 (port margin)
==================================  ================  ====================  ====================
Die (um)                            256.176 x 699.84  244.944 x 699.84      244.944 x 699.84
Placement WNS (ps)                  +59.7             +44.3                 +44.3
Global-route overflow               none              none                  none
Router violations                   2                 0                     0
Setup WNS, extracted (ps)           +10.4             +17.7                 +21.0
Hold WNS, extracted (ps)            +7.0              +6.4                  +4.0 (inputs with
                                                                            the 25 ps margin)
Slew and load limits over           0 and 0           0 and 0               0 and 0
Tap arrival, SS (ps)                339.9 to 347.8    342.9 to 348.3        341.0 to 347.4
Tap spread, SS and FF (ps)          8.0 and 5.2       5.3 and 3.8           6.4 and 4.3
Spine registers, SS (ps)            585.5 to 636.4    563.7 to 621.0        562.5 to 618.4
Hold buffers, top only              not counted       942 um2, 8.2% of the  1,039 um2, 8.97%
                                                      top's cells
Flat hold at FF (project's check)   --                -9.9 ps (C5)          +10.3 ps (C7)
Wire length (um)                    1,280,577         1,237,837             1,242,563
==================================  ================  ====================  ====================

8 Whole sign-off (T15)
======================

The whole sign-off run T15 (07:35, 73 minutes beside other runs) judged the
routed top of T14 with the slice views of S8 and ended with two failed
checks:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 1713 s
           fail drop/VDD: 5.8444 % (at most 2.5), 40.9 mV at g_slice[3].u_slice (194.454, 302.4)
           fail drop/VSS: 5.8769 % (at most 2.5), 41.1 mV at g_slice[5].u_slice (194.262, 507.6)
   FAIL  rtl          5 of 6 items passed, 2495 s
           fail registers: 528 of 14984 registers' next states differ from the RTL: u_counters.count_carry[0], ...
   PASS  drc          3 of 3 items passed, 4354 s
   SIGNOFF FAIL ahq (not signed off): 27 passed; failed: rtl, ir

Every other check passed: lvs, equiv, crossings, structure, electrical,
slack (setup +34.0 ps, hold +11.6 ps, the slice as its timing view),
clocks, routing, macros, power (589.4 mW with each slice at its own 90.8
mW), bench, coverage, gate-level simulation, mutants (27 of 30 and 16 of
20), levels and drc. Three configuration faults had been found by a first
whole run on T13, which was stopped once T14 existed: 17 APB inputs that
the slave does not read had no allow entry, the scan inputs into the slices
had no crossing entry in functional mode, and a shift-mode reset entry
matched nothing. They were mended in the configuration before T15.

The 528 registers of the rtl check all belong to the event counters
(``u_counters.count_carry``, ``count_high`` and ``frozen``). Synthesis moves
state between the registered carry, the high half and the snapshot of each
counter, so they do not match the RTL register by register, while the
equivalence checks prove the outputs equal. They are now listed as moved by
synthesis in the configuration, and the rtl check alone then passed on the
same layout (T16, 07:44):

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 155 s
   SIGNOFF PARTIAL ahq (not signed off): 1 passed; not run: lock, design, ...

The drop check draws each slice's whole current, about 130 mA, at the
nodes nearest the slice's middle. The M6-M7 vias on the line across the
middle of a slice row carry up to 7.8 mA each, while those 50 um away carry
under 0.1 mA, so the current enters the top grid along one line instead of
through the 1,330 to 1,368 M5-M6 joints of each supply that the grid has
over every slice. The top's own cells read at most 12.9 mV (1.84%) on VDD
and 11.5 mV (1.64%) on VSS in the same run. The item stays open as a fault
of the check's model of a hardened block (signoff/pending), and the
project's check of the slice joints (``make check-slice-feed``) stands in;
no drop figure with the current spread over the joints was measured.

9 Not checked here
==================

The flow's own timing loads the slow and fast corners in one session, which
was about 21 ps optimistic on setup against a run with one corner a session
(T9). Flat timing across both levels is in the record of the project's own
checks (own_checks.rst). The hold buffers take 8.97% of the top's own cell
area in T14, over the specification's 7% if that limit is read per level,
while the whole design is at 6.33%. The port registers are clocked at 543
to 575 ps (C7), below the 600 to 640 ps of the plan. The flow times the
functional mode only; the shift mode is timed by sign-off and by the
project's own checks.
