.. ============================================================================
.. own_checks.rst  Run record of the project's own checks
.. ============================================================================

===========================================
Run record: the project's own checks
===========================================

Runs C1 to C7 made the project's own checks of the targets that the sign-off
command does not measure: flat timing across both levels, clock insertion,
skew across the hierarchy and tap spread, slice utilization, the SLVT share
and the hold-buffer share. Every run is ``make own-checks`` (or one of its
targets) from ``scripts/checks.mk``, with the inputs given by the
``CHECK_*`` variables or by ``TOP_BUILD``. Each flat session, one corner and
one mode, took 20 to 30 s in the timer, and a whole run took 2 min 10 s to
2 min 33 s.

1 Inputs
========

The runs read the layouts below. Only C4 and C5 are routed at both levels.

===  =====  ==========================================  ===========================================
Run  Time   Slice                                       Top
===  =====  ==========================================  ===========================================
C1   03:19  108.0 um outline, routed, extracted         T5 placement, no clock tree, parasitics
                                                        from the placement estimate
C2   03:30  S8 views of 03:26 (102.384 um), copied      T7 clock tree (03:26, old slice views),
                                                        placement estimate
C3   04:06  S8, make's defaults (6_final.def)           T8 clock tree (03:36, final slice views),
                                                        placement estimate
C4   04:32  S8, make's defaults                         T9, routed and extracted
                                                        (``make own-checks TOP_BUILD=build/top-dev``)
C5   05:16  S8, make's defaults                         T12, routed and extracted, the same command
===  =====  ==========================================  ===========================================

C4 was first run at 04:18 on a netlist and SPEF of T9 written by hand in
the same way as the top's hand-off views. Those proved byte-equal to the
hand-off files, which C4 then read with the same figures. The top's build
from the committed scripts (``build/ahq``), which make reads by default, did
not exist at the time of these runs.

2 Figures
=========

The table below gives each check's figure. Setup is judged at SS and hold
at SS and FF, in both modes.

===================================  ==========  ===========  =============  ===============  ===============
Check                                Limit       C2           C3             C4 (T9)          C5 (T12)
===================================  ==========  ===========  =============  ===============  ===============
setup, func, SS                      >= 0        +7.3 ps      -5.7 ps        -16.0 ps         +16.8 ps
hold, func, SS                       >= 0        +4.4 ps      +15.5 ps       +21.4 ps         +8.9 ps
hold, func, FF                       >= 0        -8.0 ps      -7.7 ps        -5.3 ps          -9.9 ps
setup, shift, SS                     >= 0        +506.8 ps    +373.8 ps      +324.0 ps        +295.3 ps
hold, shift, FF                      >= 0        -8.0 ps      -7.7 ps        -5.3 ps          -9.9 ps
insertion, latest pin, SS            <= 640 ps   586.3 ps     565.8 ps       574.2 ps         579.6 ps
insertion, late derated, SS                                                  616.5 ps         621.0 ps
skew across the hierarchy, SS        <= 120 ps   82.0 ps      85.7 ps        68.8 ps          70.7 ps
tap spread, SS and FF                <= 20 ps    1.6, 1.4 ps  1.6, 1.4 ps    7.1, 5.2 ps      5.1, 3.9 ps
port registers, mean, SS                         564.0 ps     530.6 ps       550.9 ps         555.4 ps
slice utilization                    61 to 63%   61.79%       62.05%         62.05%           62.05%
SLVT share                           <= 32%      9.31%        9.11%          10.27%           10.40%
hold buffer share                    < 7%        4.36%        4.93%          6.21%            6.10%
===================================  ==========  ===========  =============  ===============  ===============

C1, with no clock tree at the top, failed every timing and clock item
(setup -3,073 ps, skew 1,796 ps), as it must, and its parasitics item
failed on 1,108 top drivers that the placement estimate leaves without
parasitics. Its slice, at the 108.0 um outline, gave 58.62% utilization
and failed. The lines of C5 for the routed top read:

