====================================================================
r25: clean build of commit acc95bd, base signed off but for one slew
====================================================================

Run r25 began ``make -j3 -k signoff THREADS=8 SIGNOFF_ARGS=--record`` on a
clean clone of commit acc95bd with an empty build folder. It built the
synthesis, the base's flow with the context island, the clock skew on
``u_input.ready_q_reg`` and the closure of commit df5e462, and the base's own
checks. The ECO stages of that commit had started when the development
sign-off of ECO 2 on run r23's spares (run r24's record) showed that the ECO
repair found no slew or capacitance miss at all, so the make was stopped and
the base's sign-off was run alone in the same clone, ``make signoff-base
THREADS=8 SIGNOFF_ARGS=--record``. Run r25 is therefore no release run: its
ECO revisions were not built.

Base sign-off
=============

.. code-block:: text

   PASS  slack        42 of 42 items passed
   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 2 pins over; worst u_delay_gate.u_cell/SCE 2.615 ns (at most 2.507), u_delay_gate.u_cell_east/SCE 2.615 ns (at most 2.507)
         fail slew/shift/slow_1p08V_125C: 2 pins over; (the same pins)
   PASS  drc          3 of 3 items passed, 1688 s
   figures: synth_cells=34240 cell_area_um2=7.8354e+05 power_mw=89.366 setup_slack_ns=0.16672 hold_slack_ns=0.048865 excepted_endpoints=586
   SIGNOFF FAIL blonde_cfm-base (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

The fetch-stream path that missed in runs r23 and r24 now passes with the
rest: setup +0.167 ns at slow, against +0.097 ns in release 1.1 and -0.010
ns in r23. The one miss is the scan enable's ``sg13g2_buf_2`` that drives ten
clock gates' ``SCE`` pins over 690 by 940 um. The closure repairs slews in
the functional mode, where case analysis holds ``scan_en`` at 0 and the
timer computes no slew on its nets, while sign-off holds them to their limit
in both modes. The net is the same in run r23, where it passed.

Own checks and counts (the base's own checks of this run, the final
database, and ``scripts/clock_power.py`` on the sign-off run):

.. code-block:: text

   PASS slow pclk skew: 0.330 ns over 5243 flops (at most 0.450 ns)
   PASS slow pclk insertion: latest flop at 2.305 ns, u_output.fifo[16]_reg/CLK (at most 2.500 ns)
   PASS slow pclk port spares: 22 spares within 0.219 ns of the mean 2.216 ns of 388 port registers
   PASS spare share: 1293 spares and 491 ties, 1784 of 37904 placed instances (4.71%, at most 5%), 18868 um2, leakage 229200 pW at typical
   instances other than fill 41235, hold cells 254, clock skew buffers 2
   clock network 29.914 mW of 89.366 mW; the spares' own power 0.265 mW, 0.026 mW of it into their clock pins

The closure fix
===============

Commit 74708d7 runs the closure's leftover pass with the case analysis of
``scan_en`` and ``scan_mode`` lifted, and buffers a cell input within 10% of
its slew limit at its net's driver. Its closure and final stages were run on
r25's routed database in a folder of their own (``make -o
build/stamps/route final final-timing THREADS=4``), and ``signoff run
signoff/blonde_cfm.toml --only timing`` on the result passed every timing
check:

.. code-block:: text

   closure: buffered the slew miss at u_delay_gate.u_cell/SCE
   closure: 30 leftover buffers
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   figures: setup_slack_ns=0.17912 hold_slack_ns=0.048811

ECO 1 on r25's base
===================

The ECO stages of commit 74708d7's working tree ran ECO 1 on r25's base in a
development folder. The first repair round found 24 slew, capacitance or
fanout misses and no setup or hold endpoint below its margin; it put 15
free buffers on 13 nets for the fanout limit, and found no free buffer
within reach for seven of the configuration bus's nets in the register
block, which commit 74708d7
answers with more spare buffers there.
