====================
Blonde-CFM interface
====================

Blonde-CFM takes a valid/ready stream of pixel stripes from the frame-buffer
fetch unit and gives a valid/ready stream of 4-bit subpixels to the waveform
engine, both on ``pclk``. A request/acknowledge register port on ``reg_clk``
sets the matrix coefficients, mosaic phase, sharpening gain and line width.
This document gives what you see at every port and register, so that you can
verify the block from it. The algorithm that produces the subpixels is in
*Blonde-CFM specification*, section Algorithm.


Ports
=====

Widths are for ``LANES`` = 4. Every input is sampled and every output changes
at the rising edge of its clock.

==================  ===  ===========  ========  =====  ==========================================
Port                Dir  Width        Clock     Edge   Function
==================  ===  ===========  ========  =====  ==========================================
``pclk``            in   1                      west   pixel clock, 115 MHz
``pclk_rst_n``      in   1            async     west   pixel-domain reset, active low
``in_valid``        in   1            pclk      west   the fetch unit offers a beat
``in_ready``        out  1            pclk      west   the block takes a beat, a register output
``in_data``         in   30 x LANES   pclk      west   one pixel of each stripe row
``in_first``        in   1            pclk      west   the beat is column 0 of a stripe
``in_frame``        in   1            pclk      west   on column 0, first stripe of a frame
``in_last``         in   1            pclk      west   on column 0, last stripe of a frame
``out_valid``       out  1            pclk      notch  the block offers a beat, a register output
``out_ready``       in   1            pclk      notch  the waveform engine takes the beat
``out_data``        out  4 x LANES    pclk      notch  one 4-bit subpixel of each lane
``out_lane_valid``  out  LANES        pclk      notch  bit k set, lane k carries a subpixel
``out_lane_first``  out  LANES        pclk      notch  bit k set, lane k's subpixel is column 0
``out_frame``       out  1            pclk      notch  the beat carries row 0, column 0 of a frame
``reg_clk``         in   1                      south  register clock, 50 MHz, asynchronous
``reg_rst_n``       in   1            async     south  register-domain reset, active low
``cfg_req``         in   1            reg_clk   south  access request, held until acknowledged
``cfg_ack``         out  1            reg_clk   south  one-cycle acknowledge, a register output
``cfg_write``       in   1            reg_clk   south  1 for a write, 0 for a read
``cfg_addr``        in   6            reg_clk   south  word address
``cfg_wdata``       in   16           reg_clk   south  write data
``cfg_rdata``       out  16           reg_clk   south  read data in the acknowledge cycle, else 0
``scan_en``         in   1            shift     south  scan shift enable
``scan_mode``       in   1            static    south  test mode, resets from the pins, macros off
``scan_in``         in   8            shift     south  scan chain inputs
``scan_out``        out  8            shift     south  scan chain outputs
==================  ===  ===========  ========  =====  ==========================================

In functional operation ``scan_en`` and ``scan_mode`` must be low. In shift mode
both clocks come from the tester at 25 MHz. The RTL drives ``scan_out`` low,
and the chains are stitched in the netlist.


Streams
=======

Handshake
---------

A transfer happens at a rising edge of ``pclk`` at which valid and ready are
both high. The block samples an input beat only at a transfer, so the fetch
unit may change or withdraw a beat that has not been taken. ``in_ready`` is a
register output with no path from ``in_valid``, and the output beat and
``out_valid`` are register outputs with no path from ``out_ready``, so either
neighbour may make its ready depend on valid.

Once ``out_valid`` is high, it and the whole beat stay unchanged until the
transfer, unless ``pclk_rst_n`` drops ``out_valid``. ``out_ready`` may stay low
for any number of cycles. No beat is lost or reordered.

Input beat and framing
----------------------

A beat is one column of a stripe of ``LANES`` image rows. Stripe row j is in
``in_data[30*j +: 30]``, and a pixel holds R in bits [29:20], G in [19:10] and B
in [9:0], each linear and 10-bit unsigned.

