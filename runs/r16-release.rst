===========================================================
r16: release 1.0, the three revisions from a clean checkout
===========================================================

The repository was cloned into an empty folder with an empty ``build/`` link
and built by make on eight threads (``THREADS=8``), with no file taken from
earlier runs:

- ``make final final-timing`` began at commit 38c74b4. The clone was brought
  to commit fd35026 before the closure stage started, so that stage ran with
  the fast corner's wires at 0.88 of nominal (below); synthesis to routing ran
  with the scripts of 38c74b4, which fd35026 and every later commit leave
  unchanged. Synthesis to the GDS took 47 minutes.
- ``make eco1`` at commit c537af7 and ``make -j3 -k signoff`` at commit
  0b1e925 built eco1, eco2 and the views. eco2's sign-off failed one item
  (below), which commit e0d4a6a mends in the ECO script.
- ``make -j3 -k signoff SIGNOFF_ARGS=--record`` at commit e0d4a6a: make found
  the inputs of every base stage, and eco1's copied database, equal in content
  to the ones that built them, so it kept them (eco1's final database and DEF
  came out byte for byte equal), built eco2 and its views again, and ran the
  own checks and the recorded sign-off run of each revision.
- ``signoff run signoff/blonde_cfm.toml -D variant=REVISION --release --out
  build/signoff/release-REVISION`` on each revision at commit e0d4a6a, after
  its recorded run (sign-off refuses ``--release`` and ``--record`` in one run).
  Commit 5934da1 later gives the same command as ``make release``; ``make -j3
  release THREADS=4`` at commit a4be1b8, which changes no stage input, passed
  on each revision again (30, 31 and 31 passed).

Release 1.0 is commit e0d4a6a: every layout, view and sign-off figure below
comes from files that make builds from it.

The pictures ``r16-base.png`` and ``r16-eco2.png`` are drawn by
``flow/picture.py`` from each revision's final DEF, fill left out.

Two faults found on the way
===========================

The closure stage and the ECO reports extracted the fast corner at 0.786 of
the nominal capacitance, not 0.88: ``adjust_rc`` scales the extracted values,
not the last adjusted ones, so the factor 0.88 / 1.12 that followed the slow
corner's 1.12 counted from nominal. Sign-off writes the nominal values with a
``C_UNIT`` of 0.88 pF. On r15's eco1 the hold path ``u_xfer.gain[11]`` to
``g_lane[0].u_diffuse.residual[5]`` read +0.036 ns in the ECO's report and
-0.018 ns in sign-off; with the factor mended the ECO's repair saw it and
repaired it.

ECO 2's first layout (commit 0b1e925) failed one sign-off item:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 2 ports meet logic with no buffer or pad between: cfg_addr[2], cfg_addr[3]

The STATUS write decode had taken the two address bits from the ports' own
nets, ahead of their input buffers, because the ECO script chose among nets of
equal function by distance alone. It now takes a net without a port on it
wherever there is one.

Base
====

.. code-block:: text

   closure: func slow before, setup wns 0.088, hold wns -0.003
   closure: func fast before, setup wns 2.648, hold wns -0.010
   closure: 6 leftover buffers
   closure: func, 301 nets to route again
   closure: 0 router violations
   closure: shift fast before, setup wns 8.199, hold wns -0.066
   closure: shift, 91 nets to route again
   closure: 0 router violations
   SIGNOFF PASS blonde_cfm-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The flow's figures before the closure stage equal r13's (setup +0.088 ns), as
the scripts up to routing are those of r13 and the thread count is the same.

ECO 1
=====

.. code-block:: text

   eco: 12 new and 0 removed registers
   eco: 28 changed endpoints
   eco: copied 251 gates for 28 changed endpoints
   eco: swept 29 dead cells
   repair: fast setup wns 2.475, hold wns -0.043 before repair
   closure: func slow before, setup wns 0.077, hold wns 0.116
   closure: func fast before, setup wns 2.655, hold wns 0.034
   closure: func, 2 nets to route again
   report: base: 41635 placed instances, every instance but fill
   report: added and moved: 311, 0.75% of the base (at most 1%)
   report: clock tree: 1924 cells, 0 changed, 12 sinks added, 0 lost by kept cells

