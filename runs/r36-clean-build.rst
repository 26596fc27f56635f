==================================================================
r36: clean build of the current RTL, base and both ECOs signed off
==================================================================

Run r36 is one clean build of the RTL whose register port performs no access
while the register domain is in reset (commit 3036dc1): a clone of commit
64f74c8 with an empty build folder, and from 08:05 UTC one ``make -j2 -k
final-timing test-floorplan signoff THREADS=8 SIGNOFF_ARGS=--record``, which
built the base, both ECO revisions and the views, ran every own check and
the three recorded sign-off runs. ``-j2`` in place of the README's ``-j3``
keeps two targets running at a time, so that no more than 16 threads run on
the 15 cores.

Run r35
=======

Run r35 was the same build on another machine: a clone of commit b335997
from 03:23 UTC, moved to commits f47d4e7 and 64f74c8 while it ran (the
commits between change the ECO repair and documents, which no base stage
reads). That machine was shut down at about 07:55, while eco2's repair
rounds were ending and eco1's recorded sign-off run had not ended; its build
folder and logs were lost with it. What its logs had shown by then, read
while it ran:

.. code-block:: text

   base:  floorplan check 32 of 32; 6_final setup 0.226, hold 0.070 (fast)
          SIGNOFF PASS blonde_cfm-base, 28 passed (slack 42 of 42, drc 3723 s)
   eco1:  20 repair edits in round 1, then none; setup 0.229, hold 0.062 (shift)
   eco2:  repair round 1: 4 edits, spare_registers_buf2_2 on the stall path
          (-0.250 before); round 3: setup wns 0.198, hold 0.071 (fast), 0 edits

Its base's final DEF and netlist had the same sha256 as run r34's. r35 is
not a result of this record; the figures below are r36's.

Development run d35
===================

d35 ran the eco2 repair loop of ``eco/eco.mk`` (rounds ``1_func`` to
``7_check`` and the final extraction, at 4 threads) on run r34's eco2 route
result with the repair of commit fc6bf43, and then the same on r34's eco1
route result (see `r34 <r34-register-reset-layout.rst>`_). In r34 the path
from ``in_valid`` to the stall flag's register had kept -0.332 ns through
every round, because the repair judged only the path's longest net,
``net4490`` from the port's ``sg13g2_buf_16``, and left it as too strongly
driven for a spare buffer; the three nets of 330 to 410 um that spare gates
of drive 1 drive on the path were never looked at. The repair now passes by
nets of such drivers and buffers the longest of the rest:

.. code-block:: text

   eco2, round 1_func: slow setup wns -0.924 before; 26 setup endpoints below the margin
     setup -0.250 ns at spare_registers_ff_pclk_10/D
       the nearest free sg13g2_buf_4 sg13g2_buf_2 is 116 um away, over 80 um
       net4490 is driven by a stronger cell than any spare buffer, left
       took spare_registers_buf2_2, 12 um away
       spare_registers_buf2_2 takes the 4 loads of eco2_spare_registers_o21ai_0_y from its driver
     4 edits
   eco2, round 3_func: slow setup wns 0.198, hold wns 0.251 before repair; 0 edits
   eco2, rounds 4_func and 5_check: 0 edits
   eco2, final: func slow setup wns 0.198, fast hold wns 0.071; loop 86.4%, slack 1.180 ns
   eco1, round 1_func: the same 20 edits as r34; rounds 3 to 5: 0 edits
   eco1, final: func slow setup wns 0.229, fast hold wns 0.070 (r34: the same)

Among the four edits of eco2's first round, one, ``spare_context_buf4_0``
on the base net ``_22764_`` of a context memory's enable path, was made on a
path that the round's first edit (``spare_context_buf2_1`` taking ECO 2's far
loads off ``context_write``) had already mended in r34; it costs a spare and
no slack. A check round run by hand on d35's last eco2 round with commit
f47d4e7 named the base's ``coefficients[10]`` with 5 cells and left it, read
0 misses and made 0 edits.