The block counts columns from 0 to W - 1, W being the width in the shadow
registers, and the count alone defines the stripe. The flags are sampled only
on the beat of column 0.

==================================  ==========================================
Flags on column 0                   Meaning
==================================  ==========================================
``in_first``                        a stripe inside the frame
``in_first``, ``in_frame``          the first stripe of a frame. While the
                                    block waits for a frame start, only such
                                    a beat starts a frame.
``in_first``, ``in_last``           the last stripe of the frame
all three                           a frame of one stripe
==================================  ==========================================

``in_first`` on another column or missing on column 0 sets no error and is
ignored, and so is ``in_frame`` inside a frame. ``in_last`` on column 0 marks
the last stripe with or without ``in_first``. A frame ends only after the
stripe marked by ``in_last``. A frame of H rows takes H / ``LANES`` stripes,
and H must be a multiple of ``LANES``.

Rows and lanes
--------------

Stripe s, counted from 0 in each frame, carries image rows ``LANES*s`` to
``LANES*s + LANES - 1``. Lane k of stripe s carries image row
``LANES*s + k - 1``. Lane 0 is invalid in a frame's first stripe. After the
stripe marked by ``in_last`` the block runs one internal flush stripe without
input, in which only lane 0 is valid and carries row H - 1. A frame of H rows
gives exactly H rows of W subpixels.

==================  =======  =======  =======  =======
Stripe              Lane 0   Lane 1   Lane 2   Lane 3
==================  =======  =======  =======  =======
0 (``in_frame``)    invalid  0        1        2
1                   3        4        5        6
s                   4s - 1   4s       4s + 1   4s + 2
H/4 - 1             H - 5    H - 4    H - 3    H - 2
flush               H - 1    invalid  invalid  invalid
==================  =======  =======  =======  =======

When in_ready is high
---------------------

With ``out_ready`` high, a column taken while ``in_ready`` is high enters the
pipeline in the next cycle, so that its latency is exact. While the output holds
the pipeline, it waits in the skid buffer. ``in_ready`` is low in the cycle after
one in which the output FIFO and output register hold four or more beats. A
beat counts from the cycle after the edge that pushes it until the edge that
transfers it, and a column enters the pipeline at the advance that takes it from
the skid buffer's head. Apart from that ``in_ready`` follows the table.

=================================================  =========  ==================
State of the pixel side                            in_ready   Beats taken
=================================================  =========  ==================
``pclk_rst_n`` low or not yet released             0          none
between frames, update pending                     0          none until the
                                                              shadows have loaded
between frames, not configured since reset         1          discarded
between frames, configured                         1          discarded, except
                                                              a frame start
inside a stripe                                    1          the next column
padding and bubble groups after a stripe           see below  the next stripe's
                                                              column 0
flush stripe and final drain                       0          none
=================================================  =========  ==================

A stripe occupies its padded width ``Wp = 4*ceil(W/4)`` slots, the last
``Wp - W`` of them padding. Once a stripe's last column has been taken,
``in_ready`` is high only in the stripe's last slot (its last padding slot, or
its last column when W is a multiple of four) and in the last slot of each
bubble group, so that a column taken then enters right after it. Bubbles follow
the padding in groups of four while the next stripe's column 0 has not been
taken, until ``2*(LANES - 1) + 12`` slots (18 for four lanes) have passed since
the last column, rounded up to the end of a group. By then the last lane's last
subpixel has reached the output FIFO, and ``in_ready`` stays high until the
next column comes.

After the stripe marked by ``in_last``, ``in_ready`` stays low through its
padding, the flush stripe (Wp slots), and a drain of 12 slots after the flush
stripe's last column, rounded up in the same way. The next frame can start
right after.

Output beat
-----------

The block gives one beat for every pipeline slot in which at least one lane is
valid.

========================  =====================================================
Field                     Content
========================  =====================================================
``out_data[4*k +: 4]``    subpixel q of lane k, 0 when lane k is invalid
``out_lane_valid[k]``     lane k's subpixel is in this beat
``out_lane_first[k]``     lane k's subpixel is column 0 of its row, 0 when lane
                          k is invalid
