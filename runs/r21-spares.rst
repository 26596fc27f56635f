==================================================
r21: spare cells in the base, development run
==================================================

Run r21 built the base with the spare cells of *Blonde-CFM specification*,
section Spare cells and metal-only ECOs, from a copy of the working tree
taken before commit 7531ab7 (the spare plan of that commit, release 1.1's
tree stage, no restitch). ``make place THREADS=4``, then ``make final
THREADS=6`` and ``make signoff-base THREADS=6``, in a folder of its own. It
is a development run: it judged the spares at placement and on the routed
base, and gave the apply stage of the metal-only ECO a base to work on.

Placement
=========

The plan's 1,094 spare cells and 423 ties went into eight islands and 12
sparse points (``r21-base.png``, spares in orange). The floorplan check
passed 31 of 31.

.. code-block:: text

   PASS spare count: 1094 of 1094 planned spares, lane0 175, lane1 175, lane2 175, lane3 175, input 59, registers 156, output 23, south 48, sparse 108
   PASS spare tie reach: 423 ties, each driving 1 to 8 inputs, the farthest 27.0 um away (at most 30, pin to pin)
   PASS spare islands: islands within 150 um of their anchors (farthest 86 um), 12 sparse points at least 284 um apart
   PASS spare chains: 9 island runs, each consecutive in one chain
   PASS spare share: 1094 spares and 423 ties, 1517 of 37637 placed instances (4.03%, at most 5%), 16834 um2, leakage 206432 pW at typical

Setup after placement was -0.03 ns, as in release 1.1. The tree took the 66
spare flops as sinks, and no leaf has more than seven.

Routed base
===========

.. code-block:: text

   FAIL  grid         6 of 7 items passed
         fail pins: 2902 supply pins are on no net of their kind (global_connect ties cells that were added late): spare_registers_nand2_3/VDD, ...
   ERROR ir           0 of 1 items passed
   FAIL  record       16 of 17 items passed
         fail cell_area_um2: 7.8289e+05, recorded as 7.6508e+05 (within 1.53e+04)
   SIGNOFF FAIL blonde_cfm-base (not signed off): 27 passed; failed: grid, ir, record

The spare logic and the ties are marked dont_touch, and the finish stage's
``global_connect`` cannot connect a dont_touch cell's supply pins, so 1,451
spares had none. Commit 3d4ee55 connects each spare's supplies as it is made,
and the floorplan check now checks them (it failed on this run's placed
database with 3,034 pins). The record check fails because the cell area grew
by the spares, 2.3% against a tolerance of 2% of release 1.1's recorded
figure; a recorded run writes the new figure. Every other check passed,
LVS and DRC included.

================================  ==========================  ==========================
Base, slow corner unless said     Release 1.1 (r20)           r21
================================  ==========================  ==========================
Setup margin (sign-off)           +0.097 ns                   +0.019 ns (``in_first`` to
                                                              ``u_input.ready_q_reg/D``)
Hold margin (sign-off)            +0.067 ns                   +0.049 ns (shift, fast)
pclk skew over flops (own)        0.438 ns                    0.397 ns
Latest flop (own)                 2.295 ns                    2.369 ns
Port spares from the port         none                        0.218 ns slow, 0.123 ns fast
registers' mean (own)                                         (at most 0.25 ns)
Hold cells                        390                         415
Power, workload (sign-off)        88.86 mW                    89.28 mW
Clock network power (sign-off)    29.78 mW                    29.93 mW
Spares' own power                                             0.266 mW, of it 0.026 mW
                                                              into the spare flops' clock
                                                              pins
Instances other than fill         39,452                      41,048, of them 1,517
                                                              spares and ties
Loop share after routing          49.5%                       51.4% (flow's report)
================================  ==========================  ==========================

The spares' power is scripts/clock_power.py's on the sign-off run. The own
clock-tree check's port-spare row was seen to fail on this run with the
window set to 0.2 ns (0.218 ns at slow).

The setup margin fell on the fetch-stream path that ECO 2 loads, where a
metal-only ECO cannot resize a cell, so commit 3d4ee55 raises the closure's
setup margin in the base from 0.02 to 0.06 ns.

ECO 1 on this base
==================

The apply stage of the metal-only ECO mapped ECO 1 onto this base's spares:
246 logic cells and 12 spare flops, with no cell added, removed, resized or
moved, and the edited database matched the patched netlist at 18,213
endpoints. After ECO 1 the register island had no free inverter or ``nor2``
left, so ECO 2's cells in the south strip landed up to 1.1 mm from their
ideal places; commit 3d4ee55 enlarges that island. The routing of the
rewired nets did not converge in the first tries (about 160 detailed-route
violations after 33 iterations), and no figure of a routed ECO revision
comes from this run.
