===========================================================================
r32: clean build of commit 44eaeae, stopped in the base's closure on a tree
===========================================================================

Run r32 is ``make -j3 -k signoff THREADS=8 SIGNOFF_ARGS=--record`` on a clean
clone of commit 44eaeae with an empty build folder, started at 16:11 UTC. It
is the first layout of the RTL whose register port performs no access while
the register domain is in reset (commit 3036dc1). It was stopped at 19:40,
during the base's closure, because its ``pclk`` tree was about 4 ns late and
could not meet setup or the own clock-tree check. No sign-off group ran, and
no ECO stage started.

Run r31, the same command on a clean clone of commit c18c32f started at
15:52, was stopped at 16:10 during synthesis, once continuous integration on
that commit (``.ci/run`` on a clean clone, empty HOME) failed the floorplan
check:

.. code-block:: text

   FAIL spare flop pins: 66 spare flops on their clock's port through buffers, their region's reset and scan_en;
        ['spare_south_ff_pclk_0 RESET_B on _29608_', ...]

``_29608_`` is the tie high of the request synchronizer's two flops, which
have no reset. In the new placement they were the nearest ``pclk`` flops to
the south island, whose six spare flops took their reset from them. Commit
44eaeae passes by tied reset nets. The same placement then passed, 32 of 32,
and its broken copy failed on four items, as it must. In r32:

.. code-block:: text

   32 passed, 0 failed                     (floorplan check)
   test-floorplan: PASS, and the broken copy failed as it must

Cause
=====

The tree stage's balance padded every ``pclk`` flop towards 5.777 ns, where
release 1.1's and earlier trees balanced at 2.6 to 2.7 ns (run r17: pass 1
target 2.655 ns):

.. code-block:: text

   cts: balance pass 1, 5255 pclk flops from 1.423 to 5.777 ns, target 5.777 ns, memories 2.392 ns
   cts: balance pass 4, 5255 pclk flops from 4.493 to 5.695 ns, target 5.777 ns, memories 5.480 ns
   latency_slow.rpt: 4.037 (u_context.g_bank[2].u_row_b.u_sram/A_CLK) to 6.780 ns
                     (u_error.g_bank[2].capture_q[14]_reg/CLK), skew 2.743 ns
   6_3_eco summary:  func slow setup wns -0.616 tns -3.640
   closure: func slow before, setup wns -0.390, hold wns 0.250
   closure: setup wns -0.452 after its repair          (RSZ-0062, unable to repair all)

Tracing the latest flop's clock up from ``u_error.write_data[10]_reg`` on
the tree stage's output (placement estimates):

.. code-block:: text

   clkbuf_trunk_north_split_1/X   1.141 ns at (1189, 1070) um
   max_length8575/X               1.572 ns at (1189, 95) um
   u_error_gate.u_cell/GCLK       2.618 ns at (1208, 125) um
   clkbuf_gate_19/X               3.570 ns at (2148, 756) um
   clkbuf_4_8__f_error_clk/X      4.102 ns

The tree builder's clock-net repair had put one buffer (``max_length8575``,
RSZ-0047, one long wire) between the north hub's split and four gates: the
error memory's gate, two of its capture gates and a context bank's lower
gate. The step that brings the gates back to their hub judged a gate's side
by the name of its driver, which was no longer a trunk buffer, so the four
north gates went to the south hub and drove their flops from there.
``r32-tree.png`` is the tree stage's result (``flow/picture.py`` on a DEF
written from ``5_cts.odb``), with the four gates and the buffer in red at
the south hub. Development run d31, a build of the same RTL at four threads
stopped in detailed routing, shows the same fault (pass 1 target 5.834 ns),
so it follows the placement, not the thread count.

Fix
===

Commit 1a69e84 notes each gate's side when it is put at its hub, before the
tree is built, and brings a repair buffer between the hub and a gate to the
hub with it. The tree stage alone, run again on r32's placement with that
change (development run d33, six threads):

