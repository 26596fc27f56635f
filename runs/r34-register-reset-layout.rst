=====================================================================
r33 and r34: layout of the register port's mend, base and both ECOs
=====================================================================

Run r33 is ``make -j3 -k signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean
clone of commit d581137 with an empty build folder, started at 21:13 UTC. It
laid out the RTL whose register port performs no access while the register
domain is in reset (commit 3036dc1), with the tree fix of commit 1a69e84 and
the two fixes of development run d33 (commits 20a6744 and d581137). The base
passed its own checks and every sign-off group but ``slack``, which failed on
setup at slow by 0.211 ns. Its ECO 1 stage was stopped.

Run r34 is the same command at commit 0651fc9 on a copy of r33's build
folder, started at 23:53. Commit 0651fc9 changes only the closure stage
against d581137, so every stage up to routing kept r33's result (a stage
reruns when the sha256 of its inputs changes), and the closure, the final
layout, both ECO revisions, the views and the sign-off runs ran again.
The base and ECO 1's revision passed sign-off and every own check. ECO 2's
revision missed setup at slow by 0.332 ns on the stall flag's register, so
the current RTL is not signed off.

Development run d33
===================

d33 ran the tree of commit 1a69e84 on run r32's placement and routed it
(see `r32 <r32-clean-build.rst>`_). After the post-route repair, setup missed
by 1.348 ns on the context memories' enables and by 0.671 ns in lane 1's
product adder:

.. code-block:: text

   d33 6_3_eco: func slow setup wns -1.348 tns -14.653
     u_input.mode[2]_reg to u_context.g_bank[3].u_row_b.u_sram/A_MEN
       3  0.598 pF  slew 1.889  1.267 ns  place4872/X (sg13g2_buf_2)
       8  0.482 pF  slew 1.524  1.167 ns  fanout9121/X (sg13g2_buf_2)
     g_lane[1].u_resample.green[0]_reg to g_lane[1].u_matrix.product_green_q[9]_reg/D
       29 x sg13g2_buf_8 (rebuffer7429 to rebuffer8695), 0.11 ns each, within 50 um

``place4872`` and ``fanout9121`` drive the clock gates of the context and
delay memories, which the tree stage had moved to the hubs 400 to 900 um from
the logic, and the memory enables share their nets. The placement's
``repair_timing`` had left strings of 28, 21, 18, 17 and 13 rebuffer cells,
each driving only the next. Commit 20a6744 removes such strings after the
setup repairs at placement and after the tree, and gives gates far from
their enable's driver a buffer of their own beside it (16 buffers in r33).
On d33's placement the removal took 94 buffers and the worst setup slack
from -0.31 to -0.12 ns.

Run r33
=======

.. code-block:: text

   PASS spare share: 1347 spares and 504 ties, 1851 of 38089 placed instances (4.86%, at most 5%), 19539 um2, leakage 242248 pW at typical
   32 passed, 0 failed                     (floorplan check; its broken copy: 28 passed, 4 failed, as required)
   place: removed 94 buffers from 6 strings of at least 3 rebuffer cells
   cts: 16 enable buffers for gates far from their drivers
   cts: balance pass 1, 5255 pclk flops from 1.418 to 2.667 ns, target 2.667 ns, memories 2.293 ns
   cts: func slow setup wns -0.274 tns -0.989, hold wns 0.052 tns 0.000        (global-route wires)
   6_2_detail: func slow setup wns -0.016                                      (d33: -1.007)
   6_3_eco:    func slow setup wns -0.020, hold -0.089 (slow) / -0.059 (fast)  (d33: -1.348)
   closure: func slow before, setup wns -0.026
   closure: setup wns 0.045 after its repair
   6_final:    func slow setup wns -0.211 tns -0.407
   FAIL  slack  41 of 42 items passed
        fail setup/func/slow_1p08V_125C: -0.21083 ns (at least 0), g_lane[1].u_resample.green[0]_reg/Q
        to g_lane[1].u_matrix.product_green_q[9]_reg/D; 5 of 11509 endpoints miss, by 0.4065 ns in all

