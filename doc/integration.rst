.. ============================================================================
.. integration.rst  Notes for placing the block in the chip
.. ============================================================================

===============================
Bytownite-AHQ integration notes
===============================

1 Block
=======

Bytownite-AHQ is placed once in each ray-tracing core, between the traversal
unit to its south and the shader scheduler to its north. The chip
instantiates the module ``ahq`` with its default ``SLICES`` = 6, as a hard
block of 244.944 x 699.84 um (0.171 mm2, LEF class ``BLOCK``). Inside are the
spine and six placements of the partition ``ahq_slice`` in three rows of
pairs, whose west copies are mirrored. The block routes signals on M1 to M7
and its power mesh on M8 and M9, so no chip signal can cross it. Its ports,
registers and resets are specified in the Bytownite-AHQ interface document,
and the floorplan in the Bytownite-AHQ specification, section 6.

Figures in these notes name the run that made them, as listed in the
Bytownite-AHQ runs table. The routed block, its whole sign-off and the
project's flat checks on it are those of the closing run M4, one ``make
signoff`` of a clean clone of commit 64d53e6, with the clock tree of the
Bytownite-AHQ specification, section 7.1. The release run M5 of release 1.1
(commit 1b005a9) built the same layout byte for byte and gave the same
figures. Release 1.0 (runs R1 to R3, the layout of M2) had the earlier clock
tree, whose slice taps spread by 14.0 ps.

2 Pins
======

The 936 signal pins are grouped by neighbour as below. South and north pins
use the vertical layers M5 and M7, east pins the horizontal layers M4 and
M6, and neighbouring pins are at least one track apart. No pin lies under
the span of a supply strap that ends at the edge.

========================================  ======  ==========================================  ====
Interface                                 Edge    Position and layer                          Pins
========================================  ======  ==========================================  ====
``clk``                                   south   middle of the spine (x = 122.448 um), M7    1
``ingress0_``, ``ingress1_``, ``ray_``    south   within the spine, west of ``clk``           325
``commit0_``, ``commit1_``, ``rst_n``,    south   within the spine, east of ``clk``           350
``scan_``
``dispatch_``, ``result0_``,              north   x = 72.5 to 172.5 um, over the head logic,  177
``result1_``                                      west of the head macros
``apb_``                                  east    in the 10.8 um channel between slice rows   83
                                                  1 and 2 (y = 399.6 to 410.4 um)
========================================  ======  ==========================================  ====

The south pins take at most 52% of the M5 and M7 tracks in each half of the
spine, and the traversal unit's wiring must reach them within the spine's
40.176 um (x = 102.384 to 142.56 um).

3 Power
=======

The block is fed from the chip's bumps on M9 and drops through its own mesh
to the slices and the spine. It was designed for a bump grid of 50 um for
each rail, VSS offset by 25 um in x and y from VDD, and the two grids
centred on the block together in x and placed as low as the pads allow in
y. The lowest VDD row lies 8 um and the lowest VSS row 33 um above the south
edge, and the westmost VDD column 9.97 um from the west edge. Each bump is a
16 um pad over three or four M9 straps of its rail and feeds four points on
each. Only bumps whose pad lies inside the block feed it, which gives 70 VDD
and 70 VSS bumps. The feed points are listed in
``flow/top/power_sources.toml``. The straps are listed below.

=======  ==============  ==========  ==============================================
Layer    Width (um)      Pitch (um)  Use
=======  ==============  ==========  ==============================================
M8, M9   1.5             5           each rail, VDD and VSS 2.5 um apart, the M9
                                     straps placed so that each VDD bump lies
                                     midway between two of its rail, the
                                     lowest M8 strap VSS
M7       0.544           10.8        everywhere
M6       0.288           5.4         everywhere, joined to the slices' M5 straps
M5       0.12            5.4         spine strip and head only
M1, M2   rails                       rows of the spine strip and the head
=======  ==============  ==========  ==============================================

