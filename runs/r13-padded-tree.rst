======================================
r13: the padded tree, input stage free
======================================

Commit dd5544d, from r11's synthesis and floorplan: placement, the clock tree,
its padding and repair, routing and GDS on eight threads in 70 minutes, then a
whole ``signoff run`` on a saved copy of the final layout
(``-D layout=build/snap13``, eight cores, 9 minutes). Against r11 the input
stage is placed freely again, the side subtrees of r12 are left out, and the
padding starts and ends each chain with a strong buffer, pads four fifths of
what is missing in each of four passes and routes again only what changed.

.. code-block:: text

   cts: balance pass 1, 5213 pclk flops from 2.377 to 3.905 ns, 1% over 3.877 ns, target 3.877 ns
   cts: balance pass 5, 5213 pclk flops from 3.188 to 4.163 ns, 1% over 4.096 ns, target 3.877 ns
   FAIL  electrical   13 of 23 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_context.g_bank[1].u_row_a.u_sram/A_MEN 0.6091 ns (at most 0.5952)
           fail capacitance/func/slow_1p08V_125C: 5 pins over; worst hold8761/X 377.2 fF (at most 300), hold8732/X 371.8 fF (at most 300)
   FAIL  slack        36 of 42 items passed
           fail hold/func/fast_1p32V_m40C: -0.013882 ns (at least 0), in_data[1] to u_input.spare_data[1]_reg/D; 6 of 11419 endpoints miss, by 0.04472 ns in all
           fail hold/shift/fast_1p32V_m40C: -0.067901 ns (at least 0), scan_in[3] to g_lane[0].u_resample.weights[18]_reg/SCD; 8 of 10979 endpoints miss, by 0.1225 ns in all
   SIGNOFF FAIL blonde_cfm-base (not signed off): 26 passed; failed: slack, clocks, electrical, record

The clocks group failed only on pending rows that nothing failed under any
more: port-register skew and clock slew passed at every corner.

=============================  ==================  ==================  ==================
Figure                         r08                 r11                 r13
=============================  ==================  ==================  ==================
Setup WNS, slow                +0.059 ns           -1.386 ns           +0.088 ns
Hold WNS                       +0.041 ns           +0.030 ns           -0.068 ns (shift)
Port-register skew             fails (0.687 ns)    passes              passes
Clock slew, typical            180 ps              184 ps              91 ps
Slew misses, slow              5 pins              5 pins              1 pin (0.609 ns)
Capacitance misses, slow       11 pins             1 pin               5 pins
pclk skew over flops, slow     1.34 ns             1.46 ns             1.18 ns
Hold cells                     2,177               1,417               1,962
Delay cells in the tree        0                   578                 707
=============================  ==================  ==================  ==================

The pclk figures are the own clock-tree check's on wires extracted at nominal;
sign-off's clock skew figure for r13 is 1.22 ns.

Causes
======

With the input stage placed freely its control registers went back beside
the pipeline's advance logic, and setup held with +0.088 ns, the flow's own
extracted figure to the picosecond. The padding brought the flops' spread at
the slow corner from 1.34 to 1.18 ns and took the port registers and every
clock pin inside their limits. The rest of the spread is on branches whose
nets run round the array, where global-route wires and extracted wires
differ.

What is left is small and local: hold at two fetch inputs and at the first
scan input, one row A enable pin 14 ps over its slew limit, and five hold
cells that drive long nets. They are repaired on the routed database.

Next
====

A closure stage between routing and fill repairs slew, capacitance and hold
in the functional mode and hold in scan shift, on wires extracted for each
corner as sign-off extracts them (nominal capacitance times 1.12 and 0.88),
and routes again only the nets that changed. The wires are read before the
constraints, whose port budgets count from the registers' mean arrival: read
the other way round, the stage saw the fetch inputs' hold 62 ps better than
sign-off.
