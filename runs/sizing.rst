========================================
Run record: slice count from cell counts
========================================

The slice count ``SLICES`` was set from the first full-size synthesis and
placement of each level, against the specification's figure of about
270,000 placed cells. Both levels were built from the RTL of 22:13 to 22:17 UTC
on 2026-12-23, with the flow's own scripts (``make place-slice``,
``make place-top``).

Measured counts
===============

The counts below were read from each level's synthesis report and from the
placed DEF, with tap cells left out.

=================  ===========  =============  ===================================
Level              Synthesized  Placed         Note
=================  ===========  =============  ===================================
``ahq_slice``      28,437       32,302         5,804 registers, WNS +16.5 ps
spine (``ahq``)    40,741       80,009         31,000 rebuffers from a -98 ps repair
=================  ===========  =============  ===================================

Without the rebuffers of its first, failing repair the spine places about
49,000 cells, and it shrinks a little with fewer slices (fewer links, fewer
per-ray bits in the batch former).

Choice
======

The placed total for each legal count follows.

=======  ===================================  ====================
SLICES   Placed cells (estimate)              Distance from 270k
=======  ===================================  ====================
4        4 x 32.3k + 45k..60k = 174k..189k    81k..96k under
6        6 x 32.3k + 45k..70k = 239k..264k    6k..31k under
8        8 x 32.3k + 49k..80k = 307k..338k    37k..68k over
=======  ===================================  ====================

``SLICES`` = 6 comes nearest for every spine size in the range, and the
slices only grow with the clock tree and hold repair, which moves the count
with eight slices further over. The design is therefore built with six slices
in three rows of mirrored pairs, 64 SRAM macros and 768 rays. Ray IDs of slice
6 and 7 are absent, so they are dropped and counted (Bytownite-AHQ
specification, section 3). Eight stays the largest legal count, and the RTL
elaborates for 4, 6 and 8.

Measured with six slices
========================

The routed slice of run S7 holds 31,406 placed cells (24,560 synthesized),
after the RTL changes that followed the first runs, and the placed top of
run T5 holds 53,073 spine cells, both without taps. The block therefore has
6 x 31,406 + 53,073 = 241,509 placed cells, 28,500 under the specification's
figure. Eight slices of the same size would give about 8 x 31,406 + 58,000
= 309,000, 39,000 over, so six remain the nearer count. The top's clock tree
and routing will add to the spine.

Not checked
===========

The spine's count with eight slices is estimated from the first eight-slice
placement, not measured again on the present RTL.