.. code-block:: text

   cts: max_length8575 in front of u_error_gate.u_cell brought to the north hub    (and three more gates)
   cts: 29 clock gates back at their hubs, each with a buffer
   cts: balance pass 1, 5255 pclk flops from 1.422 to 2.667 ns, target 2.667 ns, memories 2.291 ns
   cts: balance pass 4, 5255 pclk flops from 2.296 to 2.737 ns, target 2.667 ns, memories 2.592 ns
   latency_slow.rpt: 2.107 (u_context.g_bank[2].u_row_a.u_sram/A_CLK) to 2.806 ns
                     (spare_registers_ff_pclk_15/CLK, a register island spare clocked later on purpose), skew 0.698 ns

d33 then routed that tree. After the flow's post-route repair (stage
``6_3_eco``, its own extraction, before the closure), setup at slow was worse
than r32's on a data path, not on the tree:

.. code-block:: text

   d33 6_2_detail: func slow setup wns -1.007 tns -10.441, hold -0.181 (slow) / -0.139 (fast); 41371 cells
   d33 6_3_eco:    func slow setup wns -1.348 tns -14.653, hold -0.080 (slow) / -0.055 (fast); 41536 cells
   worst path:     u_input.mode[2]_reg to u_context.g_bank[3].u_row_b.u_sram/A_MEN, the next five
                   to other memories' enables
     3  0.598 pF  slew 1.889  1.267 ns  place4872/X (sg13g2_buf_2)
     8  0.482 pF  slew 1.524  1.167 ns  fanout9121/X (sg13g2_buf_2)

The memory enable net from the input stage reaches every memory through
two ``buf_2`` of the placement's repair, each driving about half a
picofarad, and loses about 2.4 ns in them. Run r24's eco2 missed the same
path (-0.386 ns) for another reason, a far spare's load on the enable's driver.
In r32 the late tree hid it, because the memories' clocks were 3 ns late
too. The closure's setup repair had not run on d33 when the session
stopped, so whether it closes the path is not known. Not run after the
fix: the closure, any ECO, the own checks on a final database and
sign-off.

Checks of the current RTL without a layout
==========================================

r32's synthesis of all three revisions finished before the stop. On those
netlists and the patched sources, with the testbench of commit 3036dc1:

.. code-block:: text

   base: gatesim 12 of 13 items passed (synth/test=reg_reset: passes from seed1, seed2, seed3, ones; every run alike)
   eco1: gatesim 12 of 13 items passed; design 14 of 14, bench 16 of 16 (patched RTL)
   eco2: gatesim 12 of 13 items passed; design 14 of 14, bench 16 of 16 (patched RTL)
   eco2, run reg_reset: reg_reset_update drain: shadows hold frame 5's configuration whole, update loaded

The one gatesim item left in each is the final netlist's, which needs the
layout. Equivalence, crossings and the structure checks also read the final
database and could not run.

ECO repair's check round
========================

The ECO repair's memory-input margin and check round (commit c18c32f) were
run once, outside the flow, on r32's routed database ``6_route.odb`` with
the wires that the closure had extracted from it, to see the new procedures
work on a routed database. The round listed 3 memory inputs within 3% of
their slew limit, found no free buffer within 250 um for one of them and
split the others' nets as before, made 4 edits and routed 10 nets. Because
the tree was wrong, its timing figures say nothing about the ECO.

====================================  ============  ==============  ============
Figure                                r30           r32             d33 (tree)
====================================  ============  ==============  ============
Commit                                1dd6c70       44eaeae         1a69e84
Floorplan check                       32 of 32      32 of 32        (r32's)
Balance target, pass 1                              5.777 ns        2.667 ns
Latest flop after balance, pass 4                   5.695 ns        2.737 ns
Tree stage report, pclk latency                     4.037-6.780     2.107-2.806
Post-route setup, slow (6_3_eco)                    -0.616          -1.348
Closure, func setup before / after                  -0.390/-0.452
Base sign-off                         PASS          not run         not run
====================================  ============  ==============  ============