Base
====

.. code-block:: text

   PASS spare share: 1347 spares and 504 ties, 1851 of 38089 placed instances (4.86%, at most 5%), 19539 um2
   32 passed, 0 failed                     (floorplan check; its broken copy: 28 passed, 4 failed, as required)
   place: removed 94 buffers from 6 strings of at least 3 rebuffer cells
   cts: 16 enable buffers for gates far from their drivers
   restitch: scan wire 850106 um before, 769328 um after
   route: func slow setup wns -0.338 at global route; after the flow's post-route repair -0.020
   closure: removed 68 buffers from 5 strings; buffered the slow driver _49576_/Y
   6_final: func slow setup wns 0.226, hold 0.251 (slow) / 0.070 (fast); shift hold 0.064 (fast)

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 1775 s
   figures: synth_cells=34194 cell_area_um2=7.8788e+05 power_mw=89.107 setup_slack_ns=0.22752 hold_slack_ns=0.065827
   SIGNOFF PASS blonde_cfm-base: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   own checks: scan shift 16 of 16, four-state reset 10 of 10, clock tree 14 of 14
               (skew 0.317 ns over 5243 flops, latest flop 2.393 ns), TopMetal2 3 of 3

Setup is met by +0.228 ns at slow on ``in_frame`` to
``u_input.ready_q_reg/D``; hold by +0.066 ns at fast in scan shift
(``scan_in[0]`` to ``u_xfer.coefficients[18]_reg``) and by +0.070 ns in the
functional mode (``u_xfer.gain[4]_reg`` to ``u_delay.tag_tap[13]_reg``), all
from sign-off's reports. ``lock`` is not applicable because no locked copy
stands beside the clone. The final database holds 41,570 instances other
than fill, 321 of them hold cells (instances named for hold repair) and
1,851 spares and ties. ``scripts/clock_power.py`` on the base's sign-off run:

.. code-block:: text

   part                        cells  internal switching of it wire  leakage    total
   tree buffers                 1251    18.354     9.914      4.207   0.0017   28.270
   padding buffers               156     0.625     0.153      0.047   0.0001    0.778
   clock network                1574    19.164    10.144      4.274   0.0018   29.310
   Spares: 1851 instances, 0.261 mW in all; of the clock network 0.026 mW into their clock pins

Every one of these figures equals run r34's. The sha256 of the base's
stage results, for a later build to compare:

.. code-block:: text

   66b23742a08d2f68d41faa533ab7fb8d485a4faa39fcc5c29b0227107e88ccd5  flow/6_final.def
   8b502df555f96527c90acfd32f7d5893938f40739111bcddd541ce21d684e274  flow/6_final.v
   a7b3321218a0290a04825cf5a0c23a470cf3b957af61cebaea97938760ad25b2  flow/3_place.def
   68e88e601127313cea84adb98724a7f4a93972076a922f71283c08b4c6c7daf6  flow/scan_chains.csv
   279c8122f565882a1bb641c780e826352ab8fa1295fb7b4f8f1726a7082f4921  eco1/flow/6_final.def
   e67ca358c4b1bbabc351afbac29270cf3b895e71065f4125e389c63e0890a364  eco2/flow/6_final.def

``flow/picture.py`` on r36's final DEFs of the base and eco1 wrote files
byte for byte equal to ``r34-base.png`` and ``r34-eco1.png``, which stand
for r36 too.

ECO 1
=====

.. code-block:: text

   repair: round 1 19 slew, capacitance or fanout misses, 20 edits; rounds 2 to 4 and check round 5: 0 edits
   timing: func slow setup wns 0.229, fast hold wns 0.062 (shift); loop 86.4%, slack 1.180 ns
   count:  0 added, removed, resized or moved; 568 nets rewired or new;
           spares: 1307 in the base, 278 used, 1029 free (70 buf_2, 42 buf_4, 61 delay cells, 54 flops, 69 diodes)
   own checks: scan shift 16 of 16, four-state reset 10 of 10, clock tree 14 of 14
               (skew 0.319 ns, latest flop 2.396 ns), TopMetal2 3 of 3

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 1750 s
   PASS  goals        7 of 7 items passed
   figures: power_mw=89.251 setup_slack_ns=0.22802 hold_slack_ns=0.064025 frozen_cells_added=0
            frozen_cells_removed=0 frozen_cells_resized=0 frozen_cells_moved=0
   SIGNOFF PASS blonde_cfm-eco1: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The 20 edits of the first round are r34's. Rounds 3 to 5 each list one miss