The block's share of static drop is 3% of the 0.7 V of the typical corner,
on which the drop is judged (21.0 mV), measured from the bumps, of which
2.5% (17.5 mV) is spent in the top and 0.5% (3.5 mV) in each slice. The drop
outside the bumps belongs to the chip. The sign-off runs of release 1.1's
layout (W1 and W2) gave 410.8 mW for the block with the workload's activity,
587 mA at 0.7 V, and 62.6 mW (89 mA) for each slice, with each SRAM counted
once at its model's power or its estimate, whichever is higher. The macro
figures in these are estimates, because the kit's macros have typical views
only. The drop is 0.21% (1.46 mV) inside a slice and, by the project's own
static solve of the top with each slice's current at its supply joints,
1.19% (VDD) and 1.61% (VSS, 11.3 mV) in the top, 1.39% and 1.82% (12.7 mV)
in all, at the south edge of slice 1 (W3, Bytownite-AHQ specification,
section 8). That leaves 8.3 mV of the block's 21.0 mV.

4 Clock arrival
===============

The core clock is 1.18 GHz (847 ps) at SS, 0.63 V and 100 C, with 25 ps of
setup and 8 ps of hold uncertainty. Inside the block it is a scripted H-tree
on M6 and M7 from the ``clk`` pin, with a common delay ahead of its first
split, one tap beside each slice clock pin and local trees for the top's
registers. The tree places every register as late as the 640 ps insertion
limit allows, and the port registers at the late end of the spread, so that
they meet neighbours clocked near 640 ps. The structure is given in the
Bytownite-AHQ specification, section 7.

The chip's clock should reach the neighbours' port registers 640 ps (SS)
after it reaches the ``clk`` pin. The table below gives the arrival of the
core clock at the block's registers after the edge at the ``clk`` pin, on
the routed block (run M4 of the Bytownite-AHQ runs table), midway between
the early and the late arrival.

=====================================  =================  =================
Arrival after the ``clk`` pin          SS (ps)            FF (ps)
=====================================  =================  =================
port registers, 799 of them            595.1 to 626.9     368.7 to 393.2
port registers, mean                   606.1              380.6
mean over all registers and SRAMs      583.8              362.9
latest clock pin of the block          626.9              393.2
=====================================  =================  =================

The limits and the other figures of the tree are as follows (M4, SS).

========================================  ==========  ==========
Figure                                    Limit       Measured
========================================  ==========  ==========
``clk`` pin to any flop or SRAM clock     640 ps      626.9 ps
pin
spread across the six slice taps          20 ps       2.9 ps
skew across the two levels                120 ps      61.2 ps
========================================  ==========  ==========

The APB clock is 200 MHz and asynchronous to the core clock, with a tree of
its own from ``apb_pclk``. In scan shift mode both clocks run at 10 ns.

5 Port timing
=============

The external delays below count from the neighbour's clock edge and are the
part of the cycle that the neighbour owns. They are constrained against the
mean clock arrival of the block's own registers (section 4).

=============================================  =========  ==========  ==========
Ports                                          Clock      Maximum     Minimum
                                                          (ps)        (ps)
=============================================  =========  ==========  ==========
``ingress0_``, ``ingress1_``, ``ray_``         ``clk``    340         0
``commit0_``, ``commit1_``                     ``clk``    380         0
``dispatch_``, ``result0_``, ``result1_``      ``clk``    425         0
``apb_``                                       APB clock  2,000       0
all ports, scan shift                          10 ns      4,000       0
=============================================  =========  ==========  ==========

Each input is timed as driven by a ``BUFx4_ASAP7_75t_L`` and each output
into 5 fF. With minimum external delays of 0 ps, a neighbour's output must
not change before its own clock edge plus the 8 ps hold uncertainty. Every
ready, valid and data output comes straight from a register. ``rst_n`` and
``apb_presetn`` are asynchronous and enter synchronizers, so they carry no
port budget and no hold check. Flat timing of both levels with extracted
parasitics meets setup at SS (+17.4 ps in functional mode, +263.4 ps in scan
shift mode) and hold in both modes (+28.8 ps at SS, +5.9 ps at FF), in
run M4.

Every core-clock port was timed flat across both levels against a neighbour
edge at 640 ps at SS, and at FF at 397.8 ps, which is 640 ps scaled by the
block's mean insertion at FF over that at SS (M4). Setup and hold pass at
every port in both modes at both corners. The worst slacks are listed below.

=======  ======  =======================================  =======================================
Mode     Corner  Setup                                    Hold
=======  ======  =======================================  =======================================
func     SS      +27.2 ps, ``dispatch_ready``             +39.6 ps, ``dispatch_data[92]``
func     FF      +199.6 ps, ``dispatch_ready``            +14.6 ps, ``dispatch_data[92]``
shift    SS      over 4 ns                                +39.6 ps, ``dispatch_data[92]``
shift    FF      over 5 ns                                +14.6 ps, ``dispatch_data[92]``
=======  ======  =======================================  =======================================

