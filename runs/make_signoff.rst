.. ============================================================================
.. make_signoff.rst  Whole sign-off from a clean checkout
.. ============================================================================

===========================================
Run record: make signoff from a clean clone
===========================================

1 Run
=====

Run M1 cloned commit f84377e into an empty folder and ran ``make signoff``
there with an empty HOME, pinned to four cores, from 10:44 to 14:02 UTC on
2026-12-24 (3 h 18 min). The one command synthesized and laid out both
levels to GDS and their views, ran the floorplan checker, ``signoff run`` of
``ahq_slice`` and of ``ahq``, the project's own checks, both equivalence
checks, both scan-shift simulations and the four-state run. The make target
ended with exit status 0, because the only failed sign-off item is listed in
``signoff/pending``.

2 Results
=========

The verdicts and the figures that the README quotes are listed below.

.. code-block:: text

   SIGNOFF PASS ahq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  ir           0 of 2 items passed, 3686 s
           fail drop/VDD: 5.8444 % (at most 2.5), 40.9 mV at g_slice[3].u_slice (194.454, 302.4) [open: tool: ...]
           fail drop/VSS: 5.8769 % (at most 2.5), 41.1 mV at g_slice[5].u_slice (194.262, 507.6) [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 6976 s
   PASS  drc          3 of 3 items passed, 8066 s
   SIGNOFF OPEN ahq (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   PASS  setup func slow              WNS 20.6 ps, TNS 0.0 ps, 0 violating endpoints (limit: slack >= 0)
   PASS  hold func fast               WNS 10.3 ps, TNS 0.0 ps, 0 violating endpoints (limit: slack >= 0)
   PASS  insertion slow               latest 577.3 ps at g_row[2].g_input_station.u_input_station.out_data[211]$_DFF_P_/CLK (limit 640 ps), late derated 618.5 ps
   PASS  skew slow                    70.3 ps, earliest 507.0 ps at g_slice[5].u_slice/u_sched.ray_room[369]$_SDFFE_PP0P_/CLK (limit 120 ps)
   PASS  tap spread slow              6.2 ps over 6 slice taps (limit 20 ps)
   PASS  hold buffer share            6.33% (limit below 7%): 2521.2 of 39830.0 um2 of standard cells, 6 slices and the top
   SCAN PASS ahq: 34 chains, 1913 shifts with the resets deasserted and 1913 asserted
   FOURSTATE PASS

=============================  ===================  ===================
Figure                         ``ahq_slice``        ``ahq``
=============================  ===================  ===================
verdict                        SIGNOFF PASS         SIGNOFF OPEN (ir)
setup, SS, func (ps)           +33.4                +34.0
hold, worst corner (ps)        +5.8                 +11.6
power (mW)                     90.8                 589.4
static IR drop                 0.27%                5.88% (tool item)
mutants caught                 86.7%, control 90%   90.0%, control 80%
router violations              0                    0
=============================  ===================  ===================

The final DEF and netlist of each level are the same byte for byte as those
of S10 and T14 in the working build, so the flow repeats exactly at four
threads. The GDS files differ, as each stream-out writes its own date into
the library header. The project's own checks gave the figures of C7
unchanged.

3 Not covered
=============

The top's static drop stays open as a fault of the check's model of a
hardened block (``signoff/pending``). The run took the layouts of S10 and
T14, so none of the clock-structure, script or batch-former changes that
followed f84377e is in it.
