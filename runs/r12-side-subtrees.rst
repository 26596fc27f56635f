=================================
r12: a subtree for each side
=================================

The clock tree stage from r11's placement, then routing, stopped in the first
repair round after detailed routing. Against r11, each clock net with eight or
more sinks on both sides of the array gave the sinks of its smaller side a
buffer of their own before the tree was built, and the padding started and
ended each chain with a strong buffer and routed again between passes only
the nets that it had changed. The scripts are those of r11 with these changes,
not committed; r13 kept the padding and dropped the subtrees.

Two variants were judged at the tree stage on global-route wires first:

- Clock gates moved beside the cell that drives their enable: the lane gates
  went 1.4 to 2 mm north-west, and the flops spread from 1.5 to 9.2 ns after
  five padding passes. Dropped.
- The tree builder without its own insertion-delay balancing
  (``-no_insertion_delay``): after five passes a group of flops stayed at
  2.7 ns against a target of 7.1 ns, under nets that also fed the latest
  branches. Dropped.

With the tree builder's defaults the padding converged on global-route wires:

.. code-block:: text

   cts: balance pass 1, 5213 pclk flops from 1.969 to 6.562 ns, 1% over 6.475 ns, target 6.475 ns
   cts: balance pass 3, 5213 pclk flops from 6.017 to 6.801 ns, 1% over 6.754 ns, target 6.475 ns
   cts: balance pass 5, 5213 pclk flops from 6.214 to 6.801 ns, 1% over 6.754 ns, target 6.475 ns

After detailed routing the flow's extracted report read:

.. code-block:: text

   func slow setup wns -0.948 tns -0.948
   func slow hold wns -1.003 tns -560.932
   func fast hold wns -0.393 tns -149.495

==============================  ==================  ==================
Figure                          r11 (sign-off)      r12 (flow, routed)
==============================  ==================  ==================
pclk flops, slow                2.42 to 3.88 ns     4.51 to 5.94 ns
pclk skew over flops, slow      1.46 ns             1.43 ns
Hold WNS, slow                  met                 -1.003 ns
Setup WNS, slow                 -1.386 ns           -0.948 ns
==============================  ==================  ==================

Causes
======

The subtrees stayed on their sides, but the placement had put the row
delay's clock gate south of the array and all of its 1,116 flops north of it,
so its whole subtree hung on one net round the array's west end. On
global-route wires that net looked 1 ns slower than it was after routing, and
the padding lifted every other branch to meet it: the row delay's flops came
at 4.51 to 4.86 ns and the rest at 5.2 to 5.9 ns. Global-route wires are close
enough for the flops in one region and far off for nets round the array,
which is where the padding has to act. The tree builder's insertion-delay
buffers and the padding also took the insertion delay from about 3.4 to
5.5 ns, which the 5% derate charges on every path whose clocks part early.

The first repair round on the extracted wires touched 5,037 nets for hold,
and the run was stopped there.

Next
====

r13 keeps the padding without the side subtrees, and places the input stage
as r08 did, because r11 showed that its control registers by the fetch pins
cost 1.4 ns on paths through the pipeline's advance logic.
