======================================================================
r27: clean build of commit 9a633a7, with the spare ties kept on a load
======================================================================

Run r27 is ``make -j3 -k signoff THREADS=8 SIGNOFF_ARGS=--record`` on a
clean clone of commit 9a633a7 with an empty build folder, started at 03:55
UTC. Commit 9a633a7 gives each spare ``tiehi`` a load in the base and lets a
tie that an ECO empties keep a free spare's input of either kind within
40 um, or of its own kind within 120 um. From 04:42 the run went on at the
lowest scheduling priority beside run r29, so its later stages' times are not
comparable with other runs'.

Development run on r26's base
=============================

Before the clean build, the ECO stages of 9a633a7 ran both ECOs on r26's
routed base in a development folder (``make eco1 eco2 THREADS=4
ECO_BASE=<r26's flow folder>``), and ``signoff run signoff/blonde_cfm.toml -D
variant=eco1`` (then ``eco2``) ``-D layout=<r26's flow folder> --only
frozen,goals`` judged them. r26's base still holds its ``tiehi`` spares
without a net, so this judged the ECO side alone:

.. code-block:: text

   eco1 apply:  0 nets left without a load removed, 48 ties kept with a free spare's input
   eco1 repair: spare_tie_net_registers_29 keeps spare_registers_inv_1/A, 90 um away
                (and 13 more ties kept in the first repair round, none lost in any stage)
   eco1 timing: loop 7.750 ns of the 8.695 ns pclk period at slow, 89.1%, slack 0.945 ns
   eco1 count:  spares: 1307 in the base, 296 used, 1011 free
   eco2 count:  spares: 1307 in the base, 372 used, 935 free
   PASS  frozen       9 of 9 items passed            (eco1, and again for eco2)
   figures: frozen_cells_added=0 frozen_cells_removed=0 frozen_cells_resized=0 frozen_cells_moved=0
            (eco1, and the same four figures for eco2)

The goals of the bench and the outline have no figure in a run limited to
these two groups, so the goals group reported an error for those three and
passed its four cell-count goals.

Base
====

.. code-block:: text

   PASS spare ties: 2606 spare inputs on tie nets, 0 not
   PASS spare tie reach: 510 ties and 40 spare ties, each driving 1 to 8 inputs, the farthest 38.5 um away (at most 40, pin to pin)
   FAIL spare tie reach: ... ['spare_lane0_tiehi_0 drives 0']          (the broken copy, as required)
   PASS slow pclk skew: 0.362 ns over 5243 flops (at most 0.450 ns)
   PASS slow pclk insertion: latest flop at 2.342 ns, u_input.head_data[2]_reg/CLK (at most 2.500 ns)
   FAIL slow pclk port spares: 22 spares within 0.292 ns of the mean 2.281 ns of 388 port registers,
        the farthest spare_registers_ff_pclk_15 (at most 0.250 ns)

.. code-block:: text

   FAIL  slack        41 of 42 items passed
         fail hold/func/fast_1p32V_m40C: -0.018962 ns (at least 0), u_context.write_upper[28]_reg/Q
              to u_context.g_bank[0].u_row_a.u_sram/A_DIN[28]; 1 of 11494 endpoints miss
   PASS  electrical   19 of 19 items passed
   figures: power_mw=89.415 setup_slack_ns=0.13265 hold_slack_ns=-0.018962
   SIGNOFF FAIL blonde_cfm-base (not signed off): 28 passed; failed: slack

The memory input's slew that failed run r26 is met (``electrical`` 19 of
19). Two misses remain, and each decided a change:

- The own clock-tree check failed on the register island's 16 ``pclk``
  spares: they stand on the register block's early head at about 2.0 ns at
  slow, while the port registers' mean rose from 2.213 ns (r26) to 2.281 ns,
  since the input stage's head now ends at 2.342 ns. Commit 2000ee8 puts two
  ``buf_2`` between each of their nine leaves and them. On r27's balanced
  tree, with global-route wires, that moved them from 2.45 to between 2.64
  and 2.75 ns, and left the input island's spares where they were.
- Sign-off's hold at fast missed on one memory data input by 0.019 ns. The
  flow's timing of ``6_7_func.odb`` on the wires extracted after the
  functional round reads the same path at -0.023 ns, so that round's own
  rerouting moved it after its hold repair to 0.03 ns; the scan-shift round
  does not judge the functional mode. Commit 0f98de1 ends the closure with a
  round that repairs the functional mode's hold alone on the wires extracted
  after scan shift. Run by hand on r27's ``6_closed.odb``, that round found
  this one endpoint, inserted one hold buffer and routed it with no
  violation, and the flow's extracted timing of the result read hold at
  fast +0.063 ns and setup at slow +0.132 ns.

ECO 1
=====

.. code-block:: text

   extract: loop 7.657 ns of the 8.695 ns pclk period at slow, 88.1%, slack 1.038 ns
   report:  spares: 1307 in the base, 297 used, 1010 free; 0 function cells freed; 550 spare tie cells
   FAIL slow pclk port spares: 22 spares within 0.292 ns of the mean 2.281 ns (own check, as in the base)
   PASS  frozen       9 of 9 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  goals        7 of 7 items passed
   figures: power_mw=89.548 setup_slack_ns=0.1336 hold_slack_ns=0.06257 frozen_cells_added=0
            frozen_cells_removed=0 frozen_cells_resized=0 frozen_cells_moved=0
   SIGNOFF PASS blonde_cfm-eco1: 30 passed

It is the first ECO revision on spares that sign-off passed. Its repair
rounds had rewired the base's failing hold path, which read +0.063 ns before
them. The revision still failed its own clock-tree check on the same spares
as the base.

ECO 2
=====

.. code-block:: text

   route:  route: round 1, 1 gates over an antenna rule on eco_route_net_6_
           route: took spare_context_diode_0, 11 um away
           route: spare_tie_net_context_6 lost its last load and is removed
   count:  spares: 1307 in the base, 369 used, 938 free
   PASS  crossings    7 of 7 items passed
   PASS  frozen       9 of 9 items passed
   PASS  electrical   19 of 19 items passed
   FAIL  goals        6 of 7 items passed
         fail frozen_cells_removed: 1 (at most 0)
   figures: power_mw=89.578 setup_slack_ns=0.12262 hold_slack_ns=0.062725 frozen_cells_added=0
            frozen_cells_removed=1 frozen_cells_resized=0 frozen_cells_moved=0
   SIGNOFF FAIL blonde_cfm-eco2 (not signed off): 29 passed; failed: goals

The antenna repair of ECO 2's route took the context island's last diode on
``spare_tie_context_6``, and no free spare within 120 um had an input on a tie
that kept another load, so the tie lost its net and sign-off counted it as
removed (the only cell with no connected signal pin in eco2 and not in the
base). Commit 1dd6c70 makes the route and repair stages pass by a spare whose
taking would strand a tie. Run by hand on r27's eco2 database with that
commit's scripts, the route stage passed by ``spare_context_diode_0``, split
the net with ``spare_registers_buf4_6`` instead, and kept the tie high that
the buffer left with the input of a spare ``a22oi`` of the other kind.
