.. ============================================================================
.. draws.rst  Run record of the workload's figures over draws (F1-F8)
.. ============================================================================

==================================================
Run record: the workload's figures over draws
==================================================

The sign-off bench measures the ingress, dispatch and result rates of the
specification, section 9, on one draw of the workload's distances, keys and
shader latencies, and ``make bench-slices4`` measures the four-slice
dispatch rate on one draw. ``make bench-draws`` and ``make
bench-draws-slices4`` (commit ee68b4a) run sixteen draws of each. Draw k
generates the workload's scenario with seed 101 + k (six slices) or 112 + k
(four slices) and seeds the testbench's random stream with 1 + k, so draw
0 is the sign-off bench's run (1,905, 988, 2,000) and that of ``make
bench-slices4`` (944). The runs are F1 to F8 of the runs table, on
2026-12-26 between 17:09 and 17:17 UTC, each a few seconds a draw.

1 Present RTL (F1, F2)
======================

F1 and F2 ran ``make bench-draws`` and ``make bench-draws-slices4`` on
commit ee68b4a, whose RTL is that of commit 5120104 and of layout Q2. Both
targets ended with exit status 1 (a draw below a goal), and no run broke:

.. code-block:: text

   16 draws with 6 slices
   ingress_rate   lowest  1888  mean  1898.4  highest  1910  goal  1900  below the goal in 9 of 16
   dispatch_rate  lowest   984  mean   988.8  highest   993  goal   950  below the goal in 0 of 16
   result_rate    lowest  1990  mean  1997.2  highest  2000  goal  1900  below the goal in 0 of 16
   16 draws with 4 slices
   dispatch_rate  lowest   938  mean   945.3  highest   956  goal   950  below the goal in 14 of 16

The six-slice ingress rate, which the sign-off bench's draw puts at 1,905,
is below its goal in nine of the sixteen draws. Its window is 2,000 cycles
of the burst, so a figure of 1,900 is 3,800 candidates, and the draws
spread it over 44 candidates. Both misses are listed in
``signoff/pending``.

2 Before the held pick (F3, F4)
===============================

F3 and F4 ran the same script on commit 1bb13eb, the RTL and bench before
the held offer and commit picks (runs/picks.rst), with its own scenario
generator, which writes the same scenario files for these draws:

.. code-block:: text

   16 draws with 6 slices
   ingress_rate   lowest  1888  mean  1900.0  highest  1907  goal  1900  below the goal in 6 of 16
   dispatch_rate  lowest   988  mean   990.9  highest   994  goal   950  below the goal in 0 of 16
   result_rate    lowest  1990  mean  1996.9  highest  2000  goal  1900  below the goal in 0 of 16
   16 draws with 4 slices
   dispatch_rate  lowest   925  mean   938.6  highest   951  goal   950  below the goal in 15 of 16

Draw 0 gives that RTL's recorded figures (1,901, 992, 2,000 and 951 with
four slices). The 951 before and 944 after the held pick were single
draws: over sixteen draws the held pick raised the four-slice mean by 6.7
and lowered the ingress mean by 1.6.

3 Offer wait (F5 to F8)
=======================

A slice's offer goes ahead of its input-queue head once twelve input-queue
ops have passed it (specification, section 3.2). F5 to F8 ran the targets'
script on scratch copies of commit ee68b4a with that wait at ten and at fifteen,
the largest that its four-bit count holds. No layout was run, and the RTL
keeps twelve.

======================  ==============  ==============  ==============
Figure, 16 draws        Wait 10         Wait 12         Wait 15
                        (F5, F6)        (F1, F2)        (F7, F8)
======================  ==============  ==============  ==============
ingress, six slices     1,886 to 1,903  1,888 to 1,910  1,894 to 1,911
  mean, draws below     1,893.0, 14     1,898.4, 9      1,902.1, 3
dispatch, six slices    986 to 992      984 to 993      984 to 992
dispatch, four slices   943 to 955      938 to 956      937 to 952
  mean, draws below     949.3, 7        945.3, 14       944.2, 13
result, six slices      1,995 to 2,000  1,990 to 2,000  1,995 to 2,000
======================  ==============  ==============  ==============

A shorter wait raises the four-slice dispatch rate and lowers the ingress
rate, and a longer one the reverse, and at none of the three waits does
either figure meet its goal in all sixteen draws. No wait was chosen from
these runs: a change of the RTL would need a new layout and sign-off of
both levels, and neither goal would then hold in every draw.

4 Not run
=========

Only sixteen draws a target were run, with one choice of seeds. The
specification's row for the dispatch figure fixes the testbench's row
order (section 9), and no other order was measured here.
