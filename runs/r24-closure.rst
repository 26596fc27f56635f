========================================================
r24: the closure on run r23's route, and ECO 2 on spares
========================================================

Run r24 repeated the closure, finish and final timing of the base on run
r23's routed database (``6_route.odb``), in a folder of its own, with the
working tree after commit dbfdb15, by ``make -o build/stamps/route final
final-timing THREADS=8``. It is a development run, made to find why the
fetch-stream path from ``in_frame`` and ``in_first`` to
``u_input.ready_q_reg`` and a memory input's slew missed at sign-off in run
r23. No sign-off run was made on it; its figures are the flow's final timing
report.

What r23 showed
===============

Run r23's flow reported the final layout's setup at +0.063 ns at slow,
while sign-off read -0.010 ns on the fetch-stream path. The flow's timing
report read nominal wires for both corners and read the constraints before
the wires, so that the port budgets counted from a mean clock arrival
without wires (2.311 ns against sign-off's 2.340 ns), and its data path was
0.078 ns shorter than sign-off's. Sign-off's and the flow's extracted wires
were the same: net ``net5404`` reads 0.1369 pF and 280.3 ohm in both.

The memory input ``u_context.g_bank[3].u_row_a.u_sram/A_DIN[25]`` is driven
by a ``sg13g2_buf_2`` 500 um away. Before the closure it read 0.587 ns
against its limit of 0.595 ns, and the closure's ``repair_design
-slew_margin 10`` left it; after the closure routed 61 nets again nearby, its
wire read 0.14 pF instead of 0.13 pF and its slew 0.607 ns.

The attempts
============

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Closure's own reading
     - Final report (extracted, each corner)
   * - r24a
     - Timing report extracts each corner and reads the wires first; the
       closure buffers macro pins within 10% of their slew limit and drivers
       within 10% of their load; setup margin 0.15 ns
     - 28 leftover buffers (16 memory inputs); setup +0.157 ns after its
       repair, having swapped pins on two cells
     - setup -0.011 ns (``in_frame`` to ``u_input.ready_q_reg/D``), hold
       +0.058 ns at fast; no slew or load within the margins was left
   * - r24b
     - As r24a, with every wire estimated from the placement before the
       extracted wires are read, and no pin swaps
     - 27 leftover buffers; setup +0.061 ns after inserting 10 buffers and
       resizing 3 cells, short of its margin
     - setup -0.017 ns (``in_first`` to ``u_input.ready_q_reg/D``)

In r24a the repair judged the nets that it changed by wire load models
(EST-0027) and read the path at +0.157 ns without resizing any cell of it.
In r24b, with placement estimates for the changed nets, its reading was
closer but still 0.08 ns better than the extraction of the result. Resizing
cells of the path gains little: the path takes 3.4 ns of logic from the
west edge across the array to the south strip, its longest wire already
behind a ``sg13g2_buf_16``, and its capture flop sits on the south strip's
free head at 1.92 ns, 0.42 ns before the mean arrival from which its port
budget counts. The cause is the capture flop's clock, not the repair.

Its own paths leave room to clock it later: in r24a, 2.86 ns of setup slack
from it (to ``in_ready``) and 0.40 ns of hold slack into it at fast. Commit
df5e462 therefore puts two ``sg13g2_buf_2`` in front of its clock pin in the
balance stage (about 0.2 ns at slow), keeps both closure changes and the
report's extraction, and judges them in the clean build that follows (run
r25). A run
of that change from the tree stage on r23's placement was stopped in the
repair after the tree, before routing, so that the clean build could take
the cores.

ECO 2 on spares
===============

The ECO stages of commit dbfdb15 ran ECO 1 and ECO 2 on run r23's base
(``make eco1 eco2 ECO_BASE=... THREADS=6``). Both completed with no cell
added, removed, resized or moved (the ECO report's counts; sign-off was not
run on them):

.. code-block:: text

   eco1: spares: 1234 in the base, 273 used, 961 free; 480 nets rewired or new
         func slow setup wns -0.042 (in_frame to u_input.ready_q_reg/D), fast hold wns +0.057
         loop 7.430 ns of 8.695 ns, 85.5%, slack 1.265 ns
   eco2: spares: 1234 in the base, 337 used, 897 free; 600 nets rewired or new
         func slow setup wns -0.386 (u_input.mode[2]_reg to u_context.g_bank[2].u_row_b.u_sram/A_MEN)

ECO 2's stall flag takes the context memories' write enable,
``context_write``, with a spare ``nand3_1`` of the register island 230 um
from its driver, a ``sg13g2_nor3_1``. The driver's load rose from 0.015 pF
to 0.068 pF and its delay from 0.44 ns to 1.24 ns, on the path to every
context memory's enable (-0.81 ns before the repair). No spare buffer stood
within 200 um of the driver to take the new load. Commit df5e462 adds a
context island of 20 spares beside ``u_context.write_access_reg``, and the
repair's first move on a failing path is to give a base driver's far spare
loads to a free buffer within 80 um of it.

Sign-off of ECO 2 on r23's spares
---------------------------------

``signoff run signoff/blonde_cfm.toml -D variant=eco2 -D layout=...
--only logic,timing,layout`` on that ECO 2 (a development run: drc, lvs and
the function checks were left out):

.. code-block:: text

   PASS  structure, crossings, frozen (9 of 9), equiv, placement, antenna, grid, routing, macros,
         parasitics, corners, constrained, clocks, sdc, exceptions, power, ir
   FAIL  electrical   5 of 19 items passed
         fail slew/func/slow_1p08V_125C: 8 pins over; worst spare_south_ff_pclk_1/D 4.142 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 3 pins over; worst spare_south_ff_pclk_1/Q 430.5 fF (at most 300)
         fail fanout/func/slow_1p08V_125C: 22 pins over; worst spare_lane0_buf2_0/X 18 (at most 8)
   FAIL  slack        41 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.38637 ns (at least 0), u_input.mode[2]_reg/Q to u_context.g_bank[2].u_row_b.u_sram/A_MEN
   SIGNOFF FAIL blonde_cfm-eco2 (not signed off): 19 passed; failed: slack, electrical

So the metal-only revision holds the base's cells, places, clock tree, pins,
outline and layers as sign-off compares them, and its crossings, with the
spares' names in its constraints. The electrical misses come from the ECO
repair itself: its list of slew and capacitance misses read the return
value of ``report_check_types``, which writes its report and returns
nothing, so every round found no miss; and it did not look at fanout, while
the bound's buffers took all 18 loads of their nets and the apply stage
wired new loads onto base nets that had eight. Commit 74708d7 reads the
report from a file, fails on a line that it cannot
read, splits nets over the fanout limit behind free buffers, runs a fourth
repair round, and reads the constraints after the extracted wires in every
ECO session, as the flow's closure does.
