.. ============================================================================
.. release.rst  Run record of release 1.0
.. ============================================================================

========================
Run record: release 1.0
========================

Release 1.0 is the block as laid out in the closing runs M2 and M3, with the
documents and run records that describe it. Three runs were made for it on
2026-12-25, all in one clean clone of commit c1dbe4d with an empty HOME and
pinned to fourteen cores. The release commit adds only documents and run
records to c1dbe4d, so every file that the flow, the bench or the sign-off
configurations read is the same as in the runs.

=====  ===========  ===================================================  ==============
Run    Time (UTC)   Command                                              Result
=====  ===========  ===================================================  ==============
R1     00:16-01:56  ``make signoff``                                     exit 0
R2     01:56-02:16  ``signoff run signoff/ahq_slice.toml --release``     SIGNOFF PASS
R3     02:16-03:03  ``signoff run signoff/ahq.toml --release``           SIGNOFF FAIL
=====  ===========  ===================================================  ==============

1 Build and sign-off (R1)
=========================

R1 built every hand-off view of both levels from committed files (the
``make`` targets in the README), then ran the floorplan checker, the
sign-off of both levels, the project's own checks, both equivalence checks,
both scan-shift simulations and the four-state run. Its verdicts were as
follows.

.. code-block:: text

   SIGNOFF PASS ahq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  ir           0 of 2 items passed, 1677 s
           fail drop/VDD: 4.4133 % (at most 2.5), 30.9 mV at g_slice[1].u_slice (194.454, 97.2) [open: tool: ...]
           fail drop/VSS: 4.8529 % (at most 2.5), 34 mV at g_slice[5].u_slice (194.262, 507.6) [open: tool: ...]
   SIGNOFF OPEN ahq (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
   PASS  hold func fast               WNS 1.8 ps, TNS 0.0 ps, 0 violating endpoints (limit: slack >= 0)
   PASS  insertion slow               latest 635.4 ps at u_result_steer.result_ready$_SDFF_PP0_/CLK (limit 640 ps), late derated 675.9 ps
   PASS  tap spread slow              14.0 ps over 6 slice taps (limit 20 ps)
   PASS  hold buffer share            6.07% (limit below 7%): 2411.9 of 39742.3 um2 of standard cells, 6 slices and the top
   PASS  top drop VSS         2.237% (limit 2.5%), 15.66 mV at M5 (168.612, 0.897)
   PASS  total drop VSS       2.503% (limit 3.0%), worst slice joint and the slice's own drop
   SCAN PASS ahq: 34 chains, 1913 shifts with the resets deasserted and 1913 asserted
   FOURSTATE PASS

Every project check passed with the figures of M2 and M3, and both
equivalence checks ended equivalent. The final DEFs and netlists of both
levels and the flat netlist are the same byte for byte as those of M3. The
merged GDS of the top differs from M3's only in the dates of its library
and structure headers (292 records). The top's sign-off figures were setup
+14.3 ps and hold +3.9 ps over all corners, 589.6 mW and 4.85% of static
drop, as in M2 and M3, so ``runs/signoff.csv`` needed no change.

2 Release sign-off (R2, R3)
===========================

The release runs judged R1's build with the release bars, under which no
item may be open, each into a folder of its own.

.. code-block:: text

   SIGNOFF PASS ahq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  ir           0 of 2 items passed, 1703 s
           fail drop/VDD: 4.4133 % (at most 2.5), 30.9 mV at g_slice[1].u_slice (194.454, 97.2) [open: tool: ...]
           fail drop/VSS: 4.8529 % (at most 2.5), 34 mV at g_slice[5].u_slice (194.262, 507.6) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 2849 s
           note: the deck ran on 350 of the die's 1750 windows; --seed draws others
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF FAIL ahq (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults

The slice passes with the release bars, with the figures of R1. The top
fails on its static drop alone, the item that ``signoff/pending`` lists as a
fault of the command, and exits with status 1. Every other check of the top
passed with R1's figures. Release 1.0 is therefore signed off at the slice
and not at the top.

3 Contents
==========

The release holds the RTL and the models of the three SRAM macros, the
testbench with its reference model, generated scenarios and protocol
models, the constraints of both levels and modes, the layout flow of both
levels, the project's own checks, the sign-off configurations with the
specification's limits and the open items, the documents and the run
records. It holds no built file. ``make`` rebuilds the hand-off views that
the README lists (GDS, flat netlist, LEF, Liberty for three corners,
netlists, SPEF, SDC per mode, slice budgets and the tap report), and
``make signoff`` rebuilds them and judges them as R1 did. R1 took 1 h 40
min on fourteen cores. The flow repeats exactly at its fixed four threads,
so a rebuild gives the same DEFs and netlists.

4 Open items
============

The open items of the release are those of ``signoff/pending``:

* The top's sign-off static drop reads 4.41% (VDD) and 4.85% (VSS) against
  2.5%, because the command draws each slice's whole current from 38 nodes
  on the line across the slice's middle. The project's own solve, with each
  slice's current at its own supply joints, reads 1.64% and 2.24% at the
  top and 1.90% and 2.50% with the slice's own drop, within 2.5% and 3%.
  R1 tried the item again with the same version of the command and read the
  same figures.
* The dispatch rate with four slices is 937 of the 950 records per 1,000
  cycles that the specification asks for (design review R6).

The README lists the weaknesses that no check fails, among them the thin
clock margins, the top's own hold-buffer share of 8.09% and the batch
former's issue rate with many keys and long timeouts.

5 Not checked
=============

The release runs judged R1's build and did not build again. Neither R1 nor
the release runs changed ``runs/signoff.csv`` or any committed file. The
sign-off rule deck runs on a fifth of each die's 10 um windows, which the
command draws: 350 of 1,750 at the top and 44 of 220 at the slice in R1, R2
and R3. The other windows were not checked in these runs. After the
release commit, run R4 (``signoff run signoff/ahq.toml --only drc --seed 2
-j 4``, 03:13 to 04:53) drew another 350 windows of the top on R1's build
and passed with no violation, as follows. How many of its windows R1 had
already drawn was not counted, and the slice was not drawn again.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5963 s
           note: the deck ran on 350 of the die's 1750 windows; --seed draws others
           note: 401394 markers lie in 13 rules that stock blocks break too, and are not judged

The trials K13 to K15 and any layout after M3 are not part of the release.
