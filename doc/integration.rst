.. ============================================================================
.. integration.rst  Notes for placing the block in the chip
.. ============================================================================

===============================
Bytownite-AHQ integration notes
===============================

1 Block
=======

Bytownite-AHQ is placed once in each ray-tracing core, between the traversal
unit to its south and the shader scheduler to its north. It is a hard
block of 244.944 x 699.84 um with two levels: the top, ``ahq``, and six
placements of the partition ``ahq_slice`` in three rows of pairs, whose west
copies are mirrored. The block routes signals on M1 to M7 and its power mesh on M8 and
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

The block's port delays are constrained against the mean clock arrival of
its own registers, and its neighbours are expected to launch and capture at
that arrival. On the routed block (run C7 of the Bytownite-AHQ runs table)
the core clock reaches the block's registers at the times below after the
edge at the ``clk`` pin.

=====================================  =================  =================
Arrival after the ``clk`` pin          SS (ps)            FF (ps)
=====================================  =================  =================
port registers, 799 of them            542.6 to 575.4     337.1 to 361.1
port registers, mean                   554.3              349.4
mean over the top's own clock pins     552.3              348.3
latest clock pin of the block          577.3              368.4
=====================================  =================  =================

The plan placed the port registers between 600 and 640 ps, next to the
neighbours' 640 ps, but the latest register of the spine's local trees
limits the common delay. The chip's clock should therefore reach the
neighbours' port registers about 555 ps (SS) after it reaches the ``clk``
pin. A neighbour clocked at 640 ps instead would take about 85 ps from the
block's input paths and give as much to its output paths, and an output of
the block could then change before the neighbour's hold window has closed.
The external delays below count from the neighbour's edge and are the part
of the 847 ps cycle that the neighbour owns.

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
not change before its own clock edge plus the 8 ps hold uncertainty. Flat
timing of both levels meets setup and hold in both modes (C7).

4 Clocks
========

The core clock is 1.18 GHz (847 ps) at SS, 0.63 V and 100 C, with 25 ps of
setup and 8 ps of hold uncertainty. Inside the block it is a scripted H-tree
on M6 and M7 from the ``clk`` pin to one tap buffer beside each slice clock
pin, with local trees for the spine's registers hung on the row taps. The
limits and the figures measured on the routed block (run C7, SS) are given
below. The structure of the tree is given in the Bytownite-AHQ
specification, section 7.

========================================  ==========  ==========
Figure                                    Limit       Measured
========================================  ==========  ==========
``clk`` pin to any flop or SRAM clock     640 ps      577.3 ps
pin
spread across the six slice taps          20 ps       6.2 ps
skew across the two levels                120 ps      70.3 ps
========================================  ==========  ==========

The APB clock is 200 MHz and asynchronous to the core clock, with a tree of
its own from ``apb_pclk``. In scan shift mode both clocks run at 10 ns.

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
in the slice's placement and the spine's chains in the top's placement,
which writes the chain report ``reports/scan_chains.txt`` of each level. The
RTL ties the ``scan_out`` bits low, so only the layout's netlists shift.

8 Hand-off views
================

The hand-off views are built by make from a clean checkout into the build
folder of each level, ``build/ahq_slice`` for the slice and ``build/ahq`` for
the top. Each level runs through clock tree, routing, extraction and a final
ECO stage on the routed database (``6_final``), and every view is written
from that database. Each corner's timing view is written in a session of
its own, because with several corners loaded the fast view would take the
slow clock-to-output. The timing views are written against the functional
SDC without ``set_driving_cell``, whose slow-corner driver would otherwise
be counted into every input arc. The views are listed below.

=========================  ======================  ==============================================
View                       Make target             File
=========================  ======================  ==============================================
slice LEF                  ``abstract-slice``      ``build/ahq_slice/ahq_slice.lef``
slice Liberty, slow,       ``abstract-slice``      ``build/ahq_slice/ahq_slice_slow.lib``,
typical and fast                                   ``_typical.lib``, ``_fast.lib``
slice netlist and SPEF     ``abstract-slice``      ``build/ahq_slice/ahq_slice.v``,
                                                   ``ahq_slice.spef``
slice GDS                  ``gds-slice``           ``build/ahq_slice/ahq_slice.gds``
slice DEF                  ``eco-slice``           ``build/ahq_slice/6_final.def``
top LEF                    ``views-top``           ``build/ahq/ahq.lef``
top Liberty, slow,         ``views-top``           ``build/ahq/ahq_slow.lib``, ``ahq_typical.lib``,
typical and fast                                   ``ahq_fast.lib``
top netlist and SPEF       ``views-top``           ``build/ahq/ahq.v``, ``ahq.spef``
top SDC as timed           ``views-top``           ``build/ahq/ahq.sdc``
top GDS                    ``gds-top``             ``build/ahq/ahq.gds``, with the slice merged
top DEF                    ``final-top``           ``build/ahq/6_final.def``
H-tree script                                      ``flow/top/htree.tcl``
H-tree tap report          ``cts-top``,            ``build/ahq/reports/htree_taps.rpt``
                           ``final-top``           (estimate, with the buffer places),
                                                   ``htree_taps_routed.rpt`` (routed)
constraints                                        ``constraints/ahq_func.sdc``,
                                                   ``ahq_shift.sdc``, ``ahq_slice_func.sdc``,
                                                   ``ahq_slice_shift.sdc``
=========================  ======================  ==============================================

The flat netlist is the top's netlist together with the slice's. The top
instantiates the module ``ahq_slice`` six times, and the slice's netlist
and SPEF belong in each of those places, as the project's flat timing
reads them. The slice budgets are the slice's port constraints of
functional and scan shift mode. The kit has no layout for the SRAM
macros, which stay empty cells in both GDS files. Every figure through an
SRAM rests on the kit's typical-only SRAM timing views and is an estimate.

The routed views above were made in the top's development build (runs T9
and T12 of the Bytownite-AHQ runs table). The build of the top in
``build/ahq`` from the committed scripts, and the whole sign-off of the
top, had not been run when these notes were written.