.. code-block:: text

   PASS  setup func slow              WNS 16.8 ps, TNS 0.0 ps, 0 violating endpoints (limit: slack >= 0)
   FAIL  hold func fast               WNS -9.9 ps, TNS -74.5 ps, 21 violating endpoints (limit: slack >= 0)
   PASS  insertion slow               latest 579.6 ps at g_row[2].g_input_station.u_input_station.out_data[300]$_DFF_P_/CLK
                                      (limit 640 ps), late derated 621.0 ps
   PASS  skew slow                    70.7 ps, earliest 509.0 ps at g_slice[1].u_slice/u_sched.ray_room[369]$_SDFFE_PP0P_/CLK
   PASS  tap spread slow              5.1 ps over 6 slice taps (limit 20 ps)
   INFO  port registers slow          799 registers, mean 555.4 ps, 544.0 to 576.0 ps
   INFO  hold buffers top             11468 cells, 941.7 of 11473.2 um2, 8.21%
   PASS  hold buffer share            6.10% (limit below 7%): 2424.2 of 39723.6 um2 of standard cells, 6 slices and the top

3 Flat timing misses
====================

Every flat miss of C3 to C5 is a port path. In C4 the setup misses were 28
``commit0_data`` and ``commit1_data`` outputs. In C5 the hold misses at FF
are 16 input port registers of ``u_ingress`` (``port_cand0`` and
``port_cand1``, fed by ``ingress0_data`` and ``ingress1_data``, down to
-9.9 ps) and five queue registers of the batch former's issue stage, fed by
``dispatch_ready`` (down to -2.0 ps), the same in both modes:

.. code-block:: text

   u_ingress.port_cand1[65]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  378.5  368.6   -9.9 (VIOLATED)
   u_ingress.port_cand1[88]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  378.2  368.8   -9.5 (VIOLATED)
   u_batch_former.u_issue.queue_tail[0]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)  383.2  381.2   -2.0 (VIOLATED)

