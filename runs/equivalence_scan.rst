.. ============================================================================
.. equivalence_scan.rst  Run record of equivalence and scan-shift runs
.. ============================================================================

=================================================
Run record: equivalence and scan-shift runs
=================================================

The equivalence check proves each level's last netlist equal to its RTL
(``make equiv-slice``, ``make equiv-top``), and the scan-shift simulation
shifts patterns through every chain of the netlists (``make
scan-shift-slice``, ``make scan-shift-top``). The runs below were made
between 03:05 and 05:16 on the netlists of the slice runs S7 and S8 and of
the top runs T5 to T14, each named with its layout run. All used 4 threads.

1 Equivalence without hints
===========================

The first check of the slice's routed netlist (the 108.0 um outline that
S7 signed off) ran without hints. It used up its whole budget of
600 s, 563 s of it in the search for a relation between the registers, and
ended with no answer (exit 2). Pairing registers by name ended without an
answer as well, after 215 s, with 11,524 registers left without a partner.
Synthesis was then run once more with its stages written beside the
netlist. The netlist came out byte for byte the same at both levels, and
with the stages as hints the slice was proved in 14 s. The synthesis script
now writes the stages on every run, and the equivalence targets read them.

At the top, the first run with the slice as a black box ended without an
answer after 280 s, because the stages name ``ahq_slice`` and the check
found no definition of it, so it read no stage at all. Reading the slice
from its slow Liberty view, as synthesis does, proved the top in 16 s. The
top's RTL reference holds x values from case defaults, so its check lets an
x of the RTL take any value. The budget is now 270 s for the search under a
time limit of 330 s, and an answer not reached in that time fails the
target as a difference does.

2 Equivalence runs
==================

The runs of the make targets are listed below. Times are for the check
alone, and the RTL reference adds about 1 s.

================  =============================================  ===========================  ========
Target            Netlist                                        Result                       Time
================  =============================================  ===========================  ========
``equiv-slice``   slice of the 108.0 um outline (S7)             equivalent                   14 s
``equiv-slice``   S8, ``ahq_slice.v`` of 03:26, copied           equivalent                   14 s
``equiv-slice``   S8 in place, make's default paths              equivalent                   16 s
``equiv-top``     T5 placement, slices as boxes                  equivalent                   19 s
``equiv-top``     T7 clock tree (03:26)                          equivalent                   19 s
``equiv-top``     T8 clock tree (03:36, final slice views)       equivalent                   19 s
``equiv-top``     T8 after global routing and its repair         equivalent                   17 s
                  (9,915 hold buffers)
``equiv-top``     T9, routed, ``ahq.v`` of 04:17                 equivalent                   22 s
                  (12,267 hold buffers)
``equiv-top``     T12, routed, ``ahq.v`` of 05:04                equivalent                   22 s
``equiv-slice``   S8 in place, after S10 (06:24)                 equivalent                   11 s
``equiv-top``     T14, routed, make's default paths (06:24)      equivalent                   17 s
``equiv-slice``   108.0 um slice with one ``AND2x2`` (_25791_)   difference, target fails     96 s
                  changed to ``OR2x2``
``equiv-top``     T7 clock tree with one ``AND2x2`` (_42768_)    difference, target fails     134 s
                  changed to ``OR2x2``
================  =============================================  ===========================  ========

The changed slice netlist showed its difference at the address pin
``raddr_in[5]`` of ``u_pipe.g_macro[0].u_list.u_macro``, and the changed
top netlist at ``ce_in`` of ``u_batch_former.u_store.g_bank[0].u_record.u_macro``.
Both targets exited with status 1.

Each check compares the two sides with free registers, ``scan_en`` held at 0
and ``scan_out`` left out of both sides, because the RTL ties the scan
outputs low until the layout stitches the chains. Macros, and at the top
the slices, are compared at their pins. The top has two clocks, so its
check runs without the guard on clock pulses, and glitches on clocks and
resets and the clock-domain crossings are left to the timing and crossing
checks.

3 Scan-shift simulation
=======================

The simulator runs the netlist on the kit's cell models without timing, in
shift mode: ``scan_en`` high, ``clk`` and ``apb_pclk`` at 10 ns in phase.
The shift constraints hold neither reset, so each run shifts once with both
resets deasserted and once with both asserted. Each chain gets its own
pseudo-random stream, and every ``scan_out`` is compared on every cycle from
the first bit's arrival, for at least 257 bits in each pass. The expected
delay is the chain's length in the flow's chain report, and the polarity is
counted in the netlist, because every ``SDFH`` flop inverts, as do the
inverters that repair puts on the links. Before the shift, the chains traced
in the netlist are compared link by link with the report.

