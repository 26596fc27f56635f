=====================================================
r23: spare antenna diodes and 20 sparse points, base
=====================================================

Run r23 built the base from a copy of the working tree after commit 1544931,
with the plan of commit 64aebc8 (spare antenna diodes in every island and at
every sparse point, 20 sparse points), the closure's margins of 10% and the
chains restitched after the tree, by ``make final final-timing
THREADS=8``, ``make test-floorplan`` and ``make signoff-base THREADS=8``. It
is a development run, made so that ECO 1 can repair its long nets' antennas
with spare diodes.

The floorplan check first failed on two of its own rules: it took a sparse
spare's number for its point, which held only while each type stood once at
a point, and it held the sparse points 250 um apart, which 20 points no
longer meet (two stand 215 um apart). Commit 64aebc8 changes both, and the
check then passed 32 of 32:

.. code-block:: text

   PASS spare count: 1273 of 1273 planned spares, lane0 179, lane1 179, lane2 179, lane3 179, input 44, registers 217, output 24, south 52, sparse 220
   PASS spare tie reach: 480 ties, each driving 1 to 8 inputs, the farthest 31.6 um away (at most 40, pin to pin)
   PASS spare islands: islands within 150 um of their anchors (farthest 89 um), 20 sparse points at least 215 um apart
   PASS spare share: 1273 spares and 480 ties, 1753 of 37873 placed instances (4.63%, at most 5%), 18607 um2, leakage 225616 pW at typical

.. code-block:: text

   restitch: before, 5550 flops, scan wire 828543 um over 5558 nets, flop links 306610 um round the array, 3590 flops off their predecessor's leaf
   restitch: after, 5550 flops, scan wire 766921 um over 5558 nets, flop links 291503 um round the array, 1594 flops off their predecessor's leaf
   PASS slow pclk skew: 0.344 ns over 5243 flops (at most 0.450 ns)
   PASS slow pclk insertion: latest flop at 2.314 ns, g_lane[2].u_resample.color_q[1]_reg/CLK (at most 2.500 ns)
   PASS slow pclk port spares: 22 spares within 0.246 ns of the mean 2.238 ns of 388 port registers, the farthest spare_registers_ff_pclk_15 (at most 0.250 ns)
   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_context.g_bank[3].u_row_a.u_sram/A_DIN[25] 0.6073 ns (at most 0.5952)
   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.010382 ns (at least 0), in_frame to u_input.ready_q_reg/D; 1 of 11509 endpoints miss, by 0.01038 ns in all

.. code-block:: text

   FAIL  record       15 of 17 items passed
         fail cell_area_um2: 7.8374e+05, recorded as 7.6508e+05 (within 1.53e+04)
         fail excepted_endpoints: 584, recorded as 580 (within 0.02)
   SIGNOFF FAIL blonde_cfm-base (not signed off): 27 passed; failed: slack, electrical, record

The base has 41,236 instances other than fill, of them 1,753 spares and
ties (4.3%, 18,607 um2), and 326 hold cells. Hold is met by +0.057 ns (fast,
functional mode), the workload takes 89.35 mW and the clock network 29.93
mW, of which the spares' own power is 0.265 mW, 0.026 mW of it into the
spare flops' clock pins. ``r23-base.png`` draws it with its spares.

Two of the base's own limits are not yet held by the flow, as in runs r21
and r22. The fetch-stream path from ``in_frame`` and ``in_first`` to
``u_input.ready_q_reg`` ends between -0.010 and +0.097 ns from run to run
(r20 to r23), and the input stage's island of spares stands beside it. A
memory input's slew or a flop's load ends just over its limit after the
closure's scan-shift round routes its net again, with margins of 5% (r22)
and of 10% (r23). Both need a change of the flow before the clean build:
the input island kept off the port registers' rows, and the scan-shift
round made to repair the slew and capacitance of the nets that it routes.

ECO 1 on r23's spares
=====================

The ECO stages of the working tree after commit 64aebc8, with the route
stage's antenna repair by spare diodes, ran ECO 1 on r23's routed base
(``make eco1 ECO_BASE=... THREADS=6``, in a folder of its own):

.. code-block:: text

   apply:  246 cells on spares, 12 spare flops, 1 tiehi; 162537 cells as in the base, none added, removed, resized or moved
   route:  12 spare buffers on the bound's nets; 480 nets to route again; detailed route 291 s, 0 router violations
           2 antenna violations on 2 rewired nets
           spare_sparse_diode_34 protects spare_sparse_buf2_17/A (20 um), spare_south_diode_1 protects spare_south_buf4_0/A (9 um)
           0 router violations, 0 antenna violations
   repair, functional round 1, extracted wires:
           slow setup wns -0.042 ns (in_frame to u_input.ready_q_reg/D), fast hold wns +0.057 ns
           loop 7.430 ns of 8.695 ns, 85.5%, slack 1.265 ns at slow

The route stage thus completes by metal alone. The first repair round took
two far spare buffers for the fetch-stream path, which the base itself
misses by 0.010 ns, and its reroute left one antenna violation that a first
diode 34 um away did not clear; the run was stopped in the second diode's
reroute to land this record. The clamped loop on spares reads 85.5% of the
period with 1.265 ns of slack at slow on extracted wires, against 79.9% with
1.745 ns in release 1.1, where the clamp's cells stood at their ideal places.
The later repair rounds, the finish, the count, ECO 2 and sign-off of both
revisions were not reached.
