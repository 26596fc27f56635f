========================
Blonde-CFM specification
========================

:RTL freeze: declared at commit 3dbdf53, after the first whole sign-off run (r05)

Blonde-CFM maps linear RGB pixels from the frame-buffer fetch unit onto the
color-filter mosaic of an e-paper panel and quantizes every subpixel to 16 gray
levels for the panel's waveform engine. It is one flat block on IHP SG13G2 with
twelve single-port SRAM macros, clocked by ``pclk`` at 115 MHz. This document
gives the algorithm, the pipeline, the budgets and the floorplan. Ports,
registers, framing, latency and resets as seen from outside are specified in
*Blonde-CFM interface*.


The design
==========

The fetch unit delivers a frame as stripes of ``LANES`` rows (four in this
revision), one column per beat. Each stripe row has its own lane. In each lane a
3x3 window is area-resampled onto the mosaic color of the subpixel, one row of a
programmable 3x3 matrix maps it into panel gamut, a luma unsharp mask adds
detail back, and Floyd-Steinberg error diffusion quantizes it to 4 bits. Lane k
runs two columns behind lane k - 1, so that every row sees the residuals of the
row above it in time.

Only the two image rows above the stripe are stored, in the context memory.
The window of lane k therefore covers stripe rows k - 2 to k and is centred on
row k - 1, which is why lane 0 is idle in a frame's first stripe and a flush
stripe follows the last one (*Blonde-CFM interface*, section Rows and lanes).
The error memory carries the downward error of a stripe's last row to lane 0 of
the next stripe.


Algorithm
=========

The block computes every subpixel (r, c), 0 <= r < H and 0 <= c < W, bit for bit
as below. The reference model ``model/cfm_model.py`` does the same in raster
order. ``P[y][x]`` is the pixel at row y and column x, each clamped to the
image, so pixels are replicated at every edge. ``>>`` on a signed value is an
arithmetic shift (floor), and ``clip(a, lo, hi)`` limits a to lo..hi.

Mosaic phase
------------

The filter color of subpixel (r, c) is ``f = (phase0 + c + r*row_step) mod 3``
(0 = R, 1 = G, 2 = B), with ``phase0`` and ``row_step`` from the PHASE register.
In hardware each lane starts a row with ``(phase0 + r*row_step) mod 3`` and
steps it by 1 modulo 3 per column.

Area resample
-------------

Every channel ch of R, G and B is weighted over the window offsets dy and dx
(-1 to 1) with the vertical weights V and the horizontal weights Hf of the
subpixel's color. The weights of every color sum to 32.

=====================  =====  ====  ====
Weights                -1     0     +1
=====================  =====  ====  ====
V (every color)        1      2     1
Hf for f = 0 (R)       3      5     0
Hf for f = 1 (G)       1      6     1
Hf for f = 2 (B)       0      5     3
=====================  =====  ====  ====

::

   S_ch = sum over dy, dx of V[dy]*Hf[dx]*P[r+dy][c+dx].ch
   A_ch = S_ch >> 4

Gamut matrix
------------

Only row f of the matrix is used. ``M[f][j]`` (j = 0 for R, 1 for G, 2 for B) is
a signed 12-bit coefficient in s3.8 format.

::

   T = M[f][0]*A_R + M[f][1]*A_G + M[f][2]*A_B
   Y = clip((T + 128) >> 8, 0, 2047)

Unsharp mask and scaling
------------------------

The mask works on the luma ``L = R + 2*G + B`` of each window pixel with the
binomial blur V[dy]*V[dx] (sum 16). ``G8`` is the gain register, unsigned 4.4.
The result is then scaled by 15/16 into the quantizer's range.

::

   blur = sum over dy, dx of V[dy]*V[dx]*L[dy][dx]
   D    = 16*L[0][0] - blur
   Z    = clip(Y + ((G8*D) >> 9), 0, 2047)
   v    = Z - (Z >> 4)

Quantizer
---------

Error diffusion runs in raster order, left to right in every row, without
serpentine. ``res(r, c)`` is the residual of subpixel (r, c). It is 0 outside
columns 0 to W - 1, and row 0 of a frame sees zero error from above. The sum E
is shifted once, as a whole.

::

   E   = 7*res(r, c-1) + 1*res(r-1, c-1) + 5*res(r-1, c) + 3*res(r-1, c+1)
   x   = v + (E >> 4)
   q   = clip((x + 64) >> 7, 0, 15)
   res = x - 128*q

q is the output subpixel. The clip never acts, which you can show by induction
over the raster order. If every earlier residual lies in -64..63, the weights
(sum 16) put E in -1,024..1,008, so ``E >> 4`` lies in -64..63. With v in
0..1,920, ``x + 64`` lies in 0..2,047. Then ``(x + 64) >> 7`` is 0..15 and
``res = ((x + 64) mod 128) - 64`` lies in -64..63 again. The hardware therefore
has no clamp on the level and no saturation on the residual.

In the ``eco1`` and ``eco2`` revisions every residual is clamped before its
weights take it. B is the bound in GAIN[11:8] (0 to 15), and the clamped value
replaces ``res`` wherever a later E uses it (the own 7/16 term, the three terms
of the row below and ``Ebelow``). q is taken before the clamp.

::

   res = res                      if B = 0
   res = clip(res, -4*B, 4*B)     if B > 0

Like the residual, the bound counts in units of v, in which one gray level is
128. A bound in single units would reach only 15, under a quarter of the free
residual's -64..63, so each step of B is 4 units (1/32 of a level), and B = 1
to 15 gives -4..4 up to -60..60. B = 15 still acts, on residuals of -64..-61
and 61..63. The same bound holds for the carried error. The weights sum to 16,
so with every term clamped E lies in -64B..64B and ``E >> 4`` in -4B..4B. The
clamp only narrows the range, so the argument above still holds. B = 0, the
reset value, is the base revision's quantizer.

Number formats
--------------

==================  ==============================  ==============================
Value               Range                           Format
==================  ==============================  ==============================
pixel channel       0..1,023                        10-bit unsigned
``S_ch``            0..32,736                       15-bit unsigned
``A_ch``            0..2,046                        11-bit unsigned
``M[f][j]``         -2,048..2,047                   12-bit signed, s3.8
T                   -12,570,624..12,564,486         25-bit signed
Y, Z                0..2,047                        11-bit unsigned
L                   0..4,092                        12-bit unsigned
blur                0..65,472                       16-bit unsigned
D                   -49,104..49,104                 17-bit signed
``(G8*D) >> 9``     -24,457..24,456                 16-bit signed
v                   0..1,920                        11-bit unsigned
E                   -1,024..1,008                   11-bit signed
x + 64              0..2,047                        11-bit unsigned
res                 -64..63                         7-bit signed, 8-bit ports
``Ebelow``          -576..567                       16-bit signed in memory
==================  ==============================  ==============================

D is narrower than 16 x 4,092 because the blur holds the centre with weight 4,
so ``D = 12*L[0][0]`` less the neighbours' share of weight 12.

Error diffusion in hardware
---------------------------

The lanes split E so that the one-cycle loop carries only the terms that it
must. Lane 0 takes the error of the row above from the error memory, which
holds, for each column of the previous stripe's last row,

::

   Ebelow(c) = res(r-1, c-1) + 5*res(r-1, c) + 3*res(r-1, c+1)