The memory enable path and the placement's strings were gone, but the
closure's setup repair strung rebuffer cells on lane 1's product paths again:
strings of 27, 18, 13 and 12 cells, where the routed database before it had
none longer than two. The repair read its result at +0.045 ns, and the routed
result missed by 0.211 ns. On the closure's functional result, with its
extracted wires, removing the strings took the worst slack to -0.038 ns, and
the path left was the ``sg13g2_nand3_1`` ``_49576_`` driving 0.095 pF with a
slew of 1.3 ns, a cell that has no stronger size. A buffer beside it took
the worst slack to +0.170 ns on those wires. Commit 0651fc9 makes both steps
part of the closure's functional round.

Every other group of r33's base sign-off passed, among them ``electrical``,
``equiv``, ``crossings``, ``gatesim`` (24 of 24), ``lvs``, ``routing`` and
``drc`` (3,558 s), so it ended ``SIGNOFF FAIL``, 27 passed, failed ``slack``.
Its own checks passed: floorplan 32
of 32, scan shift 16 of 16, four-state reset 10 of 10, clock tree 14 of 14
(skew 0.317 ns over 5,243 flops, latest flop 2.393 ns), TopMetal2 3 of 3.

Run r34
=======

.. code-block:: text

   closure: setup wns 0.045 after its repair
   closure: removed 68 buffers from 5 strings of at least 3 rebuffer cells
   closure: setup wns -0.027 after the strings' removal
   closure: buffered the slow driver _49576_/Y
   closure: setup wns 0.230 after the slow drivers' buffers
   closure func: 189 nets to route again ... 0 router violations
   6_final:    func slow setup wns 0.226, hold 0.251 (slow) / 0.070 (fast); shift hold 0.064 (fast)

Base
----

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed, 3735 s
   figures: synth_cells=34194 cell_area_um2=7.8788e+05 power_mw=89.107 setup_slack_ns=0.22752 hold_slack_ns=0.065827
   SIGNOFF PASS blonde_cfm-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   own checks: scan shift 16 of 16, four-state reset 10 of 10, clock tree 14 of 14
               (skew 0.317 ns over 5243 flops, latest flop 2.393 ns), TopMetal2 3 of 3

Setup is met by +0.228 ns at slow, on the fetch-stream path ``in_frame`` to
``u_input.ready_q_reg/D``; hold by +0.066 ns at fast in scan shift
(``scan_in[0]`` to ``u_xfer.coefficients[18]_reg``) and by +0.070 ns in the
functional mode (``u_xfer.gain[4]_reg`` to ``u_delay.tag_tap[13]_reg``).
``lock`` is not applicable because no locked copy stands beside the clone.
The final database holds 41,570 instances other than fill, 321 of them hold
cells and 1,851 spares and ties. ``scripts/clock_power.py`` on the base's
sign-off run:

.. code-block:: text

   part                        cells  internal switching of it wire  leakage    total
   tree buffers                 1251    18.354     9.914      4.207   0.0017   28.270
   padding buffers               156     0.625     0.153      0.047   0.0001    0.778
   clock network                1574    19.164    10.144      4.274   0.0018   29.310
   Spares: 1851 instances, 0.261 mW in all; of the clock network 0.026 mW into their clock pins

``r34-base.png`` draws the base with its spares in orange (``flow/picture.py``
on the final DEF, fill left out).

ECO 1
-----