``out_frame``             the beat carries row 0, column 0 (lane 1 of the first
                          stripe)
========================  =====================================================

Each lane is a sequence of its own, taken from the beats in which its valid bit
is set and split into rows by its first bit. Every lane gives its rows in order
and each row from column 0 to W - 1. Lane k runs two slots behind lane k - 1,
so where both are valid, lane k's subpixel of column c is in the second beat
after lane k - 1's. When stripes follow at once, the beats that carry lane 0's
first columns of a new stripe carry the old stripe's last columns in the other
lanes. The first beats of a frame for ``LANES`` = 4 are below (r.c is row r,
column c).

====  ======  ======  ======  ======  ============================
Beat  Lane 0  Lane 1  Lane 2  Lane 3  Flags
====  ======  ======  ======  ======  ============================
1             0.0                     ``out_frame``, first of lane 1
2             0.1
3             0.2     1.0             first of lane 2
4             0.3     1.1
5             0.4     1.2     2.0     first of lane 3
====  ======  ======  ======  ======  ============================

With W a multiple of four and the second stripe right behind the first, the
beat that carries 3.0 in lane 0 carries 0.(W-2), 1.(W-4) and 2.(W-6) in lanes 1
to 3.

Latency
-------

While a stripe's columns are taken back to back and ``out_ready`` is high, lane
k's subpixel of every column is transferred exactly ``14 + 2k`` rising edges of
``pclk`` after the column's handshake (14, 16, 18 and 20 for four lanes). The
waveform engine may align on these figures. Column c's window needs column c +
1, so an input gap inside a stripe holds the pipeline, and every subpixel in
flight leaves later by the length of the gap. A gap between stripes or frames
costs no latency, because the padding, bubbles and drain carry the stripe out.
Low ``out_ready`` delays beats in the FIFO, and once credit runs short it holds
the pipeline.


Register port
=============

Protocol
--------

At every rising edge of ``reg_clk`` at which ``cfg_req`` is high and ``cfg_ack``
is low, the block performs the access given by ``cfg_write``, ``cfg_addr`` and
``cfg_wdata``. ``cfg_ack`` is then high for exactly the next cycle, and
``cfg_rdata`` holds the read data in that cycle. ``cfg_rdata`` is 0 after a
write and whenever ``cfg_ack`` is low. The edge that ends the acknowledge cycle
starts nothing, so a requester that keeps ``cfg_req`` high gets one access every
two cycles. To end a request you lower ``cfg_req`` in the cycle after
``cfg_ack``.

Hold ``cfg_write``, ``cfg_addr`` and ``cfg_wdata`` stable from the cycle in
which you raise ``cfg_req`` until ``cfg_ack`` is high. Every address is
acknowledged, mapped or not.

Register map
------------

Registers are 16-bit words. Software writes and reads the staging registers.
The pixel side works from shadow registers, which change only through an
update. The defaults are also the shadows' values after ``pclk_rst_n``.

=============  ========  =========================================  ======  ==============
Address        Name      Bits                                       Access  Reset
=============  ========  =========================================  ======  ==============
0x00 to 0x08   MATRIX    [11:0] coefficient ``M[f][j]`` at address  RW      0x0100 at 0x00,
                         3f + j, s3.8. [15:12] read 0.                      0x04, 0x08,
                                                                            else 0x0000
0x09           PHASE     [1:0] ``phase0``, [3:2] ``row_step``.      RW      0x0004
                         Writing 3 to a field stores 0.
0x0A           GAIN      [7:0] gain, unsigned 4.4. [11:8] bound B   RW      0x0000
                         by revision (table below).
0x0B           WIDTH     [11:0] line width, from                    RW      0x0750 (1,872)
                         ``cfg_wdata[11:0]``. A value below 64
                         stores 64, above 2,048 stores 2,048.
0x0C           CONTROL   writing 1 to bit 0 issues an update        W       reads 0
0x0D           STATUS    [0] busy, an update is in progress.        R       see below
                         [1] configured, the pixel side has
                         loaded since its last reset. [2] stall
                         flag by revision (table below).