ECO 2
=====

.. code-block:: text

   eco: 10 new and 0 removed registers
   eco: 1 changed endpoints
   eco: 62 nets to copy, 20 of them proved equal to database nets (10 inverted), 11 candidates refuted
   eco: copied 40 gates for 1 changed endpoints
   eco: ('port', 'cfg_addr[2]') taken from a net without a port on it
   eco: placed 51 new cells
   repair: fast setup wns 2.482, hold wns -0.099 before repair
   repair: 2 cells added or changed
   closure: func fast before, setup wns 2.666, hold wns 0.035
   closure: func, 0 nets to route again
   closure: shift, 0 nets to route again
   report: base: 41917 placed instances, every instance but fill
   report: added and moved: 58, 0.14% of the base (at most 1%)
   report: clock tree: 1924 cells, 0 changed, 10 sinks added, 0 lost by kept cells

The ECO's count is against eco1's 41,917 instances; against the base's 41,635
it is 0.14% too. The stripe window is now decoded from the input stage's
registers (design review row E11), and the worst setup path of r15's attempt
(-2.07 ns at placement) is gone: eco2's extracted setup slack before repair
was +0.036 ns.

Figures
=======

Sign-off figures of the recorded runs at commit e0d4a6a, and the ECO stage's
or the flow's own report where marked.

========================================  =================  =================  =================
Figure                                    base               eco1               eco2
========================================  =================  =================  =================
Verdict                                   SIGNOFF PASS (29)  SIGNOFF PASS (30)  SIGNOFF PASS (30)
Release run (``--release``)               PASS (30)          PASS (31)          PASS (31)   
Setup WNS, slow                           +0.088 ns          +0.082 ns          +0.082 ns
Hold WNS, fast                            +0.027 ns          +0.030 ns          +0.030 ns
pclk port-register skew, slow             0.313 ns           0.322 ns           0.322 ns
Clock slew, typical                       91 ps              91 ps              96 ps
Worst macro-pin slew, slow (limit 0.595)  0.579 ns           0.579 ns           0.573 ns
Error-diffusion loop, slow (own report)   50.5%              81.4%              81.4%
Instances other than fill (own count)     41,635             41,917             41,964
Hold cells (own count)                    2,028              2,031              2,033
Added / removed / moved (ECO report)                         311 / 29 / 0       58 / 11 / 0
ECO goal, added or moved (sign-off)                          298 (at most 416)  55 (at most 416)
Power, IR drop                            94.7 mW, 0.17%     94.9 mW, 0.17%     95.0 mW, 0.17%
Mutants, lines, branches                  96.7, 99.4, 99.5%  96.7, 99.4, 99.6%  96.7, 99.4, 99.6%
========================================  =================  =================  =================

The worst setup path of both ECO revisions runs from the bound's shadow
register ``u_xfer.gain[9]`` into ``g_lane[3].u_diffuse.residual[4]``; the loop
itself keeps 1.6 ns. The worst hold path of each revision is
``in_data[35]`` into ``u_input.spare_data[35]`` at the fast corner, in both
modes.

Own checks
==========

Run by ``make signoff`` on each revision's final layout: scan shift 16 of 16,
four-state reset simulation 10 of 10, clock tree 9 of 9 (pclk skew over flops
1.177 ns on each, against the check's 1.2 ns), TopMetal2 spacing 3 of 3, and
the floorplan check 21 of 21 on the base. On eco1 and eco2 the clock-tree
check's leaf reserve counts only the base's flops on each leaf, so that the
ECO registers may take the spare place kept for them; without that count it
failed on eco1 in run r15.

Open
====

- The pclk skew over flops (1.177 ns against the aim of 0.5 ns) stands in
  ``signoff/pending`` as the project's own row.
- The block that removes the wires of touched nets and routes them again
  stands in ``flow/route_eco.tcl``, ``flow/closure.tcl`` and
  ``eco/route.tcl``, and the per-corner extraction in
  ``flow/extract_corners.tcl`` and ``eco/extract.tcl`` (duplicates tool).
  They are left as they are, so that the scripts stay those that built this
  release.
- The equality of ECO 2's decoded stripe window with the registered form rests
  on a written argument and on the patched bench, not on a formal proof.