Lane k > 0 takes ``res_up``, the residual register of lane k - 1. Its stage 9
adds ``5*res_up(c) + res_up(c-1)``, and its loop adds ``3*res_up(c+1)``, live
from lane k - 1's residual register, which loads it at the end of stage 9. Both kinds of lane add
``7*res(r, c-1)`` from their own residual register in the loop. The loop works
in 1/16 units and folds the quantizer's rounding into stage 9, so the floor is
taken once and the result equals the formula exactly.

::

   u   = 16*v + E + 1024          (= 16*(x + 64) + E mod 16)
   q   = u[14:11]
   res = u[10:4] - 64

The residual registers of the last lane feed the error memory, which writes
``Ebelow(c)`` once ``res(c+1)`` exists (``res(W)`` = 0).


Pipeline
========

The pipeline is one stall-all pipeline with a single advance enable. The enable
comes from registered state only (skid buffer occupancy, the slot sequencer and
the output FIFO's credit), so neither ``in_valid`` nor ``out_ready`` reaches a
gated register through logic. A slot is one advance of the pipeline, and it
carries a column, padding, a bubble, or a column of the flush stripe. Padding
and bubbles carry no pixel and make no memory access.

Stage plan
----------

The table counts cycles after the handshake of column c, for lane 0, with the
pipeline advancing in every cycle. Lane k runs the same stages 2k cycles later.
The window of column c is complete only when column c + 1 arrives, one slot
behind it.

=====  ========================================================================
Cycle  Work
=====  ========================================================================
1      skid buffer head. The context read of column c is issued as the slot
       leaves the head.
2      macro access
3      capture register, then bank select into the select register
4      window register. For the context rows the newest column (c + 1) comes
       straight from the bank select and column c from the select register.
5, 6   resample (column weights, then area weights). Luma, blur and detail.
7, 8   matrix products, then sum, rounding and clip. Gain times detail.
9, 10  detail added to Y and clipped, then scaled by 15/16
11     stage 9, the error from above is added (``Ebelow(c)`` in lane 0)
12     stage 10, the loop. Quantize, register level and residual.
13     the level register is valid, and the beat is pushed, straight into the
       output register when the FIFO is empty
14     output beat at the ports
=====  ========================================================================

Cycles 5 to 12 are the lane datapath, eight registers from window to level
(resample 2, matrix 2, sharpen 2, diffuse 2). The sharpen module computes its
detail in cycles 5 to 8 beside the resampler and matrix. Lane 0's latency is
therefore 14 cycles, two cycles inside the limit of 16. From a column's slot at
the head to its push, lane k needs 12 + 2k slots, which sets the drain counts
in *Blonde-CFM interface*, section When in_ready is high.

Stripes that follow at once take their padded width Wp in cycles (the next
multiple of four), so a stripe of 1,872 columns takes 1,872 cycles against the
goal of 1,900.

The diffusion loop
------------------

The loop in each lane closes in one cycle. For lanes 1 and up it reduces five
operands in a carry-save tree: the stage-9 sum, ``8*res(c-1)`` and the inverse
of ``res(c-1)`` for the 7/16 term, and ``2*res_up(c+1)`` and ``res_up(c+1)``
for the 3/16 term. Lane 0 has three. Each signed operand enters with its sign
bit inverted, so none needs sign extension, and a constant added at stage 9
removes the offsets. One carry-propagate add follows, and the level and
residual are bit fields of its result. Because the path from lane k - 1's
residual register is part of the loop, the diffusion stages of all lanes are
placed together near the inner corner of the L.

After placement the loop must use at most 60% of the period at the slow corner
(5.22 ns of 8.695 ns). The loop's share is the period less the slack of the
worst path from a residual register to a residual register, as the flow's
timing report gives it, so clock-to-output, setup, wires, the setup uncertainty
and the 5% derate are all inside it. The remaining 40% is kept for the compare
and select that ECO 1 adds on the residual word.

Output FIFO and clock gates
---------------------------

The output FIFO has four entries. With the output register it holds five beats,
and the pipeline holds in any cycle in which all five are full. The credit is
registered, so it lags by one cycle. A beat counts from the cycle after the edge
that pushes it until the edge that transfers it, and a column enters the
pipeline at the advance that takes it from the skid buffer's head. ``in_ready``
is therefore dropped at four beats, because after a cycle that already held
four, the column taken at the next edge can meet the push at that edge and then
waits in the skid buffer. ``out_ready`` never drives a pipeline enable.

There are 19 clock gates (``sg13g2_slgcp_1`` behind ``cfm_clock_gate``) for four
lanes. One gate serves each stage group (row delay lines, context memory, error
memory) and each lane, enabled by the advance enable. Each of the twelve
capture registers has its own gate, enabled by "read issued in the last cycle"
whatever the advance enable says, so a stall never loses a read result. The
input stage, output stage, register file and transfer run on the free clocks.


Memories
========

The context memory ``u_context`` (``cfm_context_mem``) holds the two image rows
above the stripe in eight ``RM_IHPSG13_1P_512x32_c2_bm_bist`` macros, banks 0 to
3 of row A (two rows above) and of row B (one row above). Lane 0 reads A and B,
and the other lanes take them from the row delay lines, so every column
is read once. Stripe rows ``LANES`` - 2 and ``LANES`` - 1 then overwrite A and B
at that column. The error memory ``u_error`` (``cfm_error_mem``) holds
``Ebelow(c)`` in four ``RM_IHPSG13_1P_512x16_c2_bm_bist`` macros. The wrappers
tie the BIST inputs low, ``A_BM`` to all ones and ``A_DLY`` high, and drive
``A_MEN`` with the enable while ``scan_mode`` is low. A read is issued only when
its data will be consumed.

SRAM read path
--------------

Every macro output goes straight into a capture register at its pin edge, with
no logic between, and the bank select is the next stage. The figures are from
the slow Liberty (1.08 V, 125 C) at a clock slew of 0.19 ns and a 10 fF load.

============================================================  =======
Read path at the slow corner                                  ns
============================================================  =======
period                                                        8.695
setup uncertainty                                             -0.26
512x32 clock-to-output, 6.46 ns with 5% late derate           -6.78
setup of the capture register (``sg13g2_sdfrbpq_1``)          -0.35
left for the wire from the pin and the clock skew             1.30
============================================================  =======

The 512x16 is faster (6.33 ns). About 1.3 ns is enough for a register at the pin
edge and not for any logic. The address pins ask for up to 0.85 ns of hold at
the slow corner and 0.34 ns at the fast corner, more than a register's
clock-to-output, so expect the flow to add hold buffers there.

Bank rule
---------

Column c is stored in bank ``c mod 4`` at address ``c >> 2``, so 512 words serve
2,048 columns. In each memory the read and the write of a column run a fixed
number of slots apart, and that distance is not a multiple of four. Stripes are
padded to a multiple of four slots and bubbles come in groups of four, so slot
count and column agree modulo four across stripe boundaries, and the bank
written in a cycle always differs from the bank read. The pipeline is empty of
memory work when a frame starts. An immediate assertion in each memory checks
the rule in every cycle.

==============  ====================  ===========================  ============
Memory          Read of column c      Write of column c            Banks apart
==============  ====================  ===========================  ============
context         slot 0 (at the head)  slot 3                       3
error           slot 6                slot ``2*LANES + 13``        ``2*LANES + 7``
==============  ====================  ===========================  ============

Slots count from the column's slot at the head. The error memory read is
issued 4 slots before lane 0's stage 9, for the macro, the capture register,
the bank select register and the transfer register. The write follows R = 3
registers (neighbour, sum, write) behind the last lane's residual register of
column c. ``2*LANES + 7`` is odd for every ``LANES``.

Ordering of the error memory
----------------------------

The next stripe's read of ``Ebelow(c)`` must come after the last lane's write of
it. The read comes Wp + 6 slots after this stripe's column c entered, and the
write ``2*LANES + 13`` slots after it, so the write is first when

::

   Wp > 2*LANES + 7,   that is   Wp >= 14, 16, 18 for 3, 4, 5 lanes

Bubbles between stripes only add to Wp, and stalls move both sides together.
The minimum width of 64 columns is far above the bound. The context memory
writes a column 3 slots after reading it, far inside any stripe.


Clocks, resets and crossings
============================

Clocks
------

===========  ======  ====================  ===============  ====================
Clock        Mode    Period                Uncertainty      Drives
                                           (setup, hold)
===========  ======  ====================  ===============  ====================
``pclk``     func    8.695 ns (115 MHz)    0.26, 0.05 ns    datapath, memories,
                                                            stream ports
``reg_clk``  func    20 ns (50 MHz)        0.26, 0.05 ns    register file,
                                                            transfer copy
both         shift   40 ns (25 MHz)        0.26, 0.05 ns    scan chains
===========  ======  ====================  ===============  ====================

Setup is met at the slow corner (1.08 V, 125 C) and hold at the slow and fast
corners, with 5% derate on cells and nets. The functional clocks are
asynchronous and meet only in ``cfm_cfg_xfer``. The request ``req`` crosses to
``pclk``, and the acknowledge ``ack`` and the configured flag cross back to
``reg_clk``, each through ``cfm_sync`` (two flops, no reset). The transfer copy
reaches the shadow registers as stable data. It changes only at an update that
finds no transfer busy, never while the register domain is in reset, and the
shadows load at least two ``pclk`` edges after ``req`` rises. Each crossing is
bounded by one ``pclk`` period, and only its hold check is cut.

Port budgets
------------

Port delays count from the mean clock arrival at the block's flops. Every
output comes straight from a register, and no input reaches an output through
logic. An input passes only the handshake or decode logic of its own port
stage before a register.

=====================  ========  ========  ===========  ================
Ports                  Period    Outside   Left inside  After uncertainty
=====================  ========  ========  ===========  ================
``in_*`` (distant)     8.695 ns  4.3 ns    4.395 ns     4.135 ns
``out_*`` (adjacent)   8.695 ns  3.1 ns    5.595 ns     5.335 ns
``cfg_*``              20 ns     9.0 ns    11.0 ns      10.74 ns
every port in shift    40 ns     10.0 ns   30.0 ns      29.74 ns
=====================  ========  ========  ===========  ================

The minimum external delay is 0 ns everywhere, so every port path also meets
hold against the skew of its registers.

Resets
------

Each reset is asserted asynchronously and released through ``cfm_reset_sync``
(two flops) in its own domain. With ``scan_mode`` high the synchronizer is
bypassed and the reset comes straight from the pin. The synchronizers of the
crossings have no reset, so they keep sampling while either domain is in reset.
*Blonde-CFM interface*, section Resets, gives what each reset does and its
minimum length, which is derived here from the slowest chain, ``reg_rst_n`` in
the middle of a transfer.

=========  =====================================================================
Time       Step after ``reg_rst_n`` falls
=========  =====================================================================
0 ns       ``req`` falls (asynchronous clear).
34.8 ns    The pixel side sees it at its second synchronizer flop (at most
           three ``pclk`` edges) and drops ``ack`` at the fourth edge.
60 ns      The register side's ``ack`` synchronizer shows the low level (at
           most three ``reg_clk`` edges).
