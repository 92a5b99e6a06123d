.. ============================================================================
.. runs.rst  Table of layout and sign-off runs
.. ============================================================================

==================
Bytownite-AHQ runs
==================

1 Runs
======

Each row below is one run of the flow, of the sign-off command or of the
project's own checks, on 2026-12-23 to 2026-12-26 (times in UTC, the time a
run ended). WNS and TNS are setup at the slow corner with 5% derates and
25 ps uncertainty, hold is the worst hold slack over the corners that the
run timed, overflow is from global routing, DRC is the router's violation
count, and area is the standard-cell area (both levels for the C rows). A
dash means that the run did not produce the figure. S rows are the slice,
T rows the top (the slice as its timing view), C rows the project's flat
checks of both levels, and B rows testbench, mutant and coverage runs. Rows
S5, S7, S9, S10 and T15 are whole sign-off runs on extracted parasitics.
S10 ran on commit bdd42b7 and T15 on commit a66f5bc, and their figures are
in signoff.csv. The two M1 rows are one ``make signoff`` run of a clean
clone of commit f84377e, and the two M2 rows one of commit 34043f8, whose
slice figures signoff.csv still holds, and the M3 rows the closing run of
commit 7133252 (make_signoff.rst). The R
rows are release 1.0 (release.rst): R1 is ``make signoff`` of a clean clone of
commit c1dbe4d, R2 and R3 are ``signoff run --release`` on its build, and R4
is a second draw of the top's rule-deck windows on it. The M4 rows are the
closing run of commit 64d53e6, with the clock tree of K17, and the sign-off
checks that renewed the top's figures in signoff.csv on its build; D rows are further
draws of the rule deck's windows on M4's build, and M5 to M7 are release
1.1 (release_1_1.rst): M5 is ``make signoff`` of a clean clone of commit
1b005a9, M6 and M7 are ``signoff run --release`` on its build. P rows
are the top's supply grid: P1 to P4, P9 and P10 the project's drop check
on candidate grids, the others flat checks of layouts on them, with hold
as the flat hold at FF (top_power.rst). K rows are the top's new clock
tree and its checks, on the working tree after f84377e; the times of the K
rows are approximate, read from the run folders. K13 to K17 are trials on
the placement of M3, on 2026-12-25, with the flow's own slack; K17's clock
tree is in the flow since commit 45897d6, and K18 is the flat checks on K17.
W rows are the power and drop figures of release 1.1's layout with each SRAM
counted once (sram_power.rst), X rows the testbench, sign-off and flow runs
of ECO 1, L rows its layout trials, E rows the sign-off and own checks of
its closed layout L17, M8 the clean build with the ECO and D5 to D7 further
rule-deck draws on L17 (eco1.rst, whose table lists L1 to L6, which stopped
at global route). N rows are the new layout of both levels with ECO 1 and
the three mends of 2026-12-26, on the commits named in mends.rst: the
final rows give the flow's own slack of each level's final stage (N8 and
N9 with the top's input budgets of section 4 of that record), the own
checks rows flat setup at SS and flat hold at FF, N2 the bench trials of
the offer wait, N7 the first trial of the input budgets (whose neighbour
check failed setup), N10 and N11 the recorded sign-off runs, and N12 the
``make signoff`` of a clean clone of commit 3258d3e. X11 is CI on a clean
clone of commit e652f53 and X12 on one of b025a45, and D8 to D11 rule-deck draws with seeds 2 and 3
on N9's build. Q rows are the layout of both levels with the held offer
and commit picks, later on 2026-12-26 (picks.rst): Q1 the bench figures of
the mend, Q2 the flow's own slack of each level's final stage, Q3 the own
checks, Q4 to Q6 sign-off runs that failed (mutants, then the bench's run
count), Q7 and Q8 the recorded sign-off runs on commit 5120104, and Q9 the
``make signoff`` of a clean clone of commit 199aa11, Q10 the top's sign-off
again on commit 8e0f586, Q11 the slice's release run on it and Q12 the
top's release run on commit 66ee103. X13 is CI on a clean
clone of commit fe6ec30, X14 on one of 66ee103, X15 on one of c9e62b1, and D12 and D13 rule-deck draws with seed 2 on Q2's build. F rows
are the workload's figures over sixteen draws (draws.rst): F1 and F2 on
commit ee68b4a with six and four slices, F3 and F4 on commit 1bb13eb,
before the held picks, and F5 to F8 trials of the offer wait of ten and
fifteen on scratch copies of ee68b4a. Hold in the K check rows
is the worst of flat hold and the neighbour check. The other runs used the working tree between the commits
named in their records. The record named in the last column gives each
run's cause, fix and report lines.

===  =====  ==========  ===========  ========  ========  =========  =========  ===  ==========  =================
Run  Time   Level       Stage        WNS (ps)  TNS (ns)  Hold (ps)  Overflow   DRC  Area (um2)  Record
===  =====  ==========  ===========  ========  ========  =========  =========  ===  ==========  =================
S1   22:08  ahq_slice   placement    -514.9    -76.6     --         --         --   --          slice_flow.rst
S2   22:11  ahq_slice   placement    +4.7      0         --         --         --   --          slice_flow.rst
T1   22:15  ahq (8)     placement    -97.8     -2.8      --         --         --   --          top_placement.rst
S3   22:17  ahq_slice   placement    +16.5     0         --         --         --   --          slice_flow.rst
S4   23:20  ahq_slice   route        +16.4     0         +6.5       --         0    --          slice_flow.rst
S5   23:25  ahq_slice   sign-off     +40.6     0         +6.5       --         0    4,686       slice_flow.rst
T2   23:55  ahq (6)     placement    -82.3     -0.2      --         none       --   --          top_placement.rst
B1   00:05  ahq         bench        --        --        --         --         --   --          bench.rst
T3   00:19  ahq (6)     placement    +54.5     0         --         --         --   --          top_placement.rst
T4   00:50  ahq (6)     placement    +47.9     0         --         none       --   --          top_placement.rst
S6   00:53  ahq_slice   route        +22.7     0         +7.9       85 edges   0    --          slice_flow.rst
T5   01:13  ahq (6)     placement    +59.7     0         +5.6       --         --   --          top_placement.rst
S7   01:24  ahq_slice   sign-off     +33.0     0         +5.1       --         0    4,668       slice_flow.rst
C1   03:19  both        flat checks  -3,073    --        --         --         --   --          own_checks.rst
T6   03:20  ahq (6)     clock tree   +2.2      0         +7.4       --         --   --          top_route.rst
S8   03:25  ahq_slice   final        +24.0     0         +8.3       126 edges  0    --          slice_flow.rst
C2   03:30  both        flat checks  +7.3      0         -8.0       --         --   --          own_checks.rst
T7   03:31  ahq (6)     route        +10.4     0         +7.0       none       2    --          top_route.rst
B2   03:36  ahq_slice   mutants      --        --        --         --         --   --          bench.rst
B3   03:47  ahq_slice   mutants      --        --        --         --         --   --          bench.rst
B6   03:52  both        coverage     --        --        --         --         --   --          bench.rst
T8   03:53  ahq (6)     route        +40.6     0         +8.8       none       1    --          top_route.rst
B7   04:06  ahq         coverage     --        --        --         --         --   --          bench.rst
C3   04:06  both        flat checks  -5.7      --        -7.7       --         --   --          own_checks.rst
S9   04:09  ahq_slice   sign-off     +33.4     0         +5.8       --         0    4,708       slice_flow.rst
T9   04:15  ahq (6)     final        +19.4     0         +10.4      none       0    11,496      top_route.rst
C4   04:32  both (T9)   flat checks  -16.0     -0.137    -5.3       --         --   39,746      own_checks.rst
B4   04:35  ahq         mutants      --        --        --         --         --   --          bench.rst
B5   04:49  ahq_slice   mutants      --        --        --         --         --   --          bench.rst
T10  04:50  ahq (6)     final        +21.8     0         +4.3       none       0    --          top_route.rst
B8   04:51  both        coverage     --        --        --         --         --   --          bench.rst
T12  04:55  ahq (6)     final        +17.7     0         +6.4       none       0    11,473      top_route.rst
C5   05:16  both (T12)  flat checks  +16.8     0         -9.9       --         --   39,724      own_checks.rst
S10  05:34  ahq_slice   sign-off     +33.4     0         +5.8       --         0    4,708       slice_flow.rst
T13  06:02  ahq (6)     final        +17.7     0         +6.4       none       0    11,473      top_route.rst
C6   06:08  both (T13)  flat checks  +16.8     0         -9.9       --         --   39,724      own_checks.rst
T14  06:19  ahq (6)     final        +21.0     0         +4.0       none       0    11,580      top_route.rst
C7   06:23  both (T14)  flat checks  +20.6     0         +10.3      --         --   39,830      own_checks.rst
T15  07:35  ahq (6)     sign-off     +34.0     0         +11.6      --         0    11,580      top_route.rst
T16  07:44  ahq (6)     rtl check    --        --        --         --         --   --          top_route.rst
M1   14:02  ahq_slice   sign-off     +33.4     0         +5.8       --         0    4,708       make_signoff.rst
M1   14:02  ahq (6)     sign-off     +34.0     0         +11.6      --         0    11,580      make_signoff.rst
K1   14:45  both (T14)  neighbour    -18.3     --        -22.8      --         --   39,830      top_clock.rst
K4   15:00  ahq (6)     final        --        0         --         none       0    --          top_clock.rst
K5   15:05  both (K4)   flat checks  +21.2     0         -1.2       --         --   --          top_clock.rst
K6   15:14  ahq (6)     final        +37.4     0         +8.1       none       0    --          top_clock.rst
K7   15:17  both (K6)   flat checks  +23.7     0         +10.3      --         --   39,808      top_clock.rst
K10  15:35  both (K9)   flat checks  +17.8     0         +2.5       --         --   --          top_clock.rst
K12  15:47  both (K11)  flat checks  +23.7     0         +10.3      --         --   39,808      top_clock.rst
K13  01:12  ahq (6)     route        +27.8     0         -1.5       --         0    --          top_taps.rst
K14  00:57  ahq (6)     route        +30.3     0         +8.8       --         0    --          top_taps.rst
K15  01:15  ahq (6)     final        +27.3     0         +3.4       --         0    --          top_taps.rst
K16  05:46  ahq (6)     final        +31.0     0         +9.2       --         0    --          top_taps.rst
K17  05:50  ahq (6)     final        +30.8     0         +8.2       --         0    --          top_taps.rst
K18  06:01  both (K17)  flat checks  +17.4     0         +5.9       --         --   39,724      top_taps.rst
B9   15:41  ahq         bench        --        --        --         --         --   --          bench.rst
B10  15:38  ahq         mutants      --        --        --         --         --   --          bench.rst
B11  15:55  ahq_slice   mutants      --        --        --         --         --   --          bench.rst
B12  15:51  ahq         coverage     --        --        --         --         --   --          bench.rst
P1   17:10  ahq (6)     drop check   --        --        --         --         --   --          top_power.rst
P2   17:12  ahq (6)     drop check   --        --        --         --         --   --          top_power.rst
P3   17:14  ahq (6)     drop check   --        --        --         --         --   --          top_power.rst
P4   17:14  ahq (6)     drop check   --        --        --         --         --   --          top_power.rst
P5   17:22  both (P5)   flat checks  +12.6     0         -1.5       --         0    39,568      top_power.rst
P6   17:31  both (P6)   flat checks  +9.6      0         -2.3       --         0    39,639      top_power.rst
P7   17:31  both (P7)   flat checks  +6.3      0         +2.6       --         0    39,791      top_power.rst
P8   18:05  both (P8)   flat checks  +15.9     0         -10.6      --         0    39,894      top_power.rst
P9   18:14  ahq (6)     drop check   --        --        --         --         --   --          top_power.rst
P10  18:19  ahq (6)     drop check   --        --        --         --         --   --          top_power.rst
P11  18:25  both (P11)  flat checks  +23.7     0         +1.8       --         0    39,742      top_power.rst
P12  18:25  both (P12)  flat checks  +20.7     0         +2.3       --         0    40,024      top_power.rst
B13  19:05  ahq         bench        --        --        --         --         --   --          bench.rst
B14  19:05  ahq_slice   mutants      --        --        --         --         --   --          bench.rst
B15  19:34  ahq         mutants      --        --        --         --         --   --          bench.rst
B16  19:52  ahq_slice   coverage     --        --        --         --         --   --          bench.rst
M2   19:25  ahq_slice   sign-off     +33.4     0         +5.8       --         0    4,708       make_signoff.rst
M2   20:58  ahq (6)     sign-off     +14.3     0         +3.9       --         0    11,492      make_signoff.rst
M3   21:50  ahq_slice   sign-off     +33.4     0         +5.8       --         0    4,708       make_signoff.rst
M3   22:49  ahq (6)     sign-off     +14.3     0         +3.9       --         0    11,492      make_signoff.rst
R1   00:55  ahq_slice   sign-off     +33.4     0         +5.8       --         0    4,708       release.rst
R1   01:50  ahq (6)     sign-off     +14.3     0         +3.9       --         0    11,492      release.rst
R2   02:16  ahq_slice   release      +33.4     0         +5.8       --         0    4,708       release.rst
R3   03:03  ahq (6)     release      +14.3     0         +3.9       --         0    11,492      release.rst
R4   04:53  ahq (6)     drc          --        --        --         --         --   --          release.rst
M4   06:33  ahq_slice   sign-off     +33.4     0         +5.8       --         0    4,708       make_signoff.rst
M4   07:17  ahq (6)     sign-off     +41.2     0         +7.3       --         0    11,474      make_signoff.rst
M4   07:47  ahq (6)     record       +41.2     0         +7.3       --         --   11,474      make_signoff.rst
D1   07:01  ahq_slice   drc          --        --        --         --         --   --          release_1_1.rst
D2   08:33  ahq_slice   drc          --        --        --         --         --   --          release_1_1.rst
D3   09:32  ahq_slice   drc          --        --        --         --         --   --          release_1_1.rst
D4   10:27  ahq_slice   drc          --        --        --         --         --   --          release_1_1.rst
M5   08:16  ahq_slice   sign-off     +33.4     0         +5.8       --         0    4,708       release_1_1.rst
M5   09:04  ahq (6)     sign-off     +41.2     0         +7.3       --         0    11,474      release_1_1.rst
M6   09:33  ahq_slice   release      +33.4     0         +5.8       --         0    4,708       release_1_1.rst
M7   10:28  ahq (6)     release      +41.2     0         +7.3       --         0    11,474      release_1_1.rst
B17  03:46  ahq         bench        --        --        --         --         --   --          bench.rst
B18  04:07  ahq         mutants      --        --        --         --         --   --          bench.rst
B19  04:18  ahq_slice   mutants      --        --        --         --         --   --          bench.rst
B20  04:35  ahq         gatesim      --        --        --         --         --   --          bench.rst
B21  04:43  ahq_slice   gatesim      --        --        --         --         --   --          bench.rst
W1   14:50  ahq_slice   sign-off     +33.4     0         +5.8       --         0    4,708       sram_power.rst
W2   15:19  ahq (6)     power, ir    +41.2     0         +7.3       --         --   11,474      sram_power.rst
W3   15:28  ahq (6)     drop check   --        --        --         --         --   --          sram_power.rst
X1   14:05  ahq         bench        --        --        --         --         --   --          eco1.rst
X2   14:05  ECO 1       bench        --        --        --         --         --   --          eco1.rst
X3   14:25  ECO 1       bench        --        --        --         --         --   --          eco1.rst
X4   14:39  ECO 1       bench        --        --        --         --         --   --          eco1.rst
L7   15:38  ECO 1       route        -85.9     --        +8.2       --         0    --          eco1.rst
L8   15:50  ECO 1       route        -123.6    --        +8.2       --         0    --          eco1.rst
X6   15:51  ECO 1       mutants      --        --        --         --         --   --          eco1.rst
L9   16:45  ECO 1       global rt.   -77.2     --        +4.3       --         --   --          eco1.rst
X5   16:52  ECO 1       bench        --        --        --         --         --   --          eco1.rst
X7   16:55  ECO 1       sign-off     --        --        --         --         --   --          eco1.rst
X8   17:08  ECO 1       compare      --        --        --         --         --   --          eco1.rst
X9   17:48  all         CI           --        --        --         --         --   --          eco1.rst
L16  19:09  ECO 1       route        +9.2      0         +7.6       --         0    --          eco1.rst
L17  19:15  ECO 1       route        +14.1     0         +7.6       --         0    --          eco1.rst
E2   19:34  ahq (6)     own checks   +14.1     0         +6.3       --         --   --          eco1.rst
E3   19:44  ECO 1       frozen       --        --        --         --         --   --          eco1.rst
E1   20:17  ECO 1       sign-off     +28.5     0         +7.1       --         0    11,810      eco1.rst
D5   21:42  ECO 1       drc          --        --        --         --         0    --          eco1.rst
M8   21:56  all         clean make   +17.4     0         +5.9       --         0    --          eco1.rst
D6   22:45  ECO 1       drc          --        --        --         --         0    --          eco1.rst
E4   23:07  ECO 1       sign-off     +28.5     0         +7.1       --         0    11,810      eco1.rst
E5   23:12  ahq (6)     own checks   +14.1     0         +6.3       --         --   --          eco1.rst
D7   23:41  ECO 1       drc          --        --        --         --         0    --          eco1.rst
X10  00:12  all         CI           --        --        --         --         --   --          eco1.rst
N1   07:17  ahq_slice   final        +31.8     0         +10.7      --         0    --          mends.rst
N1   07:17  ahq (6)     final        +11.7     0         +10.2      --         0    --          mends.rst
N2   07:35  ahq (6)     bench        --        --        --         --         --   --          mends.rst
N3   07:36  ahq_slice   final        +11.9     0         +8.3       --         0    --          mends.rst
N4   07:43  ahq_slice   final        +11.9     0         +8.1       --         0    --          mends.rst
N4   07:43  ahq (6)     final        +27.4     0         +6.9       --         0    --          mends.rst
N5   07:48  ahq (6)     final        +18.8     0         +9.5       --         0    --          mends.rst
N5   07:57  ahq (6)     own checks   +11.9     0         -2.0       --         --   --          mends.rst
N6   08:00  ahq_slice   sign-off     +21.3     0         +11.0      --         0    4,729       mends.rst
N7   08:33  ahq (6)     own checks   +11.9     0         +9.3       --         --   --          mends.rst
N8   08:50  ahq (6)     final        +1.4      0         +0.3       --         0    --          mends.rst
N9   08:59  ahq (6)     final        +1.4      0         +0.3       --         0    --          mends.rst
N10  09:08  ahq_slice   sign-off     +21.3     0         +11.0      --         0    4,729       mends.rst
N11  09:37  ahq (6)     sign-off     +21.4     0         +9.1       --         0    11,732      mends.rst
N9   09:44  ahq (6)     own checks   +11.9     0         +2.5       --         --   --          mends.rst
N12  10:22  all         clean make   +11.9     0         +2.5       --         0    --          mends.rst
X11  10:42  all         CI           --        --        --         --         --   --          mends.rst
D8   11:04  ahq (6)     drc          --        --        --         --         0    --          mends.rst
D9   11:22  ahq (6)     drc          --        --        --         --         0    --          mends.rst
D10  11:26  ahq_slice   drc          --        --        --         --         0    --          mends.rst
D11  11:29  ahq_slice   drc          --        --        --         --         0    --          mends.rst
X12  11:48  all         CI           --        --        --         --         --   --          mends.rst
Q2   12:46  ahq_slice   final        +36.9     0         +9.3       --         0    --          picks.rst
Q2   12:46  ahq (6)     final        +5.0      0         +10.5      --         0    --          picks.rst
Q1   12:47  ahq         bench        --        --        --         --         --   --          picks.rst
Q3   12:58  ahq (6)     own checks   +13.1     0         +9.3       --         --   --          picks.rst
Q4   13:05  ahq_slice   sign-off     +44.6     0         +9.2       --         0    4,704       picks.rst
Q5   13:18  ahq_slice   sign-off     +44.6     0         +9.2       --         0    4,704       picks.rst
Q6   14:01  ahq (6)     sign-off     +10.7     0         +8.8       --         0    11,520      picks.rst
Q7   14:16  ahq_slice   sign-off     +44.6     0         +9.2       --         0    4,704       picks.rst
Q8   15:01  ahq (6)     sign-off     +10.7     0         +8.8       --         0    11,520      picks.rst
Q9   15:42  all         clean make   +13.1     0         +9.3       --         0    --          picks.rst
X13  15:56  all         CI           --        --        --         --         --   --          picks.rst
D13  16:05  ahq_slice   drc          --        --        --         --         0    --          picks.rst
D12  16:23  ahq (6)     drc          --        --        --         --         0    --          picks.rst
Q10  17:45  ahq (6)     sign-off     +10.7     0         +8.8       --         0    11,520      picks.rst
Q11  17:59  ahq_slice   release      +44.6     0         +9.2       --         0    4,704       picks.rst
X14  18:13  all         CI           --        --        --         --         --   --          picks.rst
Q12  19:01  ahq (6)     release      +10.7     0         +8.8       --         0    11,520      picks.rst
X15  19:17  all         CI           --        --        --         --         --   --          picks.rst
F1   17:10  ahq         bench draws  --        --        --         --         --   --          draws.rst
F2   17:11  ahq (4)     bench draws  --        --        --         --         --   --          draws.rst
F3   17:12  ahq         bench draws  --        --        --         --         --   --          draws.rst
F4   17:11  ahq (4)     bench draws  --        --        --         --         --   --          draws.rst
F5   17:15  ahq         bench draws  --        --        --         --         --   --          draws.rst
F6   17:14  ahq (4)     bench draws  --        --        --         --         --   --          draws.rst
F7   17:17  ahq         bench draws  --        --        --         --         --   --          draws.rst
F8   17:17  ahq (4)     bench draws  --        --        --         --         --   --          draws.rst
===  =====  ==========  ===========  ========  ========  =========  =========  ===  ==========  =================

2 Other records
===============

A clean clone of commit b711aa2 ran the project's checks (``.ci/run``) in
29 minutes (07:39) with an empty HOME, beside the last part of sign-off run
T15, and ended "13 passed, 0 failed":

.. code-block:: text

   PASS sources-slice (384 s)      PASS route-slice (724 s)     PASS early-top (271 s)
   PASS sources-top (1054 s)       PASS equiv-slice (26 s)      PASS route-top (230 s)
   PASS flow-slice (61 s)          PASS scan-shift-slice (13 s) PASS equiv-top (20 s)
   PASS check-floorplan (10 s)     PASS flow-top (105 s)        PASS scan-shift-top (15 s)
   PASS early-slice (278 s)

The sources steps are the sign-off checks lock, design, bench, mutants and
coverage of each level; the route steps take each level through detailed
routing, its final stage and its views. An earlier clean clone, of commit
6e3bcd8, had ended "8 passed, 0 failed" in 29 minutes with the top only
placed.

The latest clean clone, of commit 6d2f3b8 (release 1.1 and a comment
change in the H-tree script after it), ran the project's checks
(``.ci/run``) in 23 minutes (10:35 to 10:58 UTC on 2026-12-25) with an
empty HOME and ended "13 passed, 0 failed". Its flow reported ``final: 0
ECO rounds, 0 violations, setup 30.8 ps, hold 8.2 ps`` at the top, and its
final DEFs of both levels and the top's netlist are the same byte for byte
as those of the release run M5. A clean clone with the files of commit
48cf34f (the views scripts through ``load_level``) ended the same way in 27
minutes (11:07 to 11:34), its final DEFs, top netlist and slow timing views
equal to M5's.

The clean clone of commit 80f8dbf, with the bench's cancel sweep,
ran the project's checks (``.ci/run``) in 25 minutes (04:52 to 05:18 UTC on
2026-12-25) with an empty HOME and ended "13 passed, 0 failed", with the
top's control mutant 94 as the only survivor of its control draw. Its final
DEFs are the same byte for byte as those of the release run R1. The clean
clone of the release commit 7f97ec8 had ended the same way in 27 minutes
(03:13 to 03:41), its final DEFs and top netlist equal to R1's, and its flow
reported ``final: 0 ECO rounds, 0 violations, setup 22.5 ps, hold 0.8 ps``
at the top and setup 23.7 ps, hold 8.3 ps at the slice. The project's own
checks are not part of CI. Clean clones of commits c1dbe4d and 48da74d had
also ended "13 passed, 0 failed", in 27 and 25 minutes.

The choice of six slices is recorded in sizing.rst, with the cell counts of
the first runs and of S7 and T5. The pictures are the routed top of T14
with only its clock nets on M6 and M7 drawn (ahq_route.png), the same view
of K11 with the new clock tree (ahq_route_k11.png), the same view of the
closing run M2 (ahq_route_m2.png), the same view of the release run M5 of
release 1.1, with the new clock tree (ahq_route_m5.png), the placed top
of T5 (ahq_place.png, placement density over the floorplan) and the placed
slice of S8 at its fixed outline (ahq_slice_place.png).