that they leave: the base's net ``coefficients[10]`` counts 14 loads against
the fanout limit of 8 in the repair's reading, 5 cells and 9 antenna diodes;
the repair leaves a fanout miss of a net that drives no more than eight
cells, and sign-off passed ``electrical``.

ECO 2
=====

.. code-block:: text

   apply:  u_stall.run[1]_reg on spare_registers_ff_pclk_10, 256 um from its place
           worst setup 0.062 ns at spare_registers_ff_pclk_10/D on placement estimates
   route:  5 antenna diodes from the islands' spares; 0 router violations
   repair: round 1 slow setup wns -0.924 before, 4 edits (spare_registers_buf2_2 takes the 4 loads of
           eco2_spare_registers_o21ai_0_y; the stall path was at -0.250 ns)
           round 2 (shift) and rounds 3, 4 and check round 5: 0 edits
   timing: func slow setup wns 0.198, fast hold wns 0.071; loop 86.4%, slack 1.180 ns
   count:  0 added, removed, resized or moved; 719 nets rewired or new;
           spares: 1307 in the base, 349 used, 958 free

.. code-block:: text

   PASS  frozen       9 of 9 items passed
   PASS  crossings    7 of 7 items passed
   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 2209 s
   PASS  goals        7 of 7 items passed
   figures: power_mw=89.282 setup_slack_ns=0.19782 hold_slack_ns=0.062611 frozen_cells_added=0
            frozen_cells_removed=0 frozen_cells_resized=0 frozen_cells_moved=0
   SIGNOFF PASS blonde_cfm-eco2: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   signoff: every revision signed off and its own checks passed

Sign-off's worst setup at slow is +0.198 ns on ``in_frame`` to
``u_input.ready_q_reg/D``; the stall flag's path from ``in_valid`` is not
among the paths of its report. Hold is met by +0.063 ns at fast in scan
shift (``scan_in[0]`` to ``u_xfer.coefficients[18]_reg``) and by +0.071 ns
in the functional mode. The repair's four edits in the first round are
those of run d35; the edit on ``_22764_`` spends a spare on a path that an
earlier edit of the round had already mended (above). The eco2 own checks
passed as eco1's did: scan shift 16 of 16, four-state reset 10 of 10,
clock tree 14 of 14 (skew 0.318 ns, latest flop 2.396 ns), TopMetal2 3 of 3.

Spares used by ECO 1 and ECO 2 together, from the ECO report: 349 used and
958 free; lanes 185 used and 539 free, register block 130 and 91, context
island 15 and 4, south strip 12 and 42, sparse points 7 and 213; of the free
61 ``buf_2``, 37 ``buf_4``, 61 delay cells, 44 flops and 64 diodes.
``r36-eco2.png`` draws eco2 with the 349 spares that the two ECOs use in red
and the free spares in orange (``flow/picture.py`` on the final DEF).

Views
=====

``make check-views`` passed on r36's views: each mode's SDC of the base and
eco2 read alone, the base abstract's pin antenna areas matched the count,
the GDS comparison failed, as it must, on a copy of the base's GDS with a
shape added on Activ, and the layers that differ between the base's and
eco2's GDS are Metal1 to Metal5 and Via1 to Via4 only.

Recorded figures
================

``runs/signoff.csv`` holds the figures that the three sign-off runs of r36
wrote with ``--record`` (rows ``blonde_cfm-base``, ``blonde_cfm-eco1`` and
``blonde_cfm-eco2``).