94.8 ns    total
-20 ns     The release synchronizer holds the register domain in reset for at
           least one more ``reg_clk`` period after the pin rises.
74.8 ns    shortest pin low time
=========  =====================================================================

80 ns is four ``reg_clk`` cycles and more than nine ``pclk`` cycles (78.3 ns).
For ``pclk_rst_n``, ``ack`` and configured fall at once and the register side
sees them low within three ``reg_clk`` edges (60 ns), so 80 ns covers it too,
and the same holds with both resets low together.

Configuration transfer
----------------------

Configuration crosses from ``reg_clk`` to ``pclk`` by a four-phase level
handshake.

#. An update command, when no transfer is busy, copies the staging registers
   into the transfer copy and raises ``req``. ``busy = req | ack_synchronized``.
#. The pixel side loads its shadows from the copy only while the synchronized
   ``req`` is high, ``ack`` is low, and the input stage is idle between frames
   with ``in_ready`` low. Then ``ack`` rises and configured becomes 1.
#. When the register side sees ``ack``, it drops ``req``. The pixel side drops
   ``ack`` when the synchronized ``req`` falls, and busy clears when both are
   low.

``reg_rst_n`` clears ``req`` but not the transfer copy, so a load either happens
from whole values or not at all. ``cfm_regs`` performs no access while its
synchronized reset is low, so a command held on the port through the reset
cannot start a transfer and change the copy. The register domain leaves reset
only after the pixel side has seen ``req`` fall and dropped ``ack`` (section
Resets), and by then no load can read the copy. Between frames the input stage lowers
``in_ready`` while a load is pending, so no column in flight sees a mix of old
and new values.


Area
====

The figures come from a hierarchical trial mapping at the slow corner, before
scan, for four lanes, and are an estimate. ``runs/`` holds the flat synthesis
result.

==========================  ==================================  ==============
Module                      Function                            Cells
==========================  ==================================  ==============
``cfm_matrix``              matrix row, three 12x12 products    4 x 2,882
``cfm_sharpen``             luma, blur, gain, clip, scale       4 x 2,302
``cfm_resample``            3x3 area weights                    4 x 1,559
``cfm_window``              window register, edge replication   4 x 508
``cfm_diffuse``             error diffusion loop                4 x about 376
``cfm_input``               skid buffer, slot sequencer         1,157
``cfm_row_delay``           row delay lines for the lanes       1,143
``cfm_context_mem``         context banks, capture, select      642
``cfm_cfg_xfer``            transfer copy, shadows, handshake   559
``cfm_error_mem``           error banks, Ebelow, capture        504
``cfm_output``              output FIFO and register            489
``cfm_regs``                register file                       488
wrappers and gates          SRAM, clock gate, synchronizers     55
total                                                           35,546
==========================  ==================================  ==============

The total holds 5,375 flops and 0.591 mm2 of standard cells. ``LANES`` stays at
4. A lane costs about 7,600 cells, so three lanes would give about 27,900
cells, further from the estimate of 32,000 than four lanes' 35,500. The twelve
macros take

::

   8 x 416.64 x 191.34 um + 4 x 236.8 x 191.34 um = 0.638 + 0.181 = 0.82 mm2


Floorplan
=========

Outline
-------

The outline is an L. The waveform engine's memory takes a notch at the
north-east corner of 35% of the width by 40% of the height, and the bounding
box is about 1.6 wide to 1 high. Utilization is standard-cell plus macro area
over the core area of the L at the start of placement, and starts at 46%. The
plan sized the box from 0.64 mm2 of standard cells with every flop at its scan
size.

