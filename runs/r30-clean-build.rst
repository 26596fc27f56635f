===============================================================================
r30: clean build of commit 1dd6c70, base and both ECOs on spares, not a release
===============================================================================

Run r30 is ``make -j3 -k signoff THREADS=8 SIGNOFF_ARGS=--record`` on a
clean clone of commit 1dd6c70 with an empty build folder, started at 06:06
UTC. It built the base with its spares, both ECO revisions on them as
metal-only changes, the views, and ran every revision's own checks and
sign-off. The base passed, and ``make release-base THREADS=4`` then passed in
the same clone while the ECO stages ran. Both ECO revisions failed sign-off
on one memory input's slew, so ``release-eco1`` and ``release-eco2`` were not
run and release 1.2 is not made.

Run r29, a clean build of commit 0f98de1 started at 04:59 with the same
command, was stopped at 07:00 once r30 ran, after the base's own checks and
every sign-off group of the base but ``drc`` had passed. Commit 1dd6c70
changes only the ECO stages' scripts and the documents against 0f98de1, and
r30's base repeated r29's figures exactly (eight threads in both).

Base
====

.. code-block:: text

   PASS spare count: 1347 of 1347 planned spares, lane0 183, lane1 183, lane2 183, lane3 183, input 46, registers 227, output 26, south 56, context 20, sparse 240
   PASS spare tie reach: 510 ties and 40 spare ties, each driving 1 to 8 inputs, the farthest 38.5 um away (at most 40, pin to pin)
   PASS spare share: 1347 spares and 510 ties, 1857 of 37977 placed instances (4.89%, at most 5%), 19583 um2, leakage 242595 pW at typical
   32 passed, 0 failed                     (floorplan check; its broken copy: 28 passed, 4 failed, as required)
   restitch: after, 5550 flops, scan wire 766483 um over 5558 nets (828405 um before)
   PASS slow pclk skew: 0.382 ns over 5243 flops (at most 0.450 ns)
   PASS slow pclk insertion: latest flop at 2.360 ns, u_context.g_bank[2].lower_q[5]_reg/CLK (at most 2.500 ns)
   PASS slow pclk port spares: 22 spares within 0.061 ns of the mean 2.253 ns of 388 port registers
   14 passed, 0 failed                     (clock tree; scan shift 16 of 16, four-state reset 10 of 10, TopMetal2 3 of 3)

.. code-block:: text

   closure: func fast before, setup wns 2.505, hold wns 0.073      (the last round, hold alone: nothing to repair)
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   figures: synth_cells=34240 cell_area_um2=7.8501e+05 power_mw=89.492 setup_slack_ns=0.14721 hold_slack_ns=0.063986
   SIGNOFF PASS blonde_cfm-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is met by +0.147 ns at slow, on the fetch-stream path ``in_first`` to
``u_input.ready_q_reg/D``; hold by +0.064 ns at fast in scan shift
(``scan_in[7]`` to ``u_regs.width[4]_reg``) and by +0.073 ns in the
functional mode (``u_input.column[8]_reg`` to a context memory). The closure's
new last round, which repairs the functional mode's hold alone, found nothing
below its margin here. The final database holds 41,348 instances other than
fill: 282 hold cells, 20 clock skew buffers (two in front of
``u_input.ready_q_reg`` and 18 in front of the register island's 16 ``pclk``
spare flops on nine leaves) and 1,857 spares and ties.

``scripts/clock_power.py`` on the base's sign-off run:

.. code-block:: text

   part                        cells  internal switching of it wire  leakage    total
   tree buffers                 1284    18.870    10.053      4.253   0.0018   28.925
   padding buffers               171     0.683     0.164      0.051   0.0001    0.848
   clock network                1623    19.737    10.288      4.319   0.0018   30.027
   Spares: 1857 instances, 0.265 mW in all (66 flops 0.264 mW, leakage 0.0002 mW); of the clock network 0.026 mW into their clock pins
   PASS clock network: 30.027 mW over the parts against clock_power_mw 30.027 mW
   PASS whole table: 89.492 mW over 162611 instances against power_mw 89.492 mW

``r30-base.png`` draws the base with its spares in orange (``flow/picture.py``
on the final DEF, fill left out).

.. code-block:: text

   SIGNOFF PASS blonde_cfm-base: 30 passed; not applicable: frozen, rebuilt, levels, faults   (make release-base)

ECO 1
=====

