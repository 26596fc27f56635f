===============================================
r11: input stage by the pins and a padded tree
===============================================

The flow from placement to GDS on six to eight threads, run from scripts that
were not committed: commit dd5544d holds them without the input-stage box and
with the padding of r12, then a whole ``signoff run`` on a saved copy of the final layout
(``-D layout=build/snap11``, six cores, 8 minutes).
Against r08:

- Placement moves the input stage's registers, and the gates that feed only
  them, into a box on the west edge that spans the fetch pins, and gives the
  macro inputs on the far side of a crossing net a buffer of their own beside
  their pins.
- The clock tree stage pads every branch with delay cells up to the arrival
  that 99% of the flops precede, on global-route wires, in three passes, moves
  leaf buffers more than 100 um from their flops back to them, and repairs
  setup and hold on global-route wires.

.. code-block:: text

   FAIL  electrical   15 of 25 items passed
           fail slew/func/slow_1p08V_125C: 5 pins over; worst fanout8061/A 2.674 ns (at most 2.507)
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst hold9015/X 317.3 fF (at most 300)
   FAIL  slack        41 of 42 items passed
           fail setup/func/slow_1p08V_125C: -1.3859 ns (at least 0), u_input.mode[0]_reg/Q to g_lane[0].u_gate.u_cell/GATE; 25 of 11432 endpoints miss, by 8.043 ns in all
   FAIL  clocks       14 of 18 items passed
           fail slew/func/typ_1p20V_25C: 183.97 ps (at most 150), u_context.read_done[2]_reg/CLK; 1 of 5484 pins over
   SIGNOFF FAIL blonde_cfm-base (not signed off): 26 passed; failed: slack, clocks, electrical, record

The other misses were pending rows that nothing failed under any more: the
port-register skew, and the slew at row B's macro pins at every corner.

=============================  ==================  ==================
Figure                         r08                 r11
=============================  ==================  ==================
Setup WNS, slow                +0.059 ns           -1.386 ns (25)
Hold WNS                       +0.041 ns           +0.030 ns
Port-register skew             0.687 ns (fails)    passes
Slew misses at macro pins      5 pins              0
Slew misses, slow              5 pins              5 pins (buffer inputs)
Capacitance misses, slow       11 pins             1 pin
Clock slew, typical            180 ps (3 pins)     184 ps (1 pin)
pclk skew over flops, slow     1.34 ns             1.46 ns
Hold cells                     2,177               1,417
=============================  ==================  ==================

Causes
======

The box and the macro-side buffers did what they were for: no port register
and no macro pin failed. The padded tree did not. Its flops spread over
2.42 to 3.88 ns after routing, with half of them within 0.12 ns, but lane 0's
gate and its 719 flops came at 2.42 to 3.29 ns. That gate stood south of the
array, 1 mm from the input stage, and its subtree ran nets round the array's
west end to flops on both sides. Global-route wires put those nets 0.6 ns off
their extracted delay, so the padding aimed at the wrong arrivals, and the
branch's latest flop stopped it from padding the gate itself.

Every setup miss starts at ``u_input.mode[0]``, which now stands by the fetch
pins and reaches the lane and error clock gates' enables and the pipeline's
advance logic in the middle of the block. Lane 0's early gate clock took
1.4 ns from its gating check. Hold cells from the imbalance sat on the same
nets (1.1 ns on the path to ``u_input.ready_q``).

Next
====

Each clock net with sinks on both sides of the array gives the sinks of its
smaller side a buffer of their own before the tree is built, so that every
subtree stays on one side and only one wire a subtree goes round the array.
The padding starts and ends each chain with a strong buffer, since a delay
cell driven from a long tree net took 1.25 ns for its 0.62, and routes again
only what it changed between passes.