::

   L core = (0.64 + 0.82) mm2 / 0.46          = 3.17 mm2
   box    = 3.17 mm2 / (1 - 0.35 x 0.40)       = 3.69 mm2
   width  = sqrt(3.69 mm2 x 1.6)               = 2,430 um
   height = 2,430 um / 1.6                     = 1,520 um
   notch  = 0.35 x 2,430 um by 0.40 x 1,520 um = 850 x 608 um

The floorplan stage repeats this sum on the synthesized netlist, again counting
every flop at its scan size, and the box must also hold the macro rows below.
The notch lies outside the block. Where a tool needs a rectangular die, the
notch is a placement and routing blockage on every layer, and the abstract
describes the L by an OVERLAP outline.

Macro rows
----------

Every macro keeps a 40 um halo on its pin edge, which faces an open channel to
the logic, and pinless side edges stand 10 um apart. The signal pins are on one
long edge and the supply pins are vertical Metal4 stripes, so macros are placed
only in R0 (pins south) or MX (pins north). A rotation would turn the supply
pins parallel to the Metal5 straps.

================================================  ==============  ===========
Row                                               Width           Height
================================================  ==============  ===========
context array, 2 x 4 512x32, back to back         1,696.6 um      382.7 um
error group, 2 x 2 512x16, back to back           483.6 um        382.7 um
================================================  ==============  ===========

From west to east the south part needs

::

   180 um + 1,696.6 um + 10 um + 483.6 um = 2,370 um of the 2,430 um width

where the first 180 um hold the 150 um channel west of the array and the space
beside the west pins. Vertically the array sits from about y = 260 um to
643 um. The 260 um below it hold row A's halo, its capture registers and bank
select, the register file and the transfer, and the 837 um above the array's
halo hold the lanes. After the macro rows with their halos (about 1.01 mm2),
2.17 mm2 of the L remains for 0.64 mm2 of standard cells, a density of about
30% in the open rows.

==========================  ===================================================
Object                      Placement
==========================  ===================================================
context array               Row B's banks form the upper row in MX, pins north
                            toward the window stages. Row A's banks form the
                            lower row in R0, pins south, and their 30-bit result
                            runs to lane 0 around the array's west end.
error group                 east of the array under the notch, near the
                            diffusion cluster. Its read and write paths are
                            pipelined, because only the slot distances matter.
lanes                       west to east above the array, lane 0 nearest to it,
                            lane ``LANES`` - 1 along the north edge, window
                            stages at the west end next to the input pins
diffusion cluster           the diffusion stages of all lanes, the output FIFO
                            and the output registers near the inner corner
register file, transfer     south strip, beside their pins
==========================  ===================================================

Metal5, horizontal, is the only signal layer over a macro, so north-south nets
pass the array at its ends. Placement gives every net with pins on both sides
of the array a buffer beside its driver, since the detour is longer than the
placer's and the repair steps' estimates, and a macro pin counts on the side
that its edge faces. The macro inputs of such a net on the far side from its
driver first get a buffer of their own outside their halo, so that no macro
input net runs round the array. Soft blockages keep the placer from packing the
channel mouths. A script computes every macro, halo and pin group from the die
size and queried objects, and no coordinate is typed in.

Pins
----

==========================  ==============================================  ====  ========
Edge                        Ports                                           Pins  Length
==========================  ==============================================  ====  ========
west                        fetch stream, ``pclk``, ``pclk_rst_n``          127   1,520 um
notch, west inner edge      lanes 2 and 3 of the output                     12    608 um
notch, south inner edge     lanes 0 and 1, ``out_valid``, ``out_ready``,    15    850 um
                            ``out_frame``
south                       register port, ``reg_clk``, ``reg_rst_n``,      61    2,430 um
                            scan
==========================  ==============================================  ====  ========

Each lane's output pins sit on the inner edge that the lane reaches, and
``out_valid``, ``out_ready`` and ``out_frame`` sit near the inner corner. The
pin order is written by the project (``flow/pin_order.csv``) and published to
both neighbours in the integration notes.

Power grid
----------

The grid uses Metal1 rails, horizontal Metal5 straps that also cross the
macros' vertical Metal4 supply pins (``VDD!``, ``VSS!`` and ``VDDARRAY!``, the
last joined to VDD), and vertical TopMetal1 straps, which are the block's supply
pins. TopMetal2 is left to the chip. Static IR drop must stay within 3% of the
supply on each rail, judged with the workload's activity and with feed points
where the chip's TopMetal2 straps cross the TopMetal1 straps. The drops of the
block and the chip add, so the block keeps its own drop within 2% and leaves 1%
to the chip's TopMetal2 grid (see *Blonde-CFM integration notes*, Supply). The
TopMetal1 straps are 14 um wide at a 60 um pitch for each net, so no Metal1 rail
is more than 30 um from a strap of its net, and a VDD strap stands 4 um west of
the notch's west edge.

Clock tree and scan
-------------------

``pclk`` enters on the west edge at the height of the memory array, in the
west channel. Only Metal5 passes over the array and it runs east to west, so
no clock net may cross the array. Each side of the array gets a tree of its
own from one trunk, and the tree has four levels.

=========  =================================  ===============================
Level      Cells and place                    Wires
=========  =================================  ===============================
trunk      ``sg13g2_buf_16``, the root 80 um  rule ``clock_trunk`` (default
           from the pin, then a feed up and   width, twice the spacing)
           a feed down the west channel,
           each turning east to its side's
           hub, with a buffer at most
           every 560 um
hub        the feed's last buffer drives      rule ``clock_trunk``
           split buffers (``buf_16``) that
           each drive at most seven heads
heads      the clock gates, a ``buf_8`` for   default rule
           each part's free flops and a
           ``buf_8`` for each side's
           memories
leaves     the tree builder's tree below      default rule
           every head (``buf_4``, ``_8``,
           ``_16``), a buffer at most every
           300 um, at most seven sinks on
           a leaf
=========  =================================  ===============================

Every clock net may use Metal2 to Metal5. The trunk's rule keeps its long
nets away from signal wires. Twice the width as well made the feeds 0.16 ns
slower on global-route wires, because the driver sees the wider wire's larger
capacitance first.

A side's hub is the centre of the box that holds the side's flops, gated ones
included, so that the farthest flop is as near as it can be. Because the pin
lies at the array's west end, the south feed runs down the west channel and
east along the south strip, and no channel through the array is needed. The
macros stay where they are.

