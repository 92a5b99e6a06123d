.. ============================================================================
.. sram_power.rst  Run record of the SRAM power counted once
.. ============================================================================

======================================
Run record: SRAM power counted once
======================================

Sign-off adds the value of ``macro_mw`` for each SRAM to the power that the
SRAM's own model draws with the workload's activity. The specification's
limits had given each SRAM its whole estimate there (3.5 mW per 256x128,
2.5 mW per 128x64, 1.5 mW per 256x32), so every SRAM was counted twice, at
its model's power and at its estimate. The corrected limits raise a macro
only to its estimate, and only the 256x128 model (3.31 to 3.32 mW) draws
less, by 0.2 mW. The layouts did not change. Three runs on release 1.1's
build redo every power and drop figure that rested on the old current, on
2026-12-25 in a clone of commit e524c24 with the corrected limits, rebuilt
by ``make`` (13:21 to 13:40) with the final DEFs and the flow's closing
lines of M4 (``final: 0 ECO rounds, 0 violations, setup 30.8 ps, hold
8.2 ps``).

=====  ===========  ==========================================================
Run    Time (UTC)   Command
=====  ===========  ==========================================================
W1     14:23-14:50  ``signoff run signoff/ahq_slice.toml --record -j 8``
W2     14:50-15:19  ``signoff run signoff/ahq.toml --only bench,size,placement,
                    routing,power,ir,slack --record -j 8``
W3     15:27-15:28  ``make check-ir-top``
=====  ===========  ==========================================================

W1 ended SIGNOFF PASS ahq_slice with 28 checks passed. A first pass of W2
that followed only a partial run of the slice counted each slice at 0 mW,
because the top takes a slice's power from a whole run at its level, and its
drop passed at 0.81% for that reason alone. It was discarded. W2 then read
the slice's power from W1:

.. code-block:: text

   PASS  power        4 of 4 items passed, 867 s
           note: each ahq_slice counts with the 62.6 mW of its own run
   OPEN  ir           drop/VDD 3.0434 % (at most 2.5), 21.3 mV at g_slice[1].u_slice (194.454, 97.2)
                      drop/VSS 3.3463 % (at most 2.5), 23.4 mV at g_slice[5].u_slice (194.262, 507.6)

W3 read both sign-off runs:

.. code-block:: text

   INFO  power                0.70 V, top 35.15 mW, 6 slices of 62.60 mW, 410.76 mW in all
   PASS  top drop VDD         1.185% (limit 2.5%), 8.29 mV at M5 (179.604, 0.594)
   PASS  total drop VDD       1.394% (limit 3.0%), worst slice joint and the slice's own drop
   PASS  top drop VSS         1.612% (limit 2.5%), 11.29 mV at M5 (168.612, 0.897)
   PASS  total drop VSS       1.821% (limit 3.0%), worst slice joint and the slice's own drop

The figures before and after are given below.

=================================  ===================  ===================
Figure                             SRAM counted twice   SRAM counted once
=================================  ===================  ===================
slice power                        90.80 mW (M2)        62.60 mW (W1)
slice macro power                  81.2 mW (S10)        53.0 mW (W1)
block power                        589.56 mW (M4)       410.76 mW (W2)
slice drop, sign-off               0.27% (S10)          0.21% VDD, 0.19%
                                                        VSS (W1)
top drop, own solve                1.64% VDD, 2.24%     1.19% VDD, 1.61%
                                   VSS (M4)             VSS (W3)
total drop, own solve              1.90%, 2.50% (M4)    1.39%, 1.82% (W3)
top drop, sign-off (open)          4.41%, 4.85% (M4)    3.04%, 3.35% (W2)
=================================  ===================  ===================

The sign-off drop at the slices' middles stays above the top's 2.5%, so the
``ahq:ir`` row stays in ``signoff/pending`` with the new figures. The
record figures of both levels were rewritten in ``runs/signoff.csv``, and
only ``power_mw`` changed (90.8017 to 62.6017 mW and 589.556 to
410.756 mW). Every other figure of W1 and W2 equals the file's.
