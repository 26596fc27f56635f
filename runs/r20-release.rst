===============================================
r20: the designed tree, clean build, signed off
===============================================

The repository was cloned at commit 4b589fa into an empty folder with an
empty ``build/`` link and built by one ``make -j3 -k signoff THREADS=8
SIGNOFF_ARGS=--record``, with no file taken from earlier runs. The base's
flow from synthesis to its final timing report took 2,235 s (37 minutes),
and the whole make, with both ECO revisions, the views of ``base`` and
``eco2``, ``make check-views``, the own checks of each revision and the three
recorded sign-off runs, ended after 7,577 s (126 minutes) with exit status
0 and the line ``signoff: every revision signed off and its own checks
passed``. ``make -j3 release THREADS=5`` followed in the same clone, at the
same commit, with the ``runs/signoff.csv`` that the recorded runs had
written (see the end of this record).

The scripts are those of run r19 (commit dba9e15; the later commits change
only the README and run records). The closure stage's database of this run is
byte for byte the one of r19, so r19's base figures stand for it.

.. code-block:: text

   SIGNOFF PASS blonde_cfm-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS blonde_cfm-eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS blonde_cfm-eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: every revision signed off and its own checks passed

Base
====

.. code-block:: text

   setup/func/slow_1p08V_125C | 0.09713 ns (at least 0), in_first to u_input.ready_q_reg/D
   hold/func/fast_1p32V_m40C  | 0.067204 ns (at least 0), g_lane[1].u_diffuse.residual[2]_reg/Q to g_lane[2].u_diffuse.g_chained.up_previous[2]_reg/SCD
   hold/shift/fast_1p32V_m40C | 0.067191 ns (at least 0), the same path
   PASS slow pclk skew: 0.438 ns over 5201 flops (at most 0.450 ns)
   PASS slow pclk insertion: latest flop at 2.295 ns, u_context.write_bank[2]_reg/CLK (at most 2.500 ns)
   loop share of the pclk period at slow: 49.5% (at most 60%)

The own checks passed: floorplan 21 of 21, scan shift 16 of 16, four-state
reset simulation 10 of 10, clock tree 10 of 10, TopMetal2 spacing 3 of 3.
The own clock-tree check's table by region (slow corner, wires extracted at
nominal):

.. code-block:: text

   corner clock    region               gating    flops   min ns  mean ns   max ns  skew ns
   slow   pclk     north                gated      3587    1.932    2.151    2.239    0.306
   slow   pclk     north                ungated     242    2.172    2.181    2.189    0.016
   slow   pclk     under the notch      gated       471    1.942    2.104    2.194    0.252
   slow   pclk     under the notch      ungated     137    2.006    2.087    2.139    0.133
   slow   pclk     south strip          gated       579    2.121    2.167    2.295    0.174
   slow   pclk     south strip          ungated     185    1.856    1.897    2.202    0.346

``r20-tree.png`` draws the tree over the floorplan (trunk red, split nets
orange, heads yellow, trims green, leaves blue, ``reg_clk`` purple) and
``r20-base.png`` the routed base without fill, drawn by
``scripts/tree_picture.py`` and ``flow/picture.py``.

Figures
=======

Base, sign-off and own figures of this run against release 1.0's (run
r16). The clock power's parts are ``scripts/clock_power.py`` on each base
sign-off run; its sums equal sign-off's ``clock_power_mw`` and ``power_mw``
within 0.001%. Hold cells, trims and delay cells are counted in the final
database by name (``hold*``, ``clkpad_*``) and cell (``sg13g2_dlygate*``).