.. code-block:: text

   repair: round 1 19 slew, capacitance or fanout misses, 0 memory inputs within 3%, 20 edits;
           rounds 2 to 4 and check round 5: 0 edits
   timing: func slow setup wns 0.229, fast hold wns 0.062 (shift); loop 7.515 ns of the 8.695 ns
           pclk period at slow, 86.4%, slack 1.180 ns
   count:  0 added, removed, resized or moved; 568 nets rewired or new;
           spares: 1307 in the base, 278 used, 1029 free; 544 spare tie cells
   own checks: scan shift 16 of 16, four-state reset 10 of 10, clock tree 14 of 14
               (skew 0.319 ns, latest flop 2.396 ns), TopMetal2 3 of 3

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 4253 s
   PASS  goals        7 of 7 items passed
   figures: power_mw=89.251 setup_slack_ns=0.22802 hold_slack_ns=0.064025 frozen_cells_added=0
            frozen_cells_removed=0 frozen_cells_resized=0 frozen_cells_moved=0
   SIGNOFF PASS blonde_cfm-eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The first check round found nothing to repair, so the wires that sign-off
reads are the ones that the last repair round judged. Rounds 3 to 5 each list
one miss that they leave: the base's net ``coefficients[10]`` from
``crossing_buffer_1056936`` counts 14 loads against the fanout limit of 8 in
the repair's reading, 5 cells and 9 antenna diodes; sign-off counts diodes as
capacitance and passed ``electrical``. ``r34-eco1.png`` draws eco1 with the
278 spares that ECO 1 uses in red.

ECO 2
-----

.. code-block:: text

   apply:  u_stall.run[1]_reg on spare_registers_ff_pclk_10, 256 um from its place
           (run[0] and pending on the same island, 253 and 251 um away)
           worst setup 0.062 ns at spare_registers_ff_pclk_10/D on placement estimates
   repair: round 1 slow setup wns -0.924 before (the context memories' A_MEN, as in run r24),
           26 setup endpoints below the margin, 2 edits; -0.332 after
           rounds 2 to 4 and check round 5: 1 setup endpoint below the margin, 0 edits
   timing: func slow setup wns -0.332, fast hold wns 0.061 (shift); loop 86.4%, slack 1.180 ns
   count:  0 added, removed, resized or moved; 716 nets rewired or new;
           spares: 1307 in the base, 347 used, 960 free

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.33205 ns (at least 0), in_valid to spare_registers_ff_pclk_10/D;
         1 of 11531 endpoints miss, by 0.332 ns in all
   PASS  crossings    7 of 7 items passed
   PASS  frozen       9 of 9 items passed

The path runs from ``in_valid`` through ``spare_context_inv_3`` (an
``inv_1`` of the context island driving 0.095 pF, 0.50 ns),
``spare_registers_o21ai_0`` (0.108 pF, slew 1.05 ns) and
``spare_context_a21oi_0`` (0.086 pF, 1.38 ns) to the stall flag's
``run[1]`` on a register island spare: the mapping took logic cells from
the context island for a register on the register island, and the wires
between the islands cost about 2.5 ns. The repair had no free spare that
mends it. The fix is not made: the mapping should take a cone's cells from
the island of the register that it feeds, or the repair should move such a
cell to a free spare of the same type nearer its loads. Every other group
of eco2's sign-off that had ended passed; its ``drc`` and ``goals`` had not
ended when the work was landed.
``r34-eco2.png`` draws eco2 with the 347 spares that ECO 1 and ECO 2 use
in red.

``make check-views`` passed: each SDC of both views read alone, and the
layer comparison failed, as it must, on a copy of the base's GDS with a
shape added on Activ and passed on eco2's:

.. code-block:: text

   gds_layers: 35 layers compared in 464.8 s; differing: Metal1.drawing (8/0), Metal2.drawing (10/0),
     Via1.drawing (19/0), Via2.drawing (29/0), Metal3.drawing (30/0), Via3.drawing (49/0),
     Metal4.drawing (50/0), Via4.drawing (66/0), Metal5.drawing (67/0)
   gds_layers: PASS, only Metal1 to Metal5 and Via1 to Via4 differ

Not run or not ended when the work was landed: eco2's ``drc`` and
``goals``, ``make
release`` and a run from an empty build folder at commit 0651fc9.