The constraints reference the port delays to the mean clock arrival of the
registers. Read flat, that mean takes in the 34,692 slice registers, which
arrive earlier than the spine's, so the reference stands earlier than in
the top's own run, where the slice is its Liberty view and only the top's
14,916 pins count. In C4 the flat mean was 529.1 ps against 545.6 ps over
the top's pins, 16.5 ps earlier, and in C5 533.6 ps against 553.8 ps, 20.2 ps
earlier. In C5 the input delays at FF are referenced to a slice register
(``g_slice[5].u_slice/u_pipe.s3_record[73]``, early arrival 311.3 ps), while
the capturing port registers sit near 345 to 370 ps. The flow's timing of
the top loads both corners in one session, which reads about 21 ps more
setup slack than one corner a session on the same database (T9 alone, one corner a session, gave setup -1.8 ps at SS and
hold +6.1 ps at FF, against the flow's +19.4 and +10.4 ps). Of C4's -16.0 ps
flat setup, about 14 ps therefore come from the reference and the rest was
already missed by the top alone. T12 alone, one corner a session, read setup
+17.7 ps at SS and hold +4.1 ps at FF, against +16.8 and -9.9 ps flat in C5,
so the 14 ps of FF hold lost flat on the input port paths come from the
reference moving onto a slice register.

4 The final top (C6, C7)
========================

C6 (06:08) ran ``make own-checks`` with its defaults on T13, the top built
from the committed scripts into its own build folder, and repeated C5 item
for item, flat hold at FF included. The layout flow then took the minimum
input delays 25 ps earlier during repair (run T14 of the top's record), and
C7 (06:23) passed every check on T14 with the final slice:

.. code-block:: text

   PASS  setup func slow              WNS 20.6 ps, TNS 0.0 ps, 0 violating endpoints (limit: slack >= 0)
   PASS  hold func slow               WNS 25.6 ps, TNS 0.0 ps, 0 violating endpoints (limit: slack >= 0)
   PASS  hold func fast               WNS 10.3 ps, TNS 0.0 ps, 0 violating endpoints (limit: slack >= 0)
   PASS  setup shift slow             WNS 310.4 ps, TNS 0.0 ps, 0 violating endpoints (limit: slack >= 0)
   PASS  hold shift fast              WNS 10.3 ps, TNS 0.0 ps, 0 violating endpoints (limit: slack >= 0)
   PASS  insertion slow               latest 577.3 ps at g_row[2].g_input_station.u_input_station.out_data[211]$_DFF_P_/CLK
                                      (limit 640 ps), late derated 618.5 ps
   PASS  skew slow                    70.3 ps, earliest 507.0 ps at g_slice[5].u_slice/u_sched.ray_room[369]$_SDFFE_PP0P_/CLK
   PASS  tap spread slow              6.2 ps over 6 slice taps (limit 20 ps)
   INFO  port registers slow          799 registers, mean 554.3 ps, 542.6 to 575.4 ps
   PASS  slice utilization            62.05% (limit 61.0 to 63.0%)
   PASS  SLVT share                   10.47% (limit 32%): 29078 of 277703 cells, 6 slices and the top
   INFO  hold buffers top             12749 cells, 1038.7 of 11579.6 um2, 8.97%
   PASS  hold buffer share            6.33% (limit below 7%): 2521.2 of 39830.0 um2 of standard cells, 6 slices and the top

The margin cost the top 1,281 more hold buffers (97 um2), which puts its own
share at 8.97% while the whole design stays at 6.33%.

5 Each check seen to fail
=========================

Every check was run once on a bad input, from files in the checks' own
build folder. Each of the runs below ended with exit status 2 from make,
except the resized tap, which shows that the tap figure follows the
netlist.

=====================  ====================================================  ==============================================
Check                  Bad input                                             Result
=====================  ====================================================  ==============================================
flat timing            three buffers of the worst setup path on              ``FAIL  setup func slow  WNS -61.4 ps``
                       ``commit0_data[28]`` swapped from LVT to RVT, C2 set  (was +7.3 ps)
flat timing            slice SPEF missing                                    ``FAIL  inputs ... is missing``, each session
flat timing            slice SPEF cut off after 16 MB                        ``stopped without a verdict`` and the reader's
                                                                             syntax error, each session
flat timing            synthesized slice netlist against the routed          ``FAIL  parasitics func slow  6367 loaded
                       slice's SPEF, C1 set                                  drivers without full parasitics``
clock                  slice module renamed, six instances link to nothing   ``FAIL  link func slow  6 slice instances,
                                                                             without cells``
clock                  ``htree_tap_3`` changed to the delay cell             ``FAIL  tap spread slow  33.2 ps``
                       ``HB1xp67``, C2 set
clock                  the same change in T9's netlist                       ``FAIL  tap spread slow  38.1 ps``
clock                  ``htree_tap_3`` resized to ``BUFx2`` only             ``PASS  tap spread slow  10.9 ps``
clock                  top SPEF missing                                      ``FAIL  inputs ... missing``, both sessions
utilization            slice DEF of the 108.0 um outline                     ``FAIL  slice utilization  58.62%``
utilization            DEF missing                                           ``FAIL  utilization  DEF ... is missing``
SLVT                   every RVT logic cell of the slice DEF made SLVT       ``FAIL  SLVT share  69.45%``
SLVT                   top DEF missing                                       ``FAIL  slvt  DEF ... is missing``
hold buffers           every hold buffer of the slice made                   ``FAIL  hold buffer share  14.23%``
                       ``BUFx24_ASAP7_75t_R``
hold buffers           one scan flop of the slice renamed ``hold999999``     ``FAIL  hold buffer names slice  1 cells named
                                                                             holdN are no buffers``
=====================  ====================================================  ==============================================

6 Not met or not checked
========================

Flat hold at FF failed in C5 and C6 by 9.9 ps on 21 port-side registers,
in both modes, and passes in C7. Flat setup failed in C4 by 16.0 ps and
passes from C5 on. The top's own hold buffers take 8.97% of its cell area
in C7, above 7% if that limit is read per level, while the whole design is
at 6.33%. The port registers are clocked at 543 to 575 ps in C7, below the
600 to 640 ps of the plan. C1 to C5 read the routed top of a development
build, and C6 and C7 the top that make builds by default. The typical
corner is not timed, and the hold buffers are recognised by their name
alone, so a buffer that an ECO inserts under another name is not counted.