others                   read 0, writes ignored
=============  ========  =========================================  ======  ==============

Matrix index j is 0 for R, 1 for G and 2 for B. Bits not listed read 0, and
writes to them are ignored. Writes to STATUS are ignored except for bit 2 in
the ``eco2`` revision. STATUS.configured follows the pixel side through a
two-flop synchronizer, and ``reg_rst_n`` never changes it. STATUS.busy reads 0
once ``reg_rst_n`` has ended, unless an update command held on the port through
the reset has been performed after it.

The block comes in three revisions: ``base``, ``eco1`` with ECO 1, and
``eco2`` with ECO 1 and ECO 2. Their maps differ only in two fields.

==========  ======================  ======================  ======================
Field       ``base``                ``eco1``                ``eco2``
==========  ======================  ======================  ======================
GAIN[11:8]  reserved, reads 0,      bound B of the          as ``eco1``
            writes ignored          residual clamp, RW,
                                    reset 0
STATUS[2]   reserved, reads 0,      reserved, reads 0,      stall flag, read, and
            writes ignored          writes ignored          write 1 to clear,
                                                            reset 0
==========  ======================  ======================  ======================

Write reserved bits as 0, since a later revision may give them a function.
Software for the base revision that does so gets the same subpixels from every
revision, because B = 0 means no clamp and the stall flag does not act on the
streams.

B is written from ``cfg_wdata[11:8]``, reads back in GAIN[11:8] and takes
effect at the next update like every other field, so a frame uses one B
throughout. B = 0 leaves every residual free, and B = 1 to 15 clamps it to
-4B..4B in the quantizer's units, in which one gray level is 128 (*Blonde-CFM
specification*, section Quantizer).

Updates
-------