The north side is 2.4 mm wide, so it is split at the middle of its flops'
box into a west and an east part, and the south strip is the third part. A
clock gate whose flops lie in more than one part is copied, and each copy
takes the flops of one part. A part of fewer than 16 flops stays with the
other part of its side, but the two sides of the array never share a gate. In
the base this gives nine copies (two of lane 0's gate and of the row delay's,
one each of the other lanes', the context memory's and the error memory's). Sign-off proves clock gates as
enables, and the ECO script takes a copy for its original, so a copy changes
no register's function. The free flops get one head for each part.

The heads start at the hub, and the tree builder moves each of them to the
middle of its flops, where its tree begins. The free and memory heads stay
there, and the split buffers drive them over the default rule, up to about
1 mm. Each clock gate goes back to its hub, and a ``buf_16`` beside it drives
the wire to its tree, because the advance enable reaches the gates of a hub
as one group, where gates spread over the die needed a long string of
fanout buffers and missed the gating check (run r18). A gate receives the
clock about 1.3 ns before its flops, which the gating check charges to the
enable's path. Gates that stand more than 150 um from their enable's driver
once they are back at the hub take the enable from an ``sg13g2_buf_8`` beside
the driver, one for each enable net and hub, so that the logic that shares the
enable net, such as the memories' enables, keeps a short net.

A memory's clock pin lies on the edge that faces its logic (row A south,
row B and the error group's upper row north), and each memory hangs on the
memory head of the side that its pin faces. The tree builder balances the
memories of a head among themselves.

The heads' trees differ in reach, so a head whose latest flop arrives early
gets a chain of delay cells in front of its input, started and ended by a
``buf_4``. The latest flops of all heads line up, and the memory heads are
brought to the mean arrival of the registers, since hold at the macro pins is
short. A trim that overshoots loses a cell. What is left is the spread inside
each head's tree. The trims are first set at the clock-tree stage on
global-route wires, in three passes that each set seven tenths of what is
missing. After detailed routing they are set again on the extracted wires of
the routed clock nets, in the first repair round, so that the last setting
rests on extraction and not on estimates. There the trims only grow, because
a routed net that lost a trim's cell would keep a wire that no longer reaches
its new load. Delay cells appear nowhere else in
the tree.

Leaves hold at most seven sinks, spare flops included, within the kit's
fanout limit of 8, which binds clock nets too. Where the tree
builder leaves a net with more than eight loads, its loads are split in
groups of seven, each behind a buffer. A leaf whose flops stand more than
200 um apart along x is cut there. The leaf's buffer keeps one part and each
other part gets a copy of it beside it, fed from the leaf's parent, so that
no flop is a level deeper than its neighbours. Only where the parent has no
room is the part fed a level deeper, through the leaf's buffer. ``reg_clk`` enters on
the south edge, and its tree is the tree builder's alone and stays in the
south strip.

===============================  ==============  ========================  ===========  ===========
Figure (base, slow corner)       Target          Measured by               Release 1.0  Release 1.1
===============================  ==============  ========================  ===========  ===========
``pclk`` skew over the flops     0.5 ns          own clock-tree check      1.177 ns     0.438 ns
``pclk`` insertion, latest flop  2.5 ns          own clock-tree check      3.627 ns     2.295 ns
Hold cells                       1,000           cell count of the final   2,028        390
                                                 database
Power, workload                  below 94.7 mW   sign-off                  94.70 mW     88.86 mW
Clock network power              below 34.4 mW   sign-off                  34.37 mW     29.78 mW
Setup margin                     met             sign-off                  +0.088 ns    +0.097 ns
===============================  ==============  ========================  ===========  ===========

Release 1.0's figures are run r16's and release 1.1's run r20's, each a
clean build of its release commit. The own clock-tree check holds the skew at
0.45 ns, the figure reached with a margin, and the latest flop at 2.5 ns; both
limits fail on release 1.0's base.

The design has full scan with eight chains. In shift mode both clocks run at
25 MHz from the tester, and no chain mixes clock domains. The ``reg_clk`` flops
(about 290, of which 132 are staging and 132 the transfer copy) form one chain,
and the ``pclk`` flops share the other seven, about 730 each. The clock gates
take ``scan_en`` as their test enable, so every gated flop shifts, and
``scan_mode`` holds every macro's ``A_MEN`` low.

Closure after routing
---------------------

Each setup repair at placement, after the tree and in the closure stage is
followed by the removal of every string of three or more of its buffers, each
driving only the next, within 200 um. The closure's removal reads the whole
design, so it also takes strings that the rounds after routing left. The last of a string stays and keeps its
load apart from the driver's other loads. The repair can leave such strings on
a path that it then fails to mend, where they add delay and drive nothing that
one buffer could not. A cell of one size that drives a long wire is one such
path, so the closure stage then puts an ``sg13g2_buf_8`` beside every driver
other than a buffer or inverter whose output slew exceeds 0.8 ns at slow on a
path with less than 0.15 ns of setup slack.

Routing ends with two repair rounds on wires extracted at nominal, each of
which routes again only the nets that it changed. A closure stage then works
on the routed database with the wires extracted for each corner as sign-off
extracts them, the nominal capacitance times 1.12 at the slow corner and 0.88
at the fast one. In the functional mode it repairs slew and capacitance, puts
a buffer in front of a macro pin or behind a driver that is still over its
limit, repairs setup (in the base), and repairs hold with a margin of 30 ps.
The setup repair is needed because the rounds after routing read nominal
wires, on which a long enable net with weak buffers read met while sign-off
read it 0.84 ns short (run r17). In scan shift it buffers the pins left near
their limits and repairs hold. A last round, on the wires extracted after
scan shift, repairs the functional mode's hold alone, because each round's
rerouting moves hold on the paths beside it: in run r27 a context memory's
data input ended the functional round at -0.023 ns at fast after its repair
on the wires before it. After each round the wires of every net whose pins
moved or changed are removed, and the incremental global route, the detailed
router and the antenna repair route them again. Fill comes after the closure
stage.

An ECO revision is repaired by spare cells alone (section Spare cells and
metal-only ECOs), and its fill is the base's.


RTL freeze
==========

The RTL is frozen at commit 3dbdf53. The first whole sign-off run (r05) called
for flow changes only: the gating checks in the repair steps, local tie cells,
the clock tree's placement and repair on extracted wires. From the freeze on,
an RTL change needs a reason from a report, a review or a failing test, and
its commit message gives that reason. The bounding box of the L, 2,464.32 by
1,553.58 um, joins the sign-off goals as ``die_area_um2`` at most 3,830,000, which
the drawn layout meets (3.8293e6 um2 in run r06). The goal stands in the
locked limits.
Coverage of lines and branches is held at 90% in continuous integration.


Revisions
=========

The block is built in three revisions of one design. ``base`` is the frozen
RTL. ``eco1`` adds ECO 1, the residual clamp, to it, and ``eco2`` adds ECO 2,
the stall flag, to ``eco1``. Each ECO is an RTL patch and a script on a routed
database, ECO 1 on the base revision's and ECO 2 on the ``eco1`` revision's,
and each revision is signed off against the same limits. With GAIN[11:8] at its
reset value of 0 and the stall flag ignored, every revision gives the base
revision's subpixels and beats.

The base and the ECO revision are both delivered, so the ECO revision is
``eco2`` and carries both ECOs. The ECO script is generic and takes a routed
database and the patched RTL. If ECO 1 is not approved, the same script applies
ECO 2 alone to the base revision's database.

ECO readiness
-------------

After netlist freeze the clock tree and macro placement stay fixed. Both ECOs
can be approved after the base's front-end masks are made, so each is a change
of the metal and via layers alone, built from spare cells that the base
already holds (section Spare cells and metal-only ECOs). An ECO revision keeps
every cell of the routed base, fill included, in its place and at its size,
and adds, removes, resizes and moves no cell. Its wires and vias may change on
Metal1 to Metal5 and Via1 to Via4, and the power grid, TopMetal1 and TopMetal2
stay as they are. A new flop takes a spare flop that is already a sink of its
clock's tree and a link of a scan chain.

The input stage is placed freely. A box for it beside the fetch pins (run
r11) met the port-register skew but cost 1.39 ns of setup on the control
registers' paths through the advance logic, so the port skew is met by the
clock tree instead: by the padded tree of release 1.0 (runs r13 and r14), and
by the heads' trims of release 1.1 (section Clock tree and scan).

The base register map reserves both ECOs' bits, so neither ECO moves a field or
maps a new address. ECO 1 widens GAIN to bits 11:0. ECO 2 adds a write decode
for STATUS (0x0D), whose writes the base revision ignores, and bit 2 of its read
data.

=======  ==============================  ======================================
ECO      Function                        Cost
=======  ==============================  ======================================
ECO 1    the residual clamp of section   244 cells in the unit-by-unit mapping
         Quantizer, with its bound in    of run r01, 0.60% of that mapping's
         GAIN[11:8]                      40,807 cells, 52 a lane on the loop
                                         plus the field's staging, copy and
                                         shadow bits
ECO 2    the stall flag in STATUS[2]     a run counter, pending, the flag, its
                                         handshake with a synchronizer each
                                         way, the window level in
                                         ``cfm_input`` and the STATUS write
                                         decode, about 40 cells (estimate)
=======  ==============================  ======================================

In release 1.1, where each ECO placed new cells, ECO 1 added 251 logic
cells, 12 flops and 33 repair buffers, and ECO 2 added 40 logic cells, 10
flops and 6 repair buffers (ECO reports of run r20). These counts size the
spares below.

Spare cells and metal-only ECOs
-------------------------------

The base holds spare cells that no function uses. Their inputs are tied low,
their outputs are open, and each is named ``spare_<region>_<type>_<n>``, so that
the ECO script and its report find a spare's region and type from its name.
An ECO connects spares by new wires and vias, and a cell that the ECO takes
out of the function stays in place, disconnected and tied, as a spare from
then on. A spare is free while its output drives nothing and every input is
on a tie net.

Spare mix
~~~~~~~~~

The logic spares are the simple types onto which ABC maps any cone, all of
drive 1: ``inv_1``, ``nand2_1``, ``nor2_1``, ``nand3_1``, ``a21oi_1``,
``o21ai_1``, ``a22oi_1``, ``mux2_1``, ``xor2_1`` and ``xnor2_1``. The
``buf_2`` and ``buf_4`` spares split long or heavily loaded nets, and the
``dlygate4sd3_1`` spares repair hold. Spare ``tiehi`` cells give a constant
1 where an ECO needs one, such as the reset pin of a flop without a reset.
Each drives one input of the nearest spare logic cell in the base, taken
from a low tie that keeps another load, because sign-off counts a cell none
of whose signal pins is connected as absent, and a ``tiehi`` without a net
would count as an added cell once an ECO connected it. The spare antenna diodes (``sg13g2_antennanp``)
repair an antenna on a long ECO wire, since no diode can be added later, and
the sparse points carry them across the south strip and the channels. The
spare flops are ``sg13g2_sdfrbpq_1``, the scan
flop of every register in the design, and each belongs to ``pclk`` or
``reg_clk``.

The count is derived from both ECOs' new cells as ABC maps them onto the
spare types, taken by the region of their endpoints. In release 1.1's
patched netlists ECO 1 maps onto 236 such cells (48 to 59 a lane, 58 in the
register block) and ECO 2 onto 45 (18 in the register block's flag and
write decode, 28 in the stall flag's counter beside it in the south strip).
A lane island holds the largest lane's share of ECO 1 twice, with about 15%
more, which leaves a reserve for another change of ECO 1's size in the lanes
after both ECOs. The register block's island holds ECO 1's and ECO 2's cells
of the south strip once, with about 25% more, because ECO 1 used its first
island's inverters and ``nor2`` cells up in run r21. A region that runs short
takes spares from a neighbouring island or the sparse spread. The context
island stands beside ``u_context.write_access_reg``, whose write enable's
weak driver ECO 2's stall flag taps: in ECO 2 on run r23's base the tap from
the register island, 230 um away, took the memories' enable path to
-0.81 ns, and no spare buffer stood within 200 um of that driver to take the
new load (section The metal-only ECO). The same run found no free buffer
within reach for nine of the nets that it had to split for the fanout limit,
nor for a spare flop's 430 fF net, so each lane, the input, output and south
islands hold two to four more buffers, the register block ten more, since
ECO 1 alone split 14 of its configuration bus's nets there for the fanout
limit on run r25's base, and each sparse point a second ``buf_2``.

============  =====  =====  =========  ======  =====  =======  ======
Cell          Each   Input  Registers  Output  South  Context  Each
              lane                                             sparse
                                                               point
============  =====  =====  =========  ======  =====  =======  ======
``inv_1``     36     4      20         3       6      4        1
``nand2_1``   28     4      16         3       6      2        1
``nor2_1``    20     4      30         2       4      2        1
``nand3_1``   6      2      16         1       2      1
``a21oi_1``   16     3      12         2       4      1        1
``o21ai_1``   18     3      4          2       4      1        1
``a22oi_1``   18     2      30         1       2      1
``mux2_1``    10     2      15         1       2
``xor2_1``    3      1      1          1       2
``xnor2_1``   3      1      1          1       2
``buf_2``     6      3      12         2       4      2        2
``buf_4``     4      3      10         2       4      2        1
delay cell    6      4      8          1       2      2        1
``tiehi``     2      2      6          1       2      1        1
diode         4      2      6          1       4      1        2
``pclk``      3      6      16         2       6
flops
``reg_clk``                 24
flops
============  =====  =====  =========  ======  =====  =======  ======

This makes 1,347 spare cells, 183 in each lane, 227 in the register block, 46
at the input stage, 26 at the output stage, 56 in the south strip, 20 in the
context island and 12 at each of 20 sparse points. Every spare input, a flop's data input included, is
tied by an ``sg13g2_tielo`` of its island, apart from the one input that
each spare ``tiehi`` drives, and each tie drives at most eight inputs (the
kit's fanout limit) within 40 um. The ties are grouped within
16 um, pin to pin, before legalization, which moved a tie in the dense south
strip by up to 20 um (36 um in all in the placement of commit 3d4ee55).
Spares and ties together must stay within 5% of the base's placed instances.

Islands
~~~~~~~

The spares are placed after global placement, at the centre of the cells
where late changes fall, so that an ECO's wires stay as short as those of
the cells that it replaces. An island stands on a lattice of every second row
and every twentieth site around its anchor, so that it adds about an eighth
to the local cell area, and detailed placement then legalizes it with the
rest. The anchors are the centres of each lane's error-diffusion stage, the
input stage, the register block with the configuration transfer, the output
stage, and the context and error memories' logic below the array. The sparse
points are spread over the free core area, away from the islands and from
each other, and hold no flop, so that no lone flop sets a head's latest
arrival. The floorplan check holds the placed spares to the table above by
type and region, checks every tie and its reach, and requires each island to
lie within 150 um of its anchor.

Spare flops in the tree and the chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare flop is connected before the tree is built. Its clock pin is on its
clock's root net, so the tree builder takes it as a sink like any other flop
and every leaf keeps its limit of seven sinks. Its reset pin is on its
domain's reset, its scan enable on ``scan_en`` and its data input on a tie.
Each island's spare flops of one clock form one run of consecutive links in a
scan chain. Because an ECO flop takes a spare that is already a sink and a
link, it needs no new sink and no new link, and the ECO script never picks a
leaf. The register island's ``pclk`` spares stand on the register block's
early head, about 2.0 ns at slow against the port registers' mean of 2.21 to
2.28 ns (runs r26 and r27), so two ``buf_2`` between each of their leaves and
them make them about 0.2 ns later, inside the port-register window that an
ECO register ending a port path must meet. Their data inputs are tied, so no
function path sees the shift until an ECO takes one. A synchronizer's two stages take two consecutive spares of one run, so
that the first stage feeds only the second. An unused spare flop toggles its
clock pin at every edge and holds 0, and its output reaches only the next
link's scan input.

The chains are stitched again after the tree is built. Each chain is walked
leaf by leaf, so that consecutive flops mostly share a leaf, and scan shift at
the fast corner needs fewer hold cells than with chains stitched at placement.

The metal-only ECO
~~~~~~~~~~~~~~~~~~

The patched RTL is synthesized as the base was, and the ECO script compares
the patched netlist's cones with the routed base's. The cones that the base
lacks are mapped again by ABC onto the spare types. Each new cell then takes
the free spare of its type nearest its ideal place, the centre of the pins
that it connects, with the cells of the lanes' error-diffusion loops assigned
first. Each new register takes the nearest free spare flop of its clock. Its
reset pin moves only when the register has another reset, and a register
without a reset moves it to a tie high. A constant input goes to a tie
within 30 um that drives fewer than eight inputs. The cells that the patch
makes dead are disconnected, and their inputs are tied.

A tie keeps at least one load through every ECO, since sign-off would count
a tie without a net as a removed cell. When an ECO takes a tie's last load,
a free spare's input on another tie that keeps a load moves to it: first an
input on a tie of the same value within 40 um, then within 40 um an input of
a free spare logic cell or diode on a tie of the other value (its output is
open, so the constant that it sees drives nothing), then either within
120 um. A tie's wire carries no timing and its output is a transistor's
drain, so the longer wire costs only routing.

Timing, hold, slew and capacitance are repaired on wires extracted for each
corner, as sign-off extracts them, by wiring free spares into the paths. A
free ``buf_2`` or ``buf_4`` within 80 um of a base cell on a failing path
takes the spares that the ECO wired to that cell's net from afar, so that the
base driver sees one input beside it. A free ``buf_2`` or ``buf_4`` splits a
heavily loaded net, and on a failing path it takes the loads of the longest
net over 300 um whose driver is weaker than ``buf_8``, since a spare buffer
after a stronger driver only slows the path. A free
delay cell or buffer in front of an endpoint repairs hold. A memory input
within 3% of its slew limit gets a free ``buf_2`` or ``buf_4`` nearer it than
its driver and within 250 um, because the router also reroutes the neighbours
of every changed net. Four
rounds (functional, scan shift, functional twice) are followed by check rounds
that repair only what misses a limit on the wires that the last routing left.
They end at the first round that changes nothing, at most three, so that the
wires last judged are the result's. No cell is added, moved or resized. No diode can be added either, and the global router's
jumpers cannot be placed on a database that already holds detailed wires, so
an antenna on a long ECO wire is repaired by a free spare buffer near the
gate that splits the wire. Only the nets whose pins change are routed again,
on Metal1 to Metal5, and the fill stays in place. Their old wires are
removed first and the global router routes them anew, because an
incremental global route in a session that reads the database from disk
marks no net as changed, and the old guides then led the bound's new nets
across the memory array (run r22's first ECO 1 route, 541 violations).

In run r22 the route of ECO 1 converged with no violation, but the bound's
nets from the register island to the lanes, about 2 mm long, broke the
antenna rule (ratios of 360 to 430 against 200 into single gates on Metal3
and Metal4), and no free buffer stood near enough along the south strip and
the channel east of the array. The plan therefore holds spare antenna diodes
in the islands and at the sparse points, of which there are 20 instead of 12,
and the route stage connects the nearest free diode to a violating net
before it splits the net with a buffer.

ECO 2 is applied on the ``eco1`` revision's database, but both revisions are
held to the routed base, so the revision that is handed over differs from the
base in its metal and via layers alone. The ECO report lists the spares that
each revision uses and those left free, by type and region.

Targets of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

Each target is measured by sign-off or the project's own checks and given
beside release 1.1's figure (run r20). The last column is run r36 at commit
64f74c8, a build from an empty build folder, which is not a release and holds
the current RTL.

========================================  ================  ================  ================
Figure                                    Target            Release 1.1       Run r36
========================================  ================  ================  ================
Base sign-off                             PASS              PASS              PASS
Setup margin, slow                        met               +0.097 ns         +0.228 ns
Hold margin, every corner                 met               +0.067 ns         +0.066 ns
pclk skew over flops, slow (own)          at most 0.5 ns    0.438 ns          0.317 ns
pclk latest flop, slow (own)              at most 2.5 ns    2.295 ns          2.393 ns
Hold cells                                at most 1,000     390               321
Power on the workload                     at most 89.75 mW  88.86 mW          89.107 mW
Clock network power                       at most 30.4 mW   29.78 mW          29.310 mW
Spares and ties, of placed instances      at most 5%        none              4.86%
ECO cells added and removed, reports      none              398 and 40        none
ECO cells added and removed, sign-off     none                                none
ECO cells resized and moved               none              0 moved           none
ECO 1's clamped loop, slow                setup met         79.9%, 1.745 ns   86.4%, 1.180 ns
eco1 and eco2 sign-off                    PASS              PASS              PASS
========================================  ================  ================  ================

ECO 1, residual clamp
---------------------

The clamp is defined bit for bit in section Quantizer. In hardware it sits
between the residual field of the loop's sum and the residual register of
every lane, so the register holds the clamped word

::

   free = u[10:4] - 64
   res  = free                          if B = 0
   res  = clip(free, -4*B, 4*B)         if B > 0

and the lane's own 7/16 term, the lower lane's terms and the error memory's
``Ebelow`` all take it. The level ``q = u[14:11]`` does not pass the clamp.
``4*B`` is ``{B, 2'b00}``, at most 60, so the limits and the clamped word fit
the residual's 7 bits and the loop's operands keep their widths and offsets.

B comes from GAIN[11:8] through the staging register, the transfer copy and
the shadow register like every other field, and the shadow's reset value is 0.
It therefore changes only between frames, at a load. The staging and copy
bits take spare ``reg_clk`` flops of the register block's island, and the
shadow bits take the spare ``pclk`` flops nearest the middle of their loads.
Where B's four nets run from the south strip to the lanes' diffusion stages,
they cross the memory array and detour around one of its ends (section Macro
rows), and the repair splits them with spare buffers.

The clamp lengthens the loop of every lane by a compare against ``4*B`` and a
two-level select. The loop's share is the one defined in section The diffusion
loop, the period less the slack. The plan's estimate, the routed base loop of
run r08 scaled by the clamp's growth in the unit-by-unit mapping of run r01,
was 76.5%. The ECO script measures it on the extracted wires of the routed
revision.

=============================  ==========================  =======  =========
Loop at the slow corner        Run                         Share    Slack
=============================  ==========================  =======  =========
base, release 1.1              r20, flow's report          49.5%    4.39 ns
ECO 1 placed as new cells      r16 (release 1.0)           81.4%    1.614 ns
ECO 1 placed as new cells      r20 (release 1.1)           79.9%    1.745 ns
ECO 1 on spare cells           r30 (not a release)         88.0%    1.046 ns
ECO 1 on spare cells           r36 (not a release)         86.4%    1.180 ns
=============================  ==========================  =======  =========

On spares, the clamp cells stand in each lane's island instead of beside the
residual register, and every cell is of drive 1. A cell that ends 200 um from
its neighbours costs about 0.4 ns at the slow corner, so the clamp's cells are
assigned first and from their own lane's island, and the loop must keep its
setup met at the slow corner in the ``eco1`` and ``eco2`` revisions. The 60%
limit applies to the base revision only.

ECO 2, stall flag
-----------------

STATUS[2] is set when the fetch unit leaves the block waiting inside a stripe
for longer than the lane offset of two cycles, and writing 1 to it clears it.
*Blonde-CFM interface*, section Stall flag, defines the stall edges, the set,
clear and priority rules, the latency and each reset's outcome. This section
gives the structure behind them.

The pixel side lives in ``cfm_stall_flag`` (instance ``u_stall``) and takes
from ``cfm_input`` a level that is high while a stripe's window is open (from
the transfer of column 0 to the transfer of column W - 1). The level is decoded
from the input stage's mode, padding, held-beat count, column and last-column
registers, so that it adds no gates behind the input stage's next-state logic.
It equals the registered decode of the next state in every reachable cycle,
because the shadow width, from which the last column is taken, loads only while
the stage is idle with ``in_ready`` low, at least two cycles before a frame can
start. ``make prove-window`` proves the equality by k-induction on the
``eco2`` input stage, with the shadow width loaded only where the
configuration transfer loads it (``load_pending`` and ``load_window`` high)
and every other input free, and shows that the proof fails when the width may
load in any cycle. The registered form, copied into the routed database in run
r15, had a setup slack of -2.07 ns at its D pin on placement estimates. A stall
edge is that level and ``in_ready`` high with ``in_valid`` low, one gate from
the port into the run counter. The run counter and pending therefore end
fetch-stream input paths like the input stage's registers, with the 4.135 ns of
section Port budgets and the skew limit at port registers. They take spare
flops of the input stage's island where their loads lie there (section Spare
cells and metal-only ECOs).

=====================  =======  ==============================================
Register               Clock    Function
=====================  =======  ==============================================
run counter (2 bits)   pclk     counts consecutive stall edges up to 3, and
                                returns to 0 at any other edge
pending                pclk     set at a run's third edge, cleared when the
                                request rises, set winning over clear
``request``            pclk     rises at an edge before which pending is set,
                                ``request`` is low and the synchronized
                                acknowledge is low. Falls at an edge before
                                which the synchronized acknowledge is high.
``acknowledge``        reg_clk  follows the synchronized request
flag                   reg_clk  set when the synchronized request is high and
                                ``acknowledge`` low, cleared by a write of 1 to
                                STATUS[2], set winning over clear
=====================  =======  ==============================================

``request`` crosses to ``reg_clk`` and ``acknowledge`` back to ``pclk``, each
through ``cfm_sync`` (two flops, no reset), a four-phase level handshake like
the configuration transfer's. In this revision the functional clocks meet in
``cfm_stall_flag`` as well as in ``cfm_cfg_xfer``. ``pclk_rst_n`` clears the
run counter, pending and ``request``, and ``reg_rst_n`` clears ``acknowledge``
and the flag, both asynchronously. The ``eco2`` sign-off configuration lists
``u_stall.request`` and ``u_stall.acknowledge`` under the scheme
``synchroniser``, beside the transfer's request and acknowledge, and its
constraints bound each into its synchronizer by one ``pclk`` period and cut
only the hold check, as for the transfer.

Without resets no stall is lost, for these reasons.

#. Pending is cleared only in the cycle in which a request rises, and a stall
   recorded in that cycle keeps it set. A request rises only when the previous
   handshake has ended, so every recorded stall either joins a request that
   rises after it or waits for the next one.
#. A request stays high until its acknowledge returns, and the register side
   raises ``acknowledge`` only in the cycle in which it sets the flag. So every
   request sets the flag exactly once.
#. The clear never crosses. It acts on the flag at its own access edge, and
   the pixel side neither sees it nor drops a stall because of it. A set at the
   same edge wins, and a later set sets the flag again.

A reset can break the second reason. After ``reg_rst_n`` alone a request that
is still high can set the flag a second time, and after ``pclk_rst_n`` a
request cut short may set it or not (*Blonde-CFM interface*, section Stall
flag).

A run needs three stall edges and two runs need another edge between them, so
the third edges of two runs are at least four ``pclk`` cycles (34.8 ns) apart,
more than a ``reg_clk`` period. Stalls that meet one handshake in flight merge
into the next request, and the flag, being one bit, shows them as one set in
any case.

=============================================  =============  ===============
Step of the handshake, wires included          Clock          At most
=============================================  =============  ===============
third stall edge to ``request`` high           pclk           1 cycle, 8.7 ns
``request`` to flag and ``acknowledge``        reg_clk        8.7 ns wire and
                                                              4 edges, 88.7 ns
``acknowledge`` to ``request`` low             pclk           8.7 ns wire and
                                                              4 edges, 43.5 ns
``request`` low to ``acknowledge`` low         reg_clk        88.7 ns
``acknowledge`` low to the next ``request``    pclk           43.5 ns
=============================================  =============  ===============

The four edges are two for the synchronizer, one more when its first flop
samples the change too close to resolve it, and one for the logic behind it.
The flag is therefore set at most 97.4 ns after the third stall edge when no
set is crossing. A stall recorded just as a request rises waits for that whole
handshake (264.4 ns) and its own request (88.7 ns), 353.1 ns at most. In RTL
simulation, without metastability or wires, the first step takes one ``pclk``
cycle and every other step exactly three rising edges of the receiving clock,
counted from the first one strictly after the change (*Blonde-CFM interface*,
section Stall flag).

The reset lengths of section Resets still hold, and neither reset has to wait
for the flag's handshake. After ``reg_rst_n`` alone a request that is still
high is acknowledged once the register side leaves reset, so the handshake ends
as usual, with a second set when the first had already arrived.

After ``pclk_rst_n`` the pixel side starts again with ``request`` low, and an
acknowledge left from the cut handshake must not answer a new request. The
register side's ``acknowledge`` is low for good at most 88.7 ns after the reset
falls (the step from ``request`` low), and the pixel side's synchronized
acknowledge at most 34.8 ns later (8.7 ns of wire and three ``pclk`` edges),
123.5 ns in all. The earliest new request rises at the ninth ``pclk`` edge after
``pclk_rst_n`` rises. Two edges are for the release synchronizer, one each for a
pending load, ``in_ready`` and column 0, three for the stall edges and one for
the request. After a reset of 80 ns that is 149.6 ns after the fall, later than
any acknowledge from before it.

With both resets low, ``request`` falls with ``pclk_rst_n`` and is low at the
register side's synchronizer 8.7 ns later at most. If ``pclk_rst_n`` falls at
least 30 ns before ``reg_rst_n`` rises, the synchronizer's first edge after the
release therefore samples it low with 21.3 ns to spare, and no set from before
the resets arrives. In RTL simulation it is enough that ``pclk_rst_n`` falls
before ``reg_rst_n`` rises.
