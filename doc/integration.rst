.. ============================================================================
.. integration.rst  Notes for placing the block in the chip
.. ============================================================================

===============================
Bytownite-AHQ integration notes
===============================

1 Block
=======

Bytownite-AHQ is placed once in each ray-tracing core, between the traversal
unit to its south and the shader scheduler to its north. It is a hard block
of 256.2 x 699.8 um with two levels: the top, ``ahq``, and six placements of
the partition ``ahq_slice`` in three rows of pairs, whose west copies are
mirrored. The block routes signals on M1 to M7 and its power mesh on M8 and
M9, so no chip signal can cross it. Its ports, registers and resets are
specified in the Bytownite-AHQ interface document.

2 Pins
======

The pins are grouped by neighbour as below. Pin counts are for ``SLICES`` =
6. South and north pins use the vertical layers M5 and M7, east pins the
horizontal layers M4 and M6, and neighbouring pins are at least one track
apart.

========================================  ======  ==========================================  ====
Interface                                 Edge    Position and layer                          Pins
========================================  ======  ==========================================  ====
``clk``                                   south   middle of the spine, M7                     1
``ingress0_``, ``ingress1_``, ``ray_``    south   within the spine, west of ``clk``           325
``commit0_``, ``commit1_``, ``rst_n``,    south   within the spine, east of ``clk``           350
``scan_``
``dispatch_``, ``result0_``,              north   over the head logic, west of the head       177
``result1_``                                      macros
``apb_``                                  east    in the 10.8 um channel between slice rows   83
                                                  1 and 2
========================================  ======  ==========================================  ====

The south pins take at most 52% of the M5 and M7 tracks in each half of the
spine, and the traversal unit's wiring must reach them within the spine's
40.2 um.

3 Timing at the ports
=====================

The block expects its neighbours' port registers to be clocked about 640 ps
after the chip's clock edge reaches the block's ``clk`` pin, and it places
its own port registers between 600 and 640 ps. The chip's clock must
therefore reach the ``clk`` pin aligned with the clock entry points of the
traversal unit and the shader scheduler. The external delays below are
measured from the neighbour's clock edge at 640 ps and are the part of the
847 ps cycle that the neighbour owns.

=============================================  =========  ====================
Ports                                          Clock      External delay (ps)
=============================================  =========  ====================
``ingress0_``, ``ingress1_``, ``ray_``         ``clk``    340
``commit0_``, ``commit1_``                     ``clk``    380
``dispatch_``, ``result0_``, ``result1_``      ``clk``    425
``apb_``                                       APB clock  2,000
all ports, scan shift                          10 ns      4,000
=============================================  =========  ====================

Each input is timed as driven by a ``BUFx4_ASAP7_75t_L`` and each output
into 5 fF. Minimum external delays are 0 ps, so a neighbour's output must
not change before its own clock edge at 640 ps plus the 8 ps hold
uncertainty. The block's clock tree has not been built yet, and the
insertion figures will be measured on the routed block.

4 Clocks
========

The core clock is 1.18 GHz (847 ps) at SS, 0.63 V and 100 C, with 25 ps of
setup and 8 ps of hold uncertainty. Inside the block it is a scripted H-tree
from the ``clk`` pin to one tap per slice, with at most 640 ps from the pin
to any flop or SRAM clock pin, at most 20 ps of spread across the slice taps
and at most 120 ps of skew across the two levels. The APB clock is 200 MHz
and asynchronous to the core clock. In scan shift mode both clocks run at
10 ns.

5 Power
=======

The block is fed from the chip's bumps on M9 and drops through its own M8
and M9 mesh and M7 and M6 straps to the slices and the spine. It was
designed for a bump grid of 50 um for each rail, VDD centred on the block
and VSS offset by 25 um in x and y, each bump a 16 um pad feeding eight
points on two M9 straps of its rail. That is 70 VDD and 52 VSS bumps over
the block. The block's share of static drop is 3% of 0.63 V (18.9 mV),
measured from the bumps, of which 2.5% is spent in the top and 0.5% in each
slice. The drop outside the bumps belongs to the chip.

The SRAMs are estimated at 184 mW (29 mW in each slice and 10 mW in the
spine head), which is 292 mA at 0.63 V before any logic power. The analysis
of the routed slice with the workload's activity gave 90.7 mW for a slice,
an estimate because the macros have typical views only. The top's power has
not been analysed yet.

6 Reset sequencing
==================

Both clocks must run while either reset is low. Each reset must be held
low for its minimum length, alone or together with the other, and the two
may be released in either order. Both reset ports are asynchronous and are
synchronized inside the block. The block's ready outputs toward the
traversal unit and the shader scheduler fall a few core cycles after
``rst_n`` falls, and a transfer that a neighbour completes in those cycles
is lost. The minimum lengths and the cycle counts are given in the
Bytownite-AHQ interface, section 6.

A core reset forgets the block's dispatched entries and open rays. The
shader scheduler and the traversal unit must be reset or drained together
with it, because a result returned after the reset for a ray ID that has
been opened again would be taken as the answer to a new entry. An APB reset
alone does not disturb traffic.

7 Scan
======

The block has full scan with 34 chains (``SLICES`` x 4 + 10), each of at
most 2,000 flops and within one clock domain, shifted at 100 MHz with
``scan_en`` high and both clocks at 10 ns. Each slice has four chains, which
run from the top's scan ports to the slice and back through buffers only, so
they need no lockup latch. The spine's ten chains follow, and the last of
them holds the APB-domain registers and is timed on the APB clock. Clock
gates are held open while ``scan_en`` is high. The slice chains are stitched
in the slice's placement. The spine's chains are stitched in the top's
placement, and until that is in place their ``scan_out`` bits are tied low.

8 Hand-off views
================

The hand-off views are built by make from a clean checkout. The slice runs
through clock tree, routing and extraction, and its views come from the
routed slice. The top's flow ends at placement, so its routed views do not
exist yet. The state of each view is given below.

=======================  =====================  ==================================================
View                     Make target            State
=======================  =====================  ==================================================
slice LEF                ``abstract-slice``     from the routed slice
slice Liberty, slow,     ``abstract-slice``     from the routed, extracted slice
typical and fast
slice GDS                ``gds-slice``          from the routed slice with the kit's cell layouts.
                                                The kit has no layout for the SRAM macros, which
                                                stay empty cells.
slice budgets                                   the slice port constraints of functional and
                                                scan shift mode
constraints                                     SDC of each level for functional and scan shift
                                                mode
placed top               ``place-top``          DEF of the placed top, from the slice views above
top LEF and Liberty                             not built yet
top GDS                                         not built yet (needs the top's routing)
flat netlist                                    not built yet
SPEF                                            not built yet for the top
H-tree script and tap                           not built yet (the top's clock tree is not built)
report
=======================  =====================  ==================================================

``make all`` builds the slice through GDS and its views, and the placed
top. ``make signoff`` adds the floorplan check, the slice's full sign-off
and the top's early checks, and then fails, because the top's clock tree,
routing, GDS and full sign-off are not run yet.