An update copies the staging registers into a transfer copy. The pixel side
loads its shadows from that copy when it is next between frames (after its
reset, or after a frame's drain), and at once if it is there already. A load
takes one ``pclk`` edge with ``in_ready`` low, and ``in_ready`` rises at the next
edge.
STATUS.busy is high from the update until the load has been acknowledged back
to the register side. To change the configuration for a frame, write the
registers, write 1 to CONTROL bit 0, and poll STATUS until busy is 0. A frame
uses one configuration from its first column to its last.


Stall flag
----------

In the ``eco2`` revision STATUS[2] shows that the fetch unit has left the block
waiting inside a stripe for longer than the lane offset of two cycles. It has
no effect on the streams.

A stripe's window opens with the transfer of its column 0 and closes with the
transfer of its column W - 1, W being the width that the frame uses. Each
rising edge of ``pclk`` strictly between these two transfers is classed by the
handshake at that edge.

============  ============  ==============================================
``in_valid``  ``in_ready``  Edge inside a window
============  ============  ==============================================
1             1             transfer of the next column, ends a run
0             1             stall edge
1             0             ends a run
0             0             ends a run
============  ============  ==============================================

A run is a sequence of stall edges at consecutive rising edges of ``pclk``. The
third edge of a run sets the flag, and a run sends one set however long it
lasts. A gap of N cycles between the transfers of two columns, with
``in_ready`` high throughout, is a run of N stall edges, so a gap of two cycles
leaves the flag alone and a gap of three sets it. Inside a window ``in_ready``
is low only while the output holds the pipeline (section When in_ready is
high), and such an edge ends a run because the block is not waiting for the
fetch unit then.

Edges outside every window never count. They are the edges between frames,
including those at which beats are discarded, the padding, bubbles and waiting
for the next stripe's column 0 (even with ``in_ready`` high), and the flush
stripe and final drain. A run therefore never spans a stripe or frame boundary.
The first stripe of a frame and the stripe marked by ``in_last`` count like
every other stripe.

================================================  =============================
Event at a rising edge of ``reg_clk``             Flag after the edge
================================================  =============================
a run's set arrives                               1
write to STATUS with ``cfg_wdata[2]`` = 1         0
write to STATUS with ``cfg_wdata[2]`` = 0         unchanged
a set arrives and a write with bit 2 = 1 clears   1, the set wins
neither                                           unchanged
================================================  =============================

A read of STATUS returns the flag as it was before its access edge. A clear
removes every set that arrived before its access edge and none that arrives at
that edge or later. Every run's set arrives after the run's third stall edge,
so a clear never hides a stall whose set has not yet arrived, and runs whose
sets arrive between two clears read as one 1. Write 1 to STATUS[2] only after a
read has returned it as 1. A set that arrives between that read and the clear
then joins the stall already read. A clear written after a read of 0 can
remove a set that arrived after that read, and its stall is never seen.

A set crosses to ``reg_clk`` by a four-phase handshake, a request to the
register side and an acknowledge back, each through a two-flop synchronizer. A
set is crossing from its request's rise until the acknowledge has fallen back
on the pixel side. In ``pclk`` edges, that is every edge after the one that
sends the set, up to and including the edge at which the pixel side's
synchronized acknowledge falls. The pixel side sends a run's set at the first
``pclk`` edge after the run's third stall edge at which no set is crossing. A
run whose third stall edge is the edge that sends another set therefore waits
for that whole handshake, and a run whose third stall edge comes one edge
earlier shares the set.

A set arrives at the third rising edge of ``reg_clk`` after it is sent, or at
the fourth when the crossing's wire (at most one ``pclk`` period) carries the
request past the first edge or the first edge comes too close to resolve it. A
read performed at any later edge returns bit 2 as 1 until a clear. The next
set can be sent at most 264.4 ns after the one before it. The bounds below
count the wire and every extra edge in full, and they are derived in
*Blonde-CFM specification*, section ECO 2, stall flag.

============================================  ==============================
Run                                           Set arrives after the run's
                                              third stall edge
============================================  ==============================
no set crossing at its third stall edge       48.7 ns to 97.4 ns
waiting for a set that is crossing            at most 353.1 ns
============================================  ==============================

In RTL simulation there is no metastability and no wire, and every count is
exact. A change at an edge of one clock is first seen at the first rising edge
of the other clock strictly after it. An edge of the other clock in the same
time step samples the value from before the change and is not counted. A set
then arrives at exactly the third ``reg_clk`` edge counted this way, and the
other steps of the handshake are exact in the same way (*Blonde-CFM
specification*, section ECO 2, stall flag).

===============  ==============================================================
Reset            Stall flag
===============  ==============================================================
``pclk_rst_n``   The run in progress and any stall not yet sent are dropped
                 with the stream. A set already sent arrives if it had been
                 sent 60 ns or more before the reset fell, and otherwise it may
                 or may not arrive. The flag keeps its value apart from that.
                 Counting starts again in the first window after the reset.
``reg_rst_n``    The flag reads 0. A set that has been sent and has not yet
                 arrived when the reset falls arrives at the first edge out of
                 reset, which is the edge of the first possible access (the
                 third rising edge of ``reg_clk`` after ``reg_rst_n`` rises, or
                 the fourth). That access reads bit 2 as 0, and later reads
                 return 1. A set sent during the reset arrives at that edge or
                 with the latency above, whichever is later. A set that arrived
                 less than four ``pclk`` cycles (34.8 ns) before the reset fell
                 may arrive again in the same way, and an older one does not.
both             If ``pclk_rst_n`` falls at least 30 ns before ``reg_rst_n``
                 rises, the flag reads 0 until the next run's set arrives. If it
                 falls later, a set that has been sent and has not yet arrived
                 may arrive at the first edge out of reset, as in the
                 ``reg_rst_n`` row. In RTL simulation the flag reads 0 until the
                 next run's set whenever ``pclk_rst_n`` falls before
                 ``reg_rst_n`` rises.
===============  ==============================================================


Where requests meet
===================

==========================================  ===================================
Situation                                   Outcome
==========================================  ===================================
register write while an update is pending   The staging register takes it. The
                                            pending update loads the old value,
                                            and the new one waits for the next
                                            update.
update command while busy                   Acknowledged and ignored. Wait for
                                            busy = 0 before the next update.
update command as busy falls                Either ignored or accepted, because
                                            busy falls through a synchronizer.
                                            Read busy as 0 before the next
                                            update.
update pending at the end of a frame        The frame finishes with the old
                                            values, flush stripe and drain
                                            included. ``in_ready`` stays low
                                            until the load.
frame start and load in the same cycle      Order free, because the clocks are
                                            asynchronous. The frame uses the
                                            old or the new values throughout.
STATUS read as busy or configured changes   Either value is returned.
update while ``pclk_rst_n`` is low          It stays pending and loads once the
                                            pixel side leaves reset.
read and write of one memory bank           Never in one cycle, by construction
                                            (*Blonde-CFM specification*,
                                            section Bank rule).
output stall at a stripe's end              The FIFO takes beats while credit
                                            lasts, then the pipeline holds. The
                                            beats and their order are the same.
write that changes nothing                  A write to STATUS (in ``eco2`` one
                                            with bit 2 low), to a reserved
                                            field or unmapped address, or to
                                            CONTROL with bit 0 low is
                                            acknowledged and has no effect.
stall flag set and cleared at one edge      The set wins and bit 2 reads 1.
(``eco2``)
STATUS read at the edge at which the stall  Bit 2 reads 0, and a later read
flag is set (``eco2``)                      returns 1 unless a clear comes
                                            between.
run of stalls while an earlier set is       Its set follows when that handshake
crossing (``eco2``)                         ends. Nothing is lost.
==========================================  ===================================


Resets
======

Each reset is asserted asynchronously, released through a two-flop synchronizer
in its own domain, and acts on its own domain alone. No port accepts a transfer
while the logic behind it is in reset. Each reset must stay low for at least
80 ns, alone or with the other (derived in *Blonde-CFM specification*, section
Resets).

===============  ===============================  ===============================
Reset            Effect in its own domain         What the other side sees
===============  ===============================  ===============================
``pclk_rst_n``   ``in_ready`` and ``out_valid``   The register port keeps
                 fall at once. The pipeline,      working. STATUS.configured
                 counters and FIFO are cleared,   reads 0 after the synchronizer
                 and every beat in flight is      delay. A pending update stays
                 lost. The shadows return to the  pending and loads after the
                 defaults and configured is 0.    reset.
``reg_rst_n``    ``cfg_ack`` falls at once. The   The pixel side keeps streaming
                 staging registers return to      with its shadows. An update not
                 their defaults and the update    yet loaded is cancelled, unless
                 request falls. The transfer      the pixel side loads it within
                 copy is kept.                    the synchronizer delay. Either
                                                  way the shadows hold whole
                                                  values.
both             both of the above                The pixel side is not
                                                  configured and needs an update.
===============  ===============================  ===============================

Section Stall flag gives each reset's effect on STATUS[2] in the ``eco2``
revision.

A beat offered on either stream when ``pclk_rst_n`` falls is not transferred.
A register access whose acknowledge was not seen at a rising edge of
``reg_clk`` is lost, or its effect is overwritten by the defaults. Repeat it
after the reset.

No rising edge of ``reg_clk`` performs an access while ``reg_rst_n`` is low, and
after it rises the first two perform none either. A request that you raise in
the first cycle after the release, or hold on the port through the reset, is
performed at the third edge, or one edge later when the release falls close to
an edge.

After ``pclk_rst_n`` the pixel side is not configured. Once the reset
synchronizer has released the domain, the block loads an update that was
pending during the reset, with ``in_ready`` low. Otherwise ``in_ready`` rises
and the block takes and discards every beat until a new update has loaded.
``in_ready`` rises at the third rising edge of ``pclk`` after ``pclk_rst_n``
rises, or one edge later when the release falls close to an edge. With an update
pending, the load takes that edge and ``in_ready`` rises at the next.
After that a beat with ``in_first`` and ``in_frame`` starts a frame as its
column 0. The waveform engine sees no beat
until that frame's first valid subpixel, which carries ``out_frame``.