The runs are listed below by level, ``ahq_slice`` for ``make
scan-shift-slice`` and ``ahq`` for ``make scan-shift-top``.

=========  ==========================================  ===========================  ========
Level      Netlists                                    Result                       Time
=========  ==========================================  ===========================  ========
ahq_slice  S8 (``ahq_slice.v`` of 03:26)               pass, 4 chains of 1,442,     2 s
                                                       1,442, 1,442 and 1,440
                                                       flops, none inverted
ahq_slice  S8 in place, make's default paths           pass                         2 s
ahq        T5 placement with six S8 slices             pass, 34 chains              7 s
ahq        T7 and T8 clock trees with six S8 slices    pass                         5 to 6 s
ahq        T8 after global routing                     pass                         4 s
ahq        T9, routed                                  pass                         4 s
ahq        T12, routed                                 pass                         10 s
ahq        T14, routed, make's default paths           pass                         7 s
ahq_slice  S8 with the scan inputs of chain 0 link     chain check and shift fail   2 s
           100 and chain 2 link 700 swapped
ahq_slice  S8 with the scan input of chain 1 link 500  chain check and shift fail   2 s
           tied to 0
=========  ==========================================  ===========================  ========

The 34 chains of the top are the 24 slice chains, nine core chains of 1,656
to 1,657 flops and the APB chain of 72. The swapped netlist gave:

.. code-block:: text

   chains.py: chain 0 ends at scan_out[2]
   chains.py: chain 0 differs from the report at link 100: netlist u_input.g_entry[5].entry[128]$_DFF_P_,
              report u_pipe.s2_payload[39]$_DFF_P_
   scan: chain 0 length 1442 inverted 0 checked 514 wrong 378
   scan: chain 2 length 1442 inverted 0 checked 514 wrong 253
   SCAN FAIL ahq_slice: 631 wrong bits

and the tied one:

.. code-block:: text

   chains.py: chain 1 reaches nothing scanned from net _00243_
   scan: chain 1 length 1442 inverted 0 checked 514 wrong 278
   SCAN FAIL ahq_slice: 278 wrong bits

A chain length in the table changed by one flop by hand also failed, with
127 wrong bits.

4 Four-state run
================

``make bench-fourstate`` passed on the RTL in 1.3 s, with 827 core cycles
checked and two commits. The same run with every register starting at 0
instead of x, set by hand, failed with "no control output was unknown
before the first reset", which shows that the run starts from unknown
registers and that its guard works.

The run covers the RTL of the top with six slices and the project's macro
models, both clocks at speed, the power-up reset of both domains, a core
reset alone and an APB reset alone. From 12 cycles after each release to
the end it checks on every cycle that ``ingress0_ready``, ``ingress1_ready``,
``ray_ready``, ``result0_ready``, ``result1_ready``, ``commit0_valid``,
``commit1_valid`` and ``dispatch_valid`` are known, and on every APB cycle
that ``apb_pready`` and ``apb_pslverr`` are known. After the first two
resets the ID register is read and one ray (ID 130, in slice 1) is opened,
given one candidate, dispatched, answered with an ignore, finished and
committed.

5 Not checked
=============

The shift simulation has no cell or wire delays, so hold on the
chain links is left to the shift-mode timing. The slice chains run from a
scan port through the slice to a scan port with no lockup latch, which a
zero-delay simulation cannot show as a fault.

The four-state run has these gaps:

- The core reset was held for 16 core cycles (13.6 ns) in these runs,
  below the 21.7 ns minimum of the Bytownite-AHQ interface, section 6.4. It
  is now held for 26 cycles (22.0 ns) at power-up and alone, and the run
  passed again (06:45, 819 core cycles checked, 2 commits).
- Only the RTL runs. An RTL ``if`` or ``case`` turns an x into a known
  branch and can hide an unknown that a netlist would show, and no netlist
  runs in four states.
- Outputs are not checked in the first 11 cycles after each release, and
  data that goes with a valid (``commit0_data``, ``commit1_data``,
  ``dispatch_data``, and ``apb_prdata`` with ``apb_pready``) is not checked
  for x.
- Traffic reaches one ray in one slice. There is no accept, terminate,
  lane 1 result, ``ingress1_`` candidate, APB write, batch timeout, reset
  during traffic or reset during a pending APB access, and both resets
  asserted together and released in the other order are not run.
