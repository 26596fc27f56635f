==============================================================
r22: spares, chains restitched after the tree, ECO 1 on spares
==============================================================

Run r22 built the base from a clean clone of commit 3d4ee55 (the enlarged
register island, the chains stitched again after the tree, the spares'
supplies connected as they are made, the closure's setup margin of 0.06 ns)
by ``make final final-timing THREADS=8`` and ``make signoff-base
THREADS=8``, in 47 minutes to the final timing report. ECO 1 was then
applied to its routed base by the metal-only ECO stages of the working tree,
which are not committed with this record's commit as they ran. It is a
development run.

Base
====

.. code-block:: text

   restitch: before, 5550 flops, scan wire 828267 um over 5558 nets, flop links 306222 um round the array, 3585 flops off their predecessor's leaf
   restitch: after, 5550 flops, scan wire 761641 um over 5558 nets, flop links 288590 um round the array, 1590 flops off their predecessor's leaf
   FAIL  electrical   15 of 19 items passed
         fail slew/func/slow_1p08V_125C: 1 pins over; worst u_context.g_bank[3].u_row_a.u_sram/A_DIN[12] 0.5982 ns (at most 0.5952)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_delay.tag_tap[52]_reg/Q 301.7 fF (at most 300)
   FAIL  record       15 of 17 items passed
         fail cell_area_um2: 7.8109e+05, recorded as 7.6508e+05 (within 1.53e+04)
         fail excepted_endpoints: 586, recorded as 580 (within 0.02)
   SIGNOFF FAIL blonde_cfm-base (not signed off): 28 passed; failed: electrical, record

Every own check passed: floorplan, scan shift 16 of 16 on the restitched
chains, four-state reset simulation 10 of 10, clock tree 14 of 14 (port
spares within 0.220 ns of the port registers' mean at slow), TopMetal2
spacing 3 of 3. The two electrical misses are left by the closure's
scan-shift round, which routes nets again after the functional round has
repaired slew and capacitance with margins of 5%. The record check fails on
the spares' cell area, and because the scan exceptions now cover 11
endpoints instead of 8: the restitched chains start farther from their
ports, and three ``scan_in`` nets gained an antenna diode, which the
exceptions cover as endpoints.

A third closure round in the functional mode repaired both misses on a copy
of this base, but its slew repair put weak buffers on the decode that
enables the error memories from ``u_input.mode[2]``, and sign-off then read
setup at -0.994 ns, with or without a setup repair in that round, because the
round judged the new buffers' nets by wire-load models before they were
routed. The flow keeps two rounds, and the functional round now repairs slew
and capacitance with margins of 10% (commit 1544931). On a copy of r22's
routed base, closure with those margins mended the memory input's slew, but
``u_delay.tag_tap[52]_reg/Q`` then read 302.9 fF against 300 fF in sign-off:
the scan-shift round puts a hold cell on that flop's scan branch and routes
the net again after the functional round has judged it. Every other check of
that run passed, setup included.

================================  ==========================  ==========================
Base, slow corner unless said     Release 1.1 (r20)           r22
================================  ==========================  ==========================
Setup margin (sign-off)           +0.097 ns                   +0.064 ns
                                                              (``u_input.mode[2]`` to
                                                              ``u_input.head_data[100]``)
Hold margin (sign-off)            +0.067 ns                   +0.046 ns (shift, fast,
                                                              ``scan_in[0]``)
pclk skew over flops (own)        0.438 ns                    0.344 ns
Latest flop (own)                 2.295 ns                    2.305 ns (a lane 3 spare)
Port-register skew (sign-off)     0.292 ns                    0.218 ns
Hold cells                        390                         232
Power, workload (sign-off)        88.86 mW                    89.31 mW
Clock network power (sign-off)    29.78 mW                    29.89 mW
Spares' own power                                             0.265 mW, of it 0.026 mW
                                                              into the spare flops' clock
                                                              pins
Instances other than fill         39,452                      40,992, of them 1,567
                                                              spares and ties (3.8%)
Spare area                                                    17,222 um2
IR drop                           0.14%                       0.14%
Loop share (flow's report)        49.5%                       52.3%
================================  ==========================  ==========================

The hold cells fell from 390 to 232, since no link of a chain needs a hold
cell in scan shift any more. ``r22-base.png`` draws the base with its spares
in orange.

ECO 1 on spares
===============

The apply stage mapped ECO 1 onto 246 logic spares, 12 spare flops (all in
the register island) and one spare ``tiehi``, with no cell added, removed,
resized or moved (162,486 cells, fill included), and the edited database
matched the patched netlist. The used spares' output nets take the patched
registers' names (``u_xfer.copy_gain[8]`` and so on). ``r22-eco1-spares.png``
marks the 259 used spares in red.

The first routes of the rewired nets did not converge (541 violations, all
on the bound's shadow nets), because an incremental global route in a
session that reads the database from disk marks no net as changed, and the
old guides led the new nets across the memory array. With the changed nets'
wires removed and a plain global route, the detailed route ended with no
violation in 310 s. The route stage then stopped on two antenna violations
of the bound's nets, about 2 mm long from the register island to the lanes
(ratios of 360 to 430 against 200 on Metal3 and Metal4), with no free buffer
within reach along the south strip and the channel east of the array. The
repair rounds, the finish, the count, ECO 2 and sign-off of both ECO
revisions were not reached.

Open
====

- Spare antenna diodes in the islands and spare buffers with diodes along the
  south strip and the channel, so that the bound's long nets can be repaired
  by metal alone (*Blonde-CFM design review*, row S10).
- The repair with spare buffers of the setup that the bound's nets miss on
  estimates (-2.18 ns at ``g_lane[0]`` residual before routing), the rest of
  both ECO revisions and their sign-off.
- The capacitance that the closure's scan-shift round leaves on a net that it
  routes again (302.9 fF against 300 fF on one flop's output with the wider
  margins).
