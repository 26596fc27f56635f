================================================================
r26: clean build of commit 74708d7, base and both ECOs on spares
================================================================

Run r26 is ``make -j3 -k signoff THREADS=8 SIGNOFF_ARGS=--record`` on a
clean clone of commit 74708d7 with an empty build folder, started at 00:35
UTC. It built the base with 1,347 spare cells, both ECO revisions on them as
metal-only changes, the views, every revision's own checks and sign-off.
It is the first run in which sign-off judged both ECO revisions built on
spares.

Base
====

.. code-block:: text

   PASS spare count: 1347 of 1347 planned spares, lane0 183, lane1 183, lane2 183, lane3 183, input 46, registers 227, output 26, south 56, context 20, sparse 240
   PASS spare tie reach: 510 ties, each driving 1 to 8 inputs, the farthest 38.5 um away (at most 40, pin to pin)
   PASS spare share: 1347 spares and 510 ties, 1857 of 37977 placed instances (4.89%, at most 5%), 19583 um2, leakage 242595 pW at typical
   restitch: before, 5550 flops, scan wire 828405 um over 5558 nets, 3585 flops off their predecessor's leaf
   restitch: after, 5550 flops, scan wire 766483 um over 5558 nets, 1585 flops off their predecessor's leaf
   PASS slow pclk skew: 0.340 ns over 5243 flops (at most 0.450 ns)
   PASS slow pclk insertion: latest flop at 2.320 ns, u_context.write_bank[2]_reg/CLK (at most 2.500 ns)
   PASS slow pclk port spares: 22 spares within 0.226 ns of the mean 2.213 ns of 388 port registers

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_context.g_bank[2].u_row_b.u_sram/A_DIN[18] 0.6526 ns (at most 0.5952)
         fail slew/shift/slow_1p08V_125C: 1 pins over; (the same pin)
   PASS  slack        42 of 42 items passed
   figures: synth_cells=34240 cell_area_um2=7.849e+05 power_mw=89.377 setup_slack_ns=0.15519 hold_slack_ns=0.038168 excepted_endpoints=588
   SIGNOFF FAIL blonde_cfm-base (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Setup is met by +0.155 ns at slow, on the fetch-stream path ``in_frame`` to
``u_input.ready_q_reg/D``, which the clock skew on that flop moved from
-0.010 ns (run r23); hold by +0.038 ns at fast in the functional mode
(``u_context.write_upper[2]_reg`` to a memory's ``A_DIN[2]``) and +0.067 ns
in scan shift. The workload takes 89.377 mW and the clock network 29.917
mW, of which the spares take 0.265 mW, 0.026 mW of it into the spare flops'
clock pins (``scripts/clock_power.py`` on the sign-off run). The final
database holds 41,315 instances other than fill, of them 307 hold cells,
1,857 spares and ties and the two clock skew buffers. The own checks passed:
floorplan 32 of 32 (and its broken copy failed as required), scan shift 16
of 16, four-state reset 10 of 10, clock tree 14 of 14, TopMetal2 spacing 3
of 3.

The one miss is a memory input that the closure's functional round left at
0.408 ns and whose net its own rerouting lengthened: the wire read 0.09 pF
before the closure and 0.14 pF after it (slew 0.653 ns). The leftover pass
ran only in the functional round, before that routing. Commit 2d21414 runs
it in the scan-shift round too, on the wires extracted after the functional
round.

The closure's fix on r26's route
--------------------------------

With the leftover pass in both rounds, the closure and final stages were run
again on r26's routed database in a folder of their own (``make -o
build/stamps/route final final-timing THREADS=4``). The scan-shift round
found the memory input again on the wires extracted after the functional
round, with three others, and buffered them; ``signoff run
signoff/blonde_cfm.toml --only timing`` on the result passed:

.. code-block:: text

   closure: buffered the slew miss at u_context.g_bank[2].u_row_b.u_sram/A_DIN[18]
   closure: 4 leftover buffers
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   figures: setup_slack_ns=0.15596 hold_slack_ns=0.034269

ECO 1
=====

.. code-block:: text

   apply:  0 cells added, removed, resized or moved; 513 nets rewired or new
   repair: round 1 22 slew, capacitance or fanout misses, 21 edits; rounds 3 and 4 left the base's memory input
           and two clock trunk nets over the fanout limit, which the tree keeps
   timing: func slow setup wns +0.150, fast hold wns +0.037; loop 7.666 ns of 8.695 ns, 88.2%, slack 1.029 ns
   count:  spares: 1307 in the base, 295 used, 1012 free; clock tree 1424 cells, 0 changed, 0 sinks added

.. code-block:: text

   PASS  frozen       9 of 9 items passed (base_layers, clock_tree, pins, pin_order, outline: 0 changes)
   PASS  slack        42 of 42 items passed
   FAIL  electrical   17 of 19 items passed (the base's memory input, 0.6526 ns)
   FAIL  goals        5 of 7 items passed
         fail frozen_cells_added: 2 (at most 0)
         fail frozen_cells_removed: 61 (at most 0)
   figures: power_mw=89.511 setup_slack_ns=0.15032 hold_slack_ns=0.036859 cells_resized=0 cells_moved=0 nets_rerouted=696
   SIGNOFF FAIL blonde_cfm-eco1 (not signed off): 28 passed; failed: electrical, goals

Sign-off found the same cells in the same places (``base_layers``), yet
counted 61 cells removed and 2 added. The two lists of cells whose signal
pins are all unconnected differ by exactly these: 61 ``sg13g2_tielo`` spare
ties lost their last load to the ECO, and the ECO stages removed their nets,
while two spare ``sg13g2_tiehi`` cells, which have no net in the base, were
connected to give constants. Commit 2d21414 keeps every tie on a net with
a load, moving a free spare's input from a neighbouring
tie of the same kind within 40 um, and takes a constant 1 from a tie that
already has a net, or from a spare inverter on a low tie. The spare
``tiehi`` cells are then of no use as they are placed.

``r26-base.png`` draws the base with its spares (orange), and
``r26-eco2.png`` the eco2 revision with the spares that ECO 1 and ECO 2 use
in red (``flow/picture.py``, with the used spares from eco2's count report).

ECO 2
=====

.. code-block:: text

   repair: round 1 took spare_context_buf2_0, 26 um from its driver, for the loads of _23198_;
           rounds 3 and 4 left only the base's memory input and the two clock trunk nets
   timing: func slow setup wns +0.182, fast hold wns +0.037; loop 88.2%, slack 1.029 ns
   count:  0 added, removed, resized or moved; 656 nets rewired or new; clock tree 1424 cells, 0 changed
           spares: 1307 in the base, 371 used, 936 free (lanes 188 used, 536 free; register block 140, 81;
           context island 13, 6; south 14, 40; sparse 16, 204)

.. code-block:: text

   PASS  crossings    7 of 7 items passed
   PASS  frozen       9 of 9 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   FAIL  electrical   17 of 19 items passed (the base's memory input)
   FAIL  goals        5 of 7 items passed
         fail frozen_cells_added: 5 (at most 0)
         fail frozen_cells_removed: 77 (at most 0)
   figures: power_mw=89.538 setup_slack_ns=0.18225 hold_slack_ns=0.036516 frozen_cells_resized=0
   SIGNOFF FAIL blonde_cfm-eco2 (not signed off): 28 passed; failed: electrical, goals

The memory enables' paths that ECO 2 broke on run r23's base (-0.386 ns) are
met: the context island's buffer took the stall flag's load off the write
enable's driver. ``make check-views`` failed on eco2's hand-off SDC, which
``flow/views.tcl`` wrote from the patched sources and so named the stall
flag's registers as the RTL does, while on spares they carry the spares'
names; the Makefile now gives the views the ECO's own constraints, and was
not run again. ``scripts/gds_layers.py`` on the two views' GDS, run by hand:

.. code-block:: text

   gds_layers: 35 layers compared in 182.1 s; differing: Metal1.drawing (8/0), Metal2.drawing (10/0), Via1.drawing (19/0),
               Via2.drawing (29/0), Metal3.drawing (30/0), Via3.drawing (49/0), Metal4.drawing (50/0), Via4.drawing (66/0), Metal5.drawing (67/0)
   gds_layers: PASS, only Metal1 to Metal5 and Via1 to Via4 differ

The run took 134 minutes, from an empty build folder to the last sign-off.

ECO 1 with the ties kept, on r26's base
---------------------------------------

The ECO stages of commit 2d21414's working tree ran ECO 1 again on r26's
routed base in a development folder (``make eco1 ECO_BASE=... THREADS=6``),
and ``signoff run ... -D variant=eco1 --only frozen,goals`` judged it:

.. code-block:: text

   apply:  2 nets left without a load removed, 46 ties kept with a free spare's input
           spare_registers_inv_8 drives a constant 1, 84 um from spare_registers_ff_reg_clk_11/RESET_B
   count:  0 added, removed, resized or moved; spares: 296 used, 1011 free
   timing: func slow setup wns +0.150, fast hold wns +0.037; loop 7.753 ns of 8.695 ns, 89.2%, slack 0.942 ns
   PASS  frozen       9 of 9 items passed
   FAIL  goals        3 of 7 items passed
         fail frozen_cells_removed: 8 (at most 0)
   figures: frozen_cells_added=0 frozen_cells_removed=8 frozen_cells_resized=0 frozen_cells_moved=0

(The goals of the bench and the outline had no figure in a run limited to
these two groups and are not counted here.) Eight ties, in lane 2's island
and the register block's, still lost their last load: no free spare of
another tie of their kind stood within 40 um of them.
