====================================
Run record: top-level placement
====================================

Runs T1 to T5 placed the spine of ``ahq`` around the slice views (the
slice's LEF and slow-corner Liberty view) with ``make place-top``, at the
slow corner with 5% derates, 25 ps uncertainty and an ideal clock.

1 Eight slices (T1)
===================

The first placement with the real slice views, still with eight slices,
missed by 97.8 ps. The worst paths were in the batch former: one bank
select register drove about 160 multiplexer selects across the head
(about 740 ps of buffering alone), and the key match ran through about 25
logic levels back into the next move register.

.. code-block:: text

   slack (ps)  endpoints  from -> to
   -250.2      54         u_issue.read_data_bank -> u_issue.lookup_record[*]   (trial of 22:10)
   -64.9       47         move_record[*] -> move_record[*]

The bank select was copied once per 16 data bits, the key match moved one
stage earlier, the closing deadline adder split over two cycles and the
dispatch ready kept off the queue counts.

2 Six slices and congestion (T2 to T5)
======================================

With the slice count set to six (sizing.rst), T2 placed at -82.3 ps. A
global-route check of an earlier placement had shown the top of the spine
unroutable, with 23,000 cells in 40 x 100 um and 14% of the die over
capacity, because the batch former was spread along the spine. The whole
batch former (its registers and every gate that feeds only it) is now held
to the head during global placement, and the region is removed before
repair so that buffers can sit beside their loads. The pins are placed a
second time after a first placement pass. T2's global route then showed no
overflow on any layer. T3 (00:19) placed at +54.5 ps and T4 (00:50) at
+47.9 ps, with 52,810 placed cells and 9,215 taps. The last placement
(T5, 01:13) reported:

.. code-block:: text

   [INFO GPL-0106] Timing-driven: worst slack 2.401038e-11
   worst slack max 59.7
   tns max 0.0

3 Figures before and after
==========================

The table below compares the first and the last top placements.

=================================  ===========  ==========
Figure                             T1 (8)       T5 (6)
=================================  ===========  ==========
Setup WNS (ps)                     -97.8        +59.7
Setup TNS (ns)                     -2.8         0
Global-route overflow              14% of die   none (T2)
=================================  ===========  ==========

4 Not checked here
==================

With global-route parasitics the long slice-to-head links lost up to 70 ps
against the placement estimate (-22.3 ps on ``up_record`` at T4), which
repair after global routing has to take. The H-tree, routing, the top's
own hold and the whole sign-off of the top are not built. The IR figure of
1.68% in the README is an estimate from OpenROAD's grid analysis of the
placed top with 45 mW assumed per slice, not a sign-off figure.