A neighbour whose clock arrives earlier than 640 ps gives the block's inputs
that much more time and takes as much from its outputs. One whose clock
arrives later takes time from the inputs and moves the outputs' hold
check later. The block's outputs hold against a neighbour edge up to
39.6 ps later than assumed at SS and 14.6 ps later at FF (M4). The block's
sign-off constraints reference the same external delays to the mean arrival
of its own registers (583.8 ps flat at SS in M4).

6 Resets
========

The block has two asynchronous active-low resets, ``rst_n`` for the core
clock and ``apb_presetn`` for the APB clock. Each is synchronized in its own
domain, and each domain also sees the other's synchronized reset. Both
clocks must run while either reset is low. Either clock may stop while
neither reset is asserted. An APB access then completes once both clocks
run again. Each reset must be held for its
minimum length, alone or together with the other, and the two may be
released in either order. The minimum lengths are listed below with
Tc = 0.847 ns and Ta = 5 ns, and their derivation is in the Bytownite-AHQ
interface, section 6.4.

================  =============  =============  ========================
Reset             Minimum        At speed       Scan shift (both 10 ns)
================  =============  =============  ========================
``rst_n``         4 Ta + 2 Tc    21.7 ns        60 ns
``apb_presetn``   4 Ta + 2 Tc    21.7 ns        60 ns
================  =============  =============  ========================

An APB reset alone leaves the core running. Traffic goes on, and
``CONFIG`` and the counters keep their values.

7 Core reset and the neighbours
===============================

A core reset forgets every open ray, every queued candidate, every batch and
every dispatched entry, while the neighbours keep theirs. The block's side
of the handshakes follows the reset as below, counted in rising edges of
``clk`` (each count is one higher when the synchronizer's first sample is
metastable).

=========================================  ==================================
Event                                      Edge
=========================================  ==================================
south and result ready outputs fall        3rd after ``rst_n`` falls
``dispatch_valid`` and ``commit*_valid``   7th after ``rst_n`` falls
fall, without a transfer
south and result ready outputs rise        7th after ``rst_n`` rises, so the
                                           first transfer is at the 8th
=========================================  ==================================

The neighbours must therefore do the following around a core reset:

