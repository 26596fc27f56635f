======================================
r15: ECO 1 and ECO 2 on the r14 base
======================================

Commit 98e5ef1: ``make eco1`` on r14's routed base on six threads in
31 minutes, then ``make eco2`` on eco1's result, and a whole ``signoff run
-D variant=eco1 --record`` on eco1's layout (three cores). ECO 2 stopped in its
first stage twice, and the second attempt ran with the constraints read again
after the new registers existed (commit of run r14).

ECO 1
=====

.. code-block:: text

   eco: 12 new and 0 removed registers
   eco: 28 changed endpoints
   eco: copied 251 gates for 28 changed endpoints
   eco: swept 29 dead cells
   eco: edited database matches the patched netlist at 18213 endpoints
   report: base: 41653 placed instances, every instance but fill
   report: added and moved: 309, 0.74% of the base (at most 1%)
   report: clock tree: 1924 cells, 0 changed, 12 sinks added, 0 lost by kept cells

The twelve bound registers joined existing leaves with a spare place, each
leaf then at 8 sinks, and chains 5 and 7. Four of the transfer copy's registers
hang on ``reg_clk`` leaves 170 to 925 um away, the nearest with a spare place.

==========================================  =====================  =====================
Figure                                      base (r14)             eco1
==========================================  =====================  =====================
Setup WNS, slow (ECO's extracted report)    +0.119 ns              +0.025 ns
Hold WNS, fast (ECO's extracted report)     +0.078 ns              +0.036 ns
Error-diffusion loop, slow                  50.5% of the period    81.2% (slack 1.635 ns)
Cells added / removed / moved                                      309 / 29 / 0
==========================================  =====================  =====================

Sign-off of eco1 found two misses that the ECO's own report did not show:

.. code-block:: text

   fail slew/func/slow_1p08V_125C: 1 pins over; worst u_context.g_bank[2].u_row_b.u_sram/A_DIN[13] 0.6587 ns (at most 0.5952)
   fail hold/func/fast_1p32V_m40C: -0.017954 ns (at least 0), u_xfer.gain[11]_reg/Q to g_lane[0].u_diffuse.residual[5]_reg/D; 1 of 11443 endpoints miss

The run (34 minutes on three cores) ended ``SIGNOFF OPEN blonde_cfm-eco1
(not signed off): 28 passed; open: slack, electrical``, with both misses in the
pending list and the figures recorded. Equivalence against the resynthesized
patched RTL, the frozen layout (clock tree, pins, pin order and outline, with
the twelve registers excepted), the 1% goal, crossings, the patched testbench,
gate simulation, mutants, DRC and LVS passed. The own checks on eco1 passed
scan shift (16), the reset simulation (10) and TopMetal2 spacing (3); the
clock-tree check failed its leaf reserve, since the new registers filled the
spare places that it keeps. The clamp adds about ten logic
levels to the one-cycle loop, which still closes at the slow corner with
1.6 ns to spare.

ECO 2
=====

.. code-block:: text

   eco: 11 new and 0 removed registers
   eco: placed 63 new cells
   [ERROR ODB-0372] Attempt to disconnect iterm _35453_/B1 of dont_touch net _20299_
   eco: repair_timing -setup -setup_margin 0.2 -skip_buffer_removal failed: ODB-0372

The first attempt missed setup by 5.3 ns on the stall request's synchronizer,
because the constraints were read before the new registers existed and their
bound matched nothing. With them read again the worst path was
``u_input.stripe_open_reg/D`` at -2.07 ns on placement estimates, and setup
repair, which the stage confines to the new cells and their nets, tried to
rebuffer a held net and stopped.

Next
====

The ECO stage needs the closure stage after its own repair, as the base has,
so that its last misses are repaired on wires extracted for each corner. For
ECO 2, the window level's gates must be placed by the input stage's column
counter, from which ``stripe_open`` is computed, and setup repair must be
allowed onto the nets that feed the new cells.