.. code-block:: text

   apply:  0 nets left without a load removed, 52 ties kept with a free spare's input
   repair: round 1 19 slew, capacitance or fanout misses; rounds 2 to 4 read 0 such misses
   timing: func slow setup wns 0.148, fast hold wns 0.073; loop 7.649 ns of the 8.695 ns pclk period at slow, 88.0%, slack 1.046 ns
   count:  0 added, removed, resized or moved; 610 nets rewired or new;
           spares: 1307 in the base, 297 used, 1010 free; 550 spare tie cells
   own checks: scan shift 16 of 16, four-state reset 10 of 10, clock tree 14 of 14, TopMetal2 3 of 3

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  slack        42 of 42 items passed
   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_context.g_bank[1].u_row_b.u_sram/A_DIN[17] 0.5998 ns (at most 0.5952)
         fail slew/shift/slow_1p08V_125C: (the same pin)
   PASS  goals        7 of 7 items passed
   figures: power_mw=89.622 setup_slack_ns=0.14761 hold_slack_ns=0.063307 frozen_cells_added=0
            frozen_cells_removed=0 frozen_cells_resized=0 frozen_cells_moved=0
   SIGNOFF FAIL blonde_cfm-eco1 (not signed off): 29 passed; failed: electrical

The base's sign-off read the same memory input below 0.573 ns (its worst
slew, on another pin) and its path from ``u_context.write_lower[17]_reg`` at
6.588 ns of setup slack; eco1's read 6.443 ns, so the ECO's rerouting
lengthened that net. The ECO's repair rounds 2 to 4 each read no slew miss on
their own extracted wires, and nothing judges the wires after the last
round's rerouting. The same pattern cost the base its hold in run r27 (design
review S20). Not yet done: a margin for macro pins in the ECO repair, as the
closure's 10%, and a repair or check after the last round.

ECO 2
=====

.. code-block:: text

   route:  spare_tiehi_net_sparse_tiehi_6 keeps spare_sparse_a21oi_6/A1, 21 um away, of the other kind
           (no spare passed by, no tie lost in any stage)
   timing: func slow setup wns 0.062, fast hold wns 0.076; loop 88.0%, slack 1.046 ns
   count:  0 added, removed, resized or moved; 758 nets rewired or new;
           spares: 1307 in the base, 368 used, 939 free (lanes 190 used, 534 free; register block 141, 80;
           context island 13, 6; south 12, 42; sparse 12, 208)
   own checks: scan shift 16 of 16, four-state reset 10 of 10, clock tree 14 of 14, TopMetal2 3 of 3

.. code-block:: text

   PASS  crossings    7 of 7 items passed
   PASS  frozen       9 of 9 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_context.g_bank[1].u_row_b.u_sram/A_DIN[17] 0.5998 ns (at most 0.5952)
         fail slew/shift/slow_1p08V_125C: (the same pin)
   PASS  goals        7 of 7 items passed
   figures: power_mw=89.644 setup_slack_ns=0.06241 hold_slack_ns=0.063216 frozen_cells_added=0
            frozen_cells_removed=0 frozen_cells_resized=0 frozen_cells_moved=0
   SIGNOFF FAIL blonde_cfm-eco2 (not signed off): 29 passed; failed: electrical

eco2 inherits eco1's memory input. Its worst setup path, +0.062 ns at slow,
starts at ``spare_registers_ff_pclk_12``, a register island spare that ECO 1
made a shadow bit of the bound, and ends at
``g_lane[0].u_diffuse.residual[4]_reg``: the two buffers that now clock those
spares 0.2 ns later (commit 2000ee8) cost their own paths as much (eco1:
+0.148 ns on the fetch-stream path). The run took 179 minutes from an empty
build folder to the last sign-off, the first 54 of them beside run r29.

``make check-views`` passed: each SDC of both views read alone, the two
pins' antenna areas matched, the GDS comparison failed as it must on a copy of
the base's GDS with a 2 um square added on Activ and named Activ alone, and
the base's against eco2's GDS:

.. code-block:: text

   gds_layers: 35 layers compared in 212.0 s; differing: Metal1.drawing (8/0), Metal2.drawing (10/0), Via1.drawing (19/0),
               Via2.drawing (29/0), Metal3.drawing (30/0), Via3.drawing (49/0), Metal4.drawing (50/0), Via4.drawing (66/0), Metal5.drawing (67/0)
   gds_layers: PASS, only Metal1 to Metal5 and Via1 to Via4 differ

``r30-eco2.png`` draws eco2 with the 368 spares that ECO 1 and ECO 2 use in
red and the free ones in orange (``flow/picture.py`` with the used spares
from eco2's count report).
