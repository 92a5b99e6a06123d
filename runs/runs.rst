.. ============================================================================
.. runs.rst  Table of layout and sign-off runs
.. ============================================================================

==================
Bytownite-AHQ runs
==================

1 Runs
======

Each row below is one run of the flow or of the sign-off command, on
2026-12-23 and 2026-12-24 (times in UTC). WNS and TNS are setup at the slow
corner with 5% derates and 25 ps uncertainty, hold is the worst hold slack
over the corners that the run timed, overflow is from global routing, DRC
is the router's violation count, and area is the standard-cell area. A dash
means that the run did not produce the figure. Rows S5 and S7 are whole
sign-off runs of the slice on extracted parasitics; S4 and S6 are the flow's
own reports after routing (S4 on the router's wire estimate); top rows are
placement estimates with an ideal clock and the slice's timing view, and
T5's hold is that placement's. S6's global route left 85 gcell edges over
their adjusted capacity by 143 tracks in all, each with free physical
tracks, and detailed routing finished with no violation. S7 ran on commit a85844b, and its figures are
in signoff.csv; the earlier runs used the working tree between the commits
named in their records. The record named in the last column gives each
run's cause, fix and report lines.

===  =====  =========  =========  ========  ========  =========  ========  ===  ==========  =================
Run  Time   Level      Stage      WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC  Area (um2)  Record
===  =====  =========  =========  ========  ========  =========  ========  ===  ==========  =================
S1   22:08  ahq_slice  placement  -514.9    -76.6     --         --        --   --          slice_flow.rst
S2   22:11  ahq_slice  placement  +4.7      0         --         --        --   --          slice_flow.rst
T1   22:15  ahq (8)    placement  -97.8     -2.8      --         --        --   --          top_placement.rst
S3   22:17  ahq_slice  placement  +16.5     0         --         --        --   --          slice_flow.rst
S4   23:20  ahq_slice  route      +16.4     0         +6.5       --        0    --          slice_flow.rst
S5   23:25  ahq_slice  sign-off   +40.6     0         +6.5       --        0    4,686       slice_flow.rst
T2   23:55  ahq (6)    placement  -82.3     -0.2      --         none      --   --          top_placement.rst
B1   00:05  ahq        bench      --        --        --         --        --   --          bench.rst
T3   00:19  ahq (6)    placement  +54.5     0         --         --        --   --          top_placement.rst
T4   00:50  ahq (6)    placement  +47.9     0         --         none      --   --          top_placement.rst
S6   00:53  ahq_slice  route      +22.7     0         +7.9       85 edges  0    --          slice_flow.rst
T5   01:13  ahq (6)    placement  +59.7     0         +5.6       --        --   --          top_placement.rst
S7   01:24  ahq_slice  sign-off   +33.0     0         +5.1       --        0    4,668       slice_flow.rst
S8   03:25  ahq_slice  final      +24.0     0         +8.3       126 edges 0    --          slice_flow.rst
S9   04:09  ahq_slice  sign-off   +33.4     0         +5.8       --        0    4,708       slice_flow.rst
===  =====  =========  =========  ========  ========  =========  ========  ===  ==========  =================

2 Other records
===============

A clean clone of commit 6e3bcd8 ran the project's checks (``.ci/run``) in
29 minutes with an empty HOME and ended "8 passed, 0 failed": both levels'
sign-off source checks with mutants (the top's draw passed, the slice's is
open at 20 of 30 and listed), the slice through routing, the top through
placement, the early sign-off of each placed level and the floorplan
checker (16 of 16).

The choice of six slices is recorded in sizing.rst, with the cell counts of
the first runs and of S7 and T5. The pictures are the placed top of T5
(ahq_place.png, placement density over the floorplan) and the placed slice
of S6's flow run (ahq_slice_place.png).