========================================  =================  =================
Figure (base)                             r16 (1.0)          r20
========================================  =================  =================
Verdict                                   SIGNOFF PASS       SIGNOFF PASS
Setup WNS, slow (sign-off)                +0.088 ns          +0.097 ns
Hold WNS, every corner (sign-off)         +0.027 ns          +0.067 ns
pclk skew over flops, slow (own)          1.177 ns           0.438 ns
pclk latest flop, slow (own)              3.627 ns           2.295 ns
pclk mean latency (sign-off)              3.34 ns            2.16 ns
Port-register skew (sign-off)             0.313 ns           0.292 ns
Clock slew, typical (sign-off)            91 ps              52 ps
Hold cells                                2,028              390
Cells in the tree's trims (padding)       707 (34 delay)     153 (1 delay)
Instances other than fill                 41,635             39,452
Standard-cell area (sign-off)             799,833 um2        765,083 um2
Power, workload (sign-off)                94.70 mW           88.86 mW
Clock network power (sign-off)            34.37 mW           29.78 mW
of it tree buffers                        29.63 mW           28.77 mW
of it trims (padding buffers)             4.42 mW            0.76 mW
of it delay cells                         0.15 mW            0.004 mW
of it clock gates                         0.10 mW            0.17 mW
of it dummy-load inverters                0.07 mW            0.07 mW
of the tree, its wires' switching         6.11 mW            4.22 mW
of the tree, into the flops' clock pins   2.48 mW            2.48 mW
Registers' internal power                 30.06 mW           30.06 mW
IR drop (sign-off)                        0.17%              0.14% (1.68 mV)
Error-diffusion loop (flow's report)      50.5%              49.5%
========================================  =================  =================

The wire share is an estimate that splits each clock driver's switching
power by capacitance between wire and pins; the sums are sign-off's. The
switching into the flops' clock pins is part of the tree's switching, the
same in both runs because the flops are the same; the registers' internal
power stands outside the clock network in sign-off's split. The setup
margin's worst path is now an input port's (``in_first``, on its 4.3 ns
budget); the worst register path of r16 is no longer the worst.

ECO revisions
=============

=============================  ================================  ================================
Figure                         eco1                              eco2
=============================  ================================  ================================
Sign-off                       SIGNOFF PASS, 30 passed           SIGNOFF PASS, 30 passed
ECO report (own count)         321 added, 29 removed,            77 added, 11 removed,
                               0 resized, 0 moved, 0.81%         0 resized, 0 moved, 0.19%
                               of 39,452                         of 39,744
Sign-off's goal figure         0.755% (at most 1.0)              0.143% (at most 1.0)
Setup WNS, slow                +0.078 ns (``in_first`` to        +0.099 ns (``in_first`` to
                               ``u_input.ready_q_reg/D``)        ``u_input.ready_q_reg/D``)
Hold WNS, every corner         +0.069 ns (removal,               +0.069 ns (the same check)
                               ``reg_rst_n`` to
                               ``u_reg_reset.stage2_reg``,
                               shift, fast)
Loop (ECO's extracted report)  79.9%, slack 1.745 ns             80.0%, slack 1.743 ns
pclk skew over flops (own)     0.439 ns                          0.441 ns
pclk latest flop (own)         2.297 ns                          2.299 ns
Power (sign-off)               89.06 mW                          89.11 mW
Clock network power            29.81 mW                          29.82 mW
Port-register skew             0.292 ns                          0.291 ns
IR drop                        0.14% (1.69 mV)                   0.14% (1.69 mV)
=============================  ================================  ================================

Release 1.0's ECO 1 took the loop to 81.4% with 1.614 ns of slack (run r16).
The own checks passed on both revisions (scan shift 16, reset simulation 10,
clock tree 10, TopMetal2 3); the leaf reserve found ECO 1's 12 flops and ECO
2's 10 more on leaves within the fanout limit. The ECO scripts took the nine
gate copies for their originals.

Views
=====

``make views`` built ``build/views/base`` and ``build/views/eco2``, and
``make check-views`` passed: each revision's stand-alone SDC of each mode read
in a session that had only the views (func worst slack 0.190 / 0.241 ns on the
base, 0.180 / 0.239 ns on eco2, setup / hold, on the models), and the pin
antenna areas of ``cfg_wdata[1]`` (gate 0.2132 um2, Metal2) and ``out_valid``
(diffusion 0.7068 um2, Metal2) matched the count by hand. Sign-off judged the
layouts, not the views.

Release run
===========

``make -j3 release THREADS=5`` ran in the same clone at commit 4b589fa,
after the recorded runs, with the ``runs/signoff.csv`` that they had written
(committed with this record), and ended with exit status 0 after 655 s
(11 minutes):

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS blonde_cfm-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS blonde_cfm-eco1: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS blonde_cfm-eco2: 31 passed; not applicable: rebuilt, levels, faults

The mutant runs left the two survivors of design review row L1 on each
revision (the error memory's read-issue term and the input stage's second
skid entry), as in release 1.0; both mutant bars are met.

Release 1.1 is commit 551daa6, the commit that adds this record. It differs
from 4b589fa only in ``runs/`` and the documents, so its stage inputs equal
those of this run in content. A clone of 551daa6 whose ``build/`` link pointed
at this run's build folder ran ``make -j3 release THREADS=4`` again: it built
nothing, and each revision passed with the committed ``runs/signoff.csv``
(base 30 passed, eco1 and eco2 31 each, the record check 17, 18 and 18 items)
in 784 s.
