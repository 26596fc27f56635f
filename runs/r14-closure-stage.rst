==============================
r14: the closure stage on r13
==============================

Commit 579c3ce: ``make final`` on r13's routed database, which ran the new
closure stage, fill and the GDS on eight threads in 13 minutes, then a whole
``signoff run`` on a saved copy of the final layout (``-D layout=build/snap14``,
eight cores, 27 minutes, most of it DRC). The stage extracted the routed
layout for each corner and repaired in two sessions:

.. code-block:: text

   closure: func slow before, setup wns 0.088, hold wns -0.003
   closure: func fast before, setup wns 2.671, hold wns -0.020
   closure: buffered the slew miss at u_context.g_bank[1].u_row_a.u_sram/A_MEN
   closure: buffered the capacitance miss at hold8732/X
   closure: 6 leftover buffers
   closure: func, 339 nets to route again
   closure: 0 router violations
   closure: shift fast before, setup wns 8.214, hold wns -0.066
   closure: shift, 82 nets to route again
   closure: 0 router violations

The flow's figures before the repair equal sign-off's on r13 to a few
picoseconds (setup +0.088 ns, functional hold -0.003 and -0.020 ns against
-0.002 and -0.014 ns). Sign-off then failed only on the pending rows of r08,
which nothing failed under, and on the record of r08's figures:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed, 1439 s
   PASS  goals        3 of 3 items passed
   SIGNOFF FAIL blonde_cfm-base (not signed off): 27 passed; failed: clocks, electrical, record

==============================  ==================  ==================
Figure                          r13                 r14
==============================  ==================  ==================
Setup WNS, slow                 +0.088 ns           +0.088 ns
Hold WNS, functional            -0.014 ns           +0.043 ns
Hold WNS, scan shift            -0.068 ns           +0.035 ns
Slew misses                     1 pin               0
Capacitance misses              5 pins              0
Port-register skew, clock slew  pass                pass (91 ps)
Cells other than fill           41,563              41,653
Hold cells                      1,962               2,046
Sign-off clock skew figure      1.22 ns             1.22 ns
IR drop, worst rail             0.17%               0.17% (2.02 mV)
==============================  ==================  ==================

The worst setup path is ``g_lane[0].u_sharpen.detail_delay_q[3]`` to
``g_lane[0].u_sharpen.boost_q[15]`` at the slow corner. The worst hold paths
are ``scan_in[5]`` into ``g_lane[0].u_matrix.product_red_q[20]`` in scan
shift and ``in_data[77]`` into ``u_input.spare_data[77]`` in the functional
mode, both at the fast corner.

With the pending list emptied of r08's rows, the same layout was run again
with ``--record`` (run record in the README and ``runs/signoff.csv``). The
pclk skew over flops stays at r13's 1.18 ns, against the aim of 0.5 ns.