- The traversal unit must treat every ray as closed after the reset. A
  transfer that it completes at the first three edges after ``rst_n`` falls
  (four when the synchronizer's first sample is metastable) is lost, and so
  is a commit that was shown but not taken. No commit comes for
  a ray opened before the reset, and each ray must be opened again before
  its next candidate.
- The shader scheduler must not take a dispatch that falls without a
  transfer as taken, and must return no result after the reset for a record
  dispatched before it. It is reset with the block, or it returns every
  such result before ``rst_n`` falls, or it discards them. A result for a ray
  that has been opened again would be taken as the answer to the new
  entry in the same slot and commit a hit that no shader has seen, and the
  block cannot tell it apart, because a result carries no epoch
  (Bytownite-AHQ design review, R17). A stale result that returns while its
  ray is still closed is dropped and counted in ``RESULT_DROP``.
- Software must write ``CONFIG`` again, which returns to its reset value
  (timeout 64), and count from zero, because the counters and their
  snapshots are cleared. An APB access that meets the core reset ends with
  ``apb_pslverr`` high, and so may one that starts less than 4 APB cycles
  after ``rst_n`` rises (Bytownite-AHQ interface, section 6.3).

8 Scan
======

The block has full scan with 34 chains (``SLICES`` x 4 + 10), each within
one clock domain and of at most 2,000 flops, shifted with ``scan_en`` high
and both clocks at 10 ns (100 MHz). Clock gates are held open while
``scan_en`` is high. The chains and their ports are listed below, with the
lengths of the chain reports of S8 and T14.

=============================  ====================================  ==============
Ports                          Chain                                 Flops
=============================  ====================================  ==============
``scan_in[4k+j]``,             chain j of slice k (k = 0 to 5,       1,442, 1,442,
``scan_out[4k+j]``             j = 0 to 3)                           1,442, 1,440
``scan_in[24]`` to ``[32]``,   nine chains of the spine's            1,656 to 1,657
``scan_out[24]`` to ``[32]``   core-clock registers
``scan_in[33]``,               the APB-domain registers, timed on    72
``scan_out[33]``               the APB clock
=============================  ====================================  ==============

The slice chains run from the top's scan ports to the slice and back
through buffers only, so they need no lockup latch. The slice chains are
stitched in the slice's placement and the spine's chains in the top's
placement, which writes the chain report ``reports/scan_chains.txt`` of each
level. The RTL ties the ``scan_out`` bits low, so only the layout's netlists
shift. The scan-shift simulation of the routed netlists passed on every
chain (Bytownite-AHQ runs table, S8 and T14).

9 Registers
===========

The APB port decodes a 12-bit byte address and answers every access with
wait states until the core domain has answered. Its map is listed below,
and the fields and counters are given in the Bytownite-AHQ interface,
section 5. An access to any other address, an address whose bits [1:0] are
not zero, or a write to a read-only register ends with ``apb_pslverr`` high,
read data 0 and no effect.

=================  ============  ======  ======================================
Offset             Name          Access  Contents
=================  ============  ======  ======================================
0x000              ``ID``        RO      0x41485101
0x004              ``CONFIG``    RW      batch timeout in core cycles, bits
                                         [15:0], reset value 64
0x008              ``SNAPSHOT``  WO      any write copies all counters
0x100 to 0x13C     ``COUNTER``   RO      snapshot of counter k at 0x100 + 4k
=================  ============  ======  ======================================

10 Hand-off views
=================

The hand-off views are built by make from a clean checkout into the build
folder of each level, ``build/ahq_slice`` for the slice and ``build/ahq`` for
the top. Each level runs through clock tree, routing, extraction and a final
ECO stage on the routed database (``6_final``), and every view is written
from that database. Each corner's timing view and each mode's SDC is written
in a session of its own, because with several corners loaded the fast view
would take the slow clock-to-output. The timing views are written against
the functional SDC without ``set_driving_cell``, whose slow-corner driver
would otherwise be counted into every input arc. The views are listed below.

=========================  ======================  ==============================================
View                       Make target             File
=========================  ======================  ==============================================
slice LEF                  ``abstract-slice``      ``build/ahq_slice/ahq_slice.lef``
slice Liberty, slow,       ``abstract-slice``      ``build/ahq_slice/ahq_slice_slow.lib``,
typical and fast                                   ``_typical.lib``, ``_fast.lib``
slice netlist and SPEF     ``views-slice``         ``build/ahq_slice/ahq_slice.v``,
                                                   ``ahq_slice.spef``
slice SDC of each mode     ``views-slice``         ``build/ahq_slice/ahq_slice_func.sdc``,
                                                   ``ahq_slice_shift.sdc``
slice budgets              ``budgets-slice``       ``build/ahq_slice/ahq_slice_budgets.sdc``
slice GDS                  ``gds-slice``           ``build/ahq_slice/ahq_slice.gds``
slice DEF                  ``eco-slice``           ``build/ahq_slice/6_final.def``
top LEF                    ``views-top``           ``build/ahq/ahq.lef``
top Liberty, slow,         ``views-top``           ``build/ahq/ahq_slow.lib``, ``ahq_typical.lib``,
typical and fast                                   ``ahq_fast.lib``
top netlist and SPEF       ``views-top``           ``build/ahq/ahq.v``, ``ahq.spef``
top SDC of each mode       ``views-top``           ``build/ahq/ahq_func.sdc``, ``ahq_shift.sdc``
flat netlist               ``netlist-top``         ``build/ahq/ahq_flat.v``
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

The flat netlist holds the top's netlist and the slice's in one file. The
top instantiates the module ``ahq_slice`` six times, and the slice's SPEF
belongs in each of those places, as the project's flat timing reads it. The
slice budgets give every slice port's budget link by link, how the cycle is
split between the top and the slice, and the clock arrival at the slice pins
that they assume, and they are derived in the Bytownite-AHQ specification,
section 7.4. The kit has no layout for the SRAM macros, which stay empty
cells in both GDS files. Every figure through an SRAM rests on the kit's
typical-only SRAM timing views and is an estimate.

The views in ``build/ahq`` are built from the committed scripts. The
release run M5 (the layout of M4, commit 1b005a9) signed off the slice and
left only the top's static drop at the slices open, a fault of the sign-off
command's model of a hardened slice that the project's own solve stands in
for. With the release bars the slice passes (M6) and the top does not (M7),
since those bars allow no open item. The block is not signed off.
