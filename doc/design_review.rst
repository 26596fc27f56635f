========================
Blonde-CFM design review
========================

The plan was reviewed by reading before any design work, from the
requirements and the plan alone. Concrete cases were worked through it and its
budgets were recomputed, and each finding below comes with the case that
fails. The changes to the specification that followed got the
same review. The fixes are in *Blonde-CFM specification* and *Blonde-CFM
interface*. The last column names the testbench run (``+test=``), assertion,
check or run record in ``runs/`` that covers the finding, and marks as planned
what a later stage of the flow will cover.

Every run compares every lane bit-exact with the raster-order reference model.
On the frames that it sends at full rate, every run except ``stalls`` also
requires each lane's latency to be one fixed figure, lane k exactly 2k cycles
behind lane 0, and at most 16 + 2k cycles.

Plan review
===========

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Lanes run two columns apart, so lane k - 1's residual of column c + 1
       is registered in the cycle in which lane k adds the error from above.
       The 3/16 term is either a column late or chained through two loops in
       one cycle.
     - high
     - The 5/16 and 1/16 terms are added at stage 9, and the 3/16 term enters
       lane k's loop straight from lane k - 1's residual register. The loop
       has five operands, and the diffusion stages of all lanes are placed
       together.
     - ``workload``, ``saturate``, ``edges``, ``width64``, ``width_odd``,
       ``width2048``. Placed timing of the loop and the lane-to-lane path
       (planned, ``runs/``).
   * - P2
     - At W = 1,872 the last stripe ends and ``in_valid`` stays low. The
       advance enable waits for input, so lane k's last subpixels stay inside
       and their latency grows with the gap. The next stripe's first beat also
       carries the old stripe's tail, which the beat format did not allow.
     - high
     - Bubbles in groups of four follow a stripe's last column whenever no
       next column waits, until the last lane's last column is in the output
       FIFO. A frame always drains. Each lane is framed by its own
       ``out_lane_valid`` and ``out_lane_first`` bits.
     - ``gaps`` (idle input after stripes and frames, drain time and latency
       checked), ``workload`` (stripes back to back), ``stalls``
   * - P3
     - The window of lane k is centred on row k - 1. In the first stripe lane
       0 produced an invented row -1 and passed its residuals to row 0, and
       the frame's last row was never produced.
     - high
     - The one-row offset is specified. Lane 0 is invalid in a frame's first
       stripe, row 0 sees zero error from above, and ``in_last`` starts a
       flush stripe that produces the last row.
     - ``edges`` (top and bottom rows, exactly H rows a frame), ``workload``
   * - P4
     - Four 512x32 macros side by side are 1,666.6 um wide, which leaves
       4.5 um of the planned 1,680 um span for a 40 um halo, and the 473.6 um
       error group did not fit the 470 um left to the east.
     - high
     - Pin edges keep 40 um halos, pinless side edges stand 10 um apart, a
       150 um channel is kept west of the array, macros stay in R0 or MX, and
       the box is derived from the macro rows as well as the area.
     - The floorplan check in CI (macro legality, halos, orientation).
       Congestion and overflow of the first placement (planned, ``runs/``).
   * - P5
     - An update pending at a frame boundary loaded the shadows when the next
       frame's first column was taken, while the previous frame's tail was
       still in flight with the new values.
     - medium
     - Shadows load only while the pipeline is drained between frames, and a
       pending update holds ``in_ready`` low until then.
     - ``regs`` (an update between frames that follow at once)
   * - P6
     - ``reg_rst_n`` during a pending update cleared the staging registers
       while the synchronized request still loaded the shadows in every cycle,
       so they could take a width of 0x000. Nothing loaded the shadows after
       power-on.
     - medium
     - Shadows load once, from a transfer copy that ``reg_rst_n`` does not
       clear, and ``pclk_rst_n`` sets them to the register defaults.
     - ``reg_reset`` (the reset in each cycle of a transfer, then an access in
       the first cycle after it, and ``reg_reset_update``, a CONTROL update
       held on the port through a reset that falls in its acknowledge
       cycle), ``pclk_reset``, ``both_resets``
   * - P7
     - ECO 1 as first sized needed a subtract of 110 to 150 cells a lane, so
       four lanes exceeded 1% of the instances (about 370).
     - medium
     - The residual is one registered word, so ECO 1 is a compare and select
       on it (about 60 cells a lane).
     - Trial synthesis of the ECO 1 patch and its instance count against the
       routed base (planned, ``runs/``)
   * - P8
     - At W = 16 and five lanes, the last lane's error write of column c fell
       in the same cycle and bank as the next stripe's read of it, or after it.
     - medium
     - The minimum width is 64 columns. With three registers on the write
       path the bound is Wp > 2 x ``LANES`` + 7, stated for every legal
       ``LANES``.
     - The bank-rule assertion in ``cfm_error_mem``, ``width64``,
       ``width_odd``. Other ``LANES`` values rest on the specification's
       arithmetic.
   * - P9
     - The area counted 4,000 scan flops, but the plan's registers come to
       about 5,600, so the L core is 3.17 mm2, not 3.0.
     - medium
     - The area is restated from the register count, and the box follows from
       both the area and the macro rows.
     - Trial mapping (5,375 flops) in the specification, flat synthesis in
       ``runs/``

The following were also worked through and found sound: the SRAM
read path at the slow corner (about 1.3 ns left for the wire), the capture
registers across stalls, the overwrite of the context rows after lane 0's read,
the port budgets, the latency (14 of 16 cycles as built), the 27 output pins on
1,458 um of inner edge, leaves of seven sinks under the fanout limit of 8, and
a rough static IR drop well under 3%.

Review of the specification
===========================

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A column taken before its slot is free waits in the skid buffer, so
       its subpixels leave later than the fixed latency on which the waveform
       engine aligns.
     - high
     - ``in_ready`` is registered and, with ``out_ready`` high, high only when
       the column taken enters its slot in the next cycle. While the output
       holds the pipeline, the column waits in the skid buffer.
     - The fixed-latency check of every run except ``stalls``, ``gaps``
       (columns taken at the end of padding and bubble groups)
   * - S2
     - ``reg_rst_n`` while an update is pending could still let the pixel side
       load after the register side had reset, from a mix of old and new
       values.
     - medium
     - The shadows load only while the synchronized request is high, from
       the transfer copy. No access is performed while the register domain is
       in reset or held by its release synchronizer, so a command held on
       the port cannot change the copy while the pixel side loads from it.
     - ``reg_reset_update`` in the ``reg_reset`` run (a CONTROL update held
       through a reset in its acknowledge cycle, once between frames and once
       over a frame's drain), ``reg_reset``
   * - S3
     - After ``pclk_rst_n`` in mid-frame the column counter starts on whatever
       beat comes next and may never realign with the fetch unit's stripes.
     - high
     - The block discards beats until it is configured and a beat with
       ``in_first`` and ``in_frame`` starts a frame.
     - ``pclk_reset``
   * - S4
     - A second update while one is pending could change the transfer copy
       while the pixel side loads from it.
     - medium
     - The second update is acknowledged and ignored. STATUS.busy tells
       software when the next one is accepted.
     - ``regs``
   * - S5
     - An ECO 1 bound of zero would clamp every residual to zero and turn
       diffusion off for software written for the base revision.
     - medium
     - A bound of 0 means no clamp, and 0 is the reset value.
     - ECO 1 tests (planned)
   * - L1
     - Two mutants survive every run: an error-memory read issued in a frame's
       first stripe, and the skid buffer's second entry. Neither changes
       anything at the ports. The first stripe's lane 0 is invalid and lane 1
       ignores every term from above. A k-induction proof of ``cfm_input`` and
       ``cfm_output`` together (width changing only between frames) showed
       that the skid buffer never holds two beats, because ``in_ready`` falls
       while the credit can still take one more beat.
     - low
     - None for the skid buffer. The second entry is logic that no input
       reaches, and it stays as the plan's two-entry skid buffer until a
       change of the input stage has a reason of its own. The extra reads
       break the rule that a read is issued only when its data will be
       consumed, which shows on the memory enables alone. A checker bound to
       each memory macro, which requires every word to alternate between a
       write and a read, caught the first mutant in a manual run (the workload
       run printed a read of word 0 not written since its last read) and
       passed on the unmodified RTL in every bench run and on both netlists.
       The sign-off command's design check refuses a testbench that reaches
       inside the design (bench/inside), so the checker is not part of the
       testbench and the mutant remains a listed survivor. Both mutant bars
       are met without it (96.7% and 95% in run r08).
     - Mutant runs of the sign-off command (listed survivors)
   * - L2
     - The flow's timing report and its repair do not time the clock-gating
       checks on the lane clock gates' enables, which sign-off does. Run r05
       met setup in the flow's report (-0.206 ns elsewhere) and missed by
       0.730 ns at sign-off on those enables.
     - high
     - Fixed. Every flow session enables the timer's gating checks, so the
       repair buffers the enable, and r08 met setup at sign-off.
     - runs r05 and r08
   * - L3
     - Only Metal5 passes over the memory array, so every net with pins on
       both sides of it detours around an end, which neither placement nor
       the repair steps estimate. In r06, 64 pins missed their capacitance
       limit, 29 of them on the coefficient shadows.
     - high
     - Fixed. A buffer beside the driver of each such net, clock nets aside,
       and a buffer beside the far side's macro inputs, so that no macro
       input net runs round the array (run r11). The closure stage buffers
       the last hold cells and macro pins over their limits on the routed
       database (run r14).
     - Sign-off electrical check, runs r06 to r14, and r16 on all three revisions
   * - L4
     - ``u_input``'s control registers are placed south of the array, away
       from the fetch pins. Their input paths are long, and their clock
       arrives late against the port registers' mean, by 0.687 ns for
       ``u_input.ready_q`` in r08 against 0.5 ns allowed. An earlier clock
       cost setup on the same paths in r09.
     - medium
     - Fixed by the clock tree, not by placement. With the control
       registers moved by the fetch pins (run r11) the port skew passed, but
       their paths through the pipeline's advance logic missed setup by
       1.386 ns. The padded tree brings every port register within the limit
       with the registers placed freely (runs r13 and r14).
     - Sign-off port-skew and setup checks, runs r08 to r14, and r16 on all three revisions

Review of the ECO revisions
===========================

The text of ECO 1 and ECO 2 was worked through the cases below against the
requirements, using *Blonde-CFM specification* (sections Quantizer, The
diffusion loop and Revisions) and *Blonde-CFM interface* (sections Register
map, Stall flag, Where requests meet and Resets). Crossings and resets were
followed edge by edge, once with the crossing's wire at its bound of one
``pclk`` period and once without wires, as RTL simulation sees them. The
patches were not part of this review. The ``eco1`` and ``eco2`` runs named
here are the runs of each revision's patched testbench, which the patches in
``eco/`` carry.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - ECO 2 takes a stall edge from ``in_valid`` through one gate into the
       run counter and pending, so these new flops end fetch-stream port
       paths, with 4.135 ns inside the block and the 0.5 ns limit on skew at
       port registers. Their reserve is near the input stage, whose control
       registers sit south of the array, where ``u_input.ready_q`` already
       arrives 0.687 ns late in r08 (L4). With the clock tree frozen, a flop
       that joins such a leaf fails the skew check of ``eco2``, and the wire
       from the west pins comes out of the same 4.135 ns.
     - high
     - Fixed by placement, and the counting is unchanged. From this revision of
       the flow the placement script keeps the input stage beside the fetch
       pins on the west edge, and the ECO script places every new flop beside
       the cells that it connects to, on the nearest clock leaf with a spare
       place. The run counter and pending therefore sit with the port
       registers. The text is in *Blonde-CFM specification*, sections ECO
       readiness and ECO 2, stall flag.
     - Port budgets and skew at port registers, and setup at the slow corner,
       at sign-off of ``eco2``. The ECO script's report of each new flop's
       clock leaf and distance.
   * - E2
     - ECO 1 waits on the image-quality approval and ECO 2 on the register
       map approval, and the requirements put each ECO script on the routed
       base database. The text builds ECO 2 on the ``eco1`` database and
       defines no revision with ECO 2 alone. If ECO 2 is approved and ECO 1
       is not, the ECO revision cannot be built.
     - medium
     - Fixed in *Blonde-CFM specification*, section Revisions. The base and the
       ECO revision are both delivered, so the ECO revision, ``eco2``, carries
       both ECOs, and ECO 2 stays on the ``eco1`` database. The ECO script is
       generic (a routed database and the patched RTL), so if ECO 1 is not
       approved the same script applies ECO 2 alone to the base database.
     - Equivalence of each ECO's database with its patched RTL, and sign-off of
       ``eco1`` and ``eco2``.
   * - E3
     - B's shadow sits with the other shadows in the transfer logic of the
       south strip, and the clamps sit in the diffusion cluster by the inner
       corner. Its four nets therefore have pins on both sides of the memory
       array and detour around an end, the kind of net that gave 29 of r06's
       64 capacitance misses on the coefficient shadows (L3). ECO 1 places
       only the clamp cells, and its 244 cells include no buffer for these
       nets.
     - medium
     - Fixed in *Blonde-CFM specification*, sections ECO readiness and ECO 1,
       residual clamp. The shadow stays in the south strip. After placing the
       new cells, the ECO script repairs slew, capacitance and timing on
       global-route wires, which take the detour, so it buffers B's four nets.
       The cells that it adds count against the 1%.
     - Slew, capacitance and fanout at sign-off of ``eco1``. The ECO 1 instance
       count in its run record.
   * - E4
     - A run's set is sent at once "unless an earlier set is still
       crossing", which the text does not define, and the handshake stays
       busy for up to 175.7 ns after the set has arrived. Take run 1's third
       stall edge at 0 ns, its set read and cleared, and run 2's third stall
       edge at 150 ns. Read as "not yet arrived", the text expects run 2's set
       by 247.4 ns. The design sends it when the handshake ends (273.1 ns at
       most), and it arrives by 361.8 ns, which is within the 353.1 ns given
       for a run that waits. In RTL simulation, a ``reg_clk`` edge in the
       same time step as the sending ``pclk`` edge is not placed before or
       after it either.
     - medium
     - Fixed in *Blonde-CFM interface*, section Stall flag. A set is crossing
       at every ``pclk`` edge after the one that sends it, up to and including
       the edge at which the pixel side's synchronized acknowledge falls, and a
       run's set is sent at the first edge after its third stall edge at which
       no set is crossing. In RTL simulation a change is first seen at the
       first edge of the other clock strictly after it, and an edge in the same
       time step samples the old value. The figures of 97.4 ns and 353.1 ns
       hold under this definition and are kept. In the case above run 2's set
       arrives at most 211.8 ns after its third stall edge.
     - ``eco2`` run ``stalls``, with a second run's third stall edge 4 to
       40 ``pclk`` cycles after the first, with and without a clear once the
       first set has arrived. ``eco2`` run ``stalls``, with the set at
       exactly the third ``reg_clk`` edge, edges of both clocks in one time
       step included.
   * - E5
     - Take ``reg_clk`` edges at 4 + 20n ns, ``reg_rst_n`` low from 0 to
       80 ns while a set sent at -5 ns is crossing, ``pclk_rst_n`` falling at
       78 ns, and the crossing's wire at 8.7 ns. The request synchronizer
       samples 1 at 84 ns, its second flop holds 1 until 124 ns, and 124 ns
       is the register side's first edge out of reset, so the flag is set
       there and the second access reads 1. The row for both resets says
       that the flag reads 0 until the next run's set. Without wires, as in
       RTL simulation, the row holds.
     - low
     - Fixed in *Blonde-CFM interface*, section Stall flag (row for both
       resets), with the reason in *Blonde-CFM specification*, section ECO 2,
       stall flag. The row holds when ``pclk_rst_n`` falls at least 30 ns
       before ``reg_rst_n`` rises, and in RTL simulation whenever it falls
       before ``reg_rst_n`` rises. After a later fall, a set sent and not yet
       arrived may arrive as in the ``reg_rst_n`` row.
     - ``eco2`` run ``both_resets``, with a set crossing and ``pclk_rst_n``
       falling at each ``pclk`` edge of the ``reg_rst_n`` pulse. Crossings at
       sign-off of ``eco2`` for the one-period bound.
   * - E6
     - The 60% limit of The diffusion loop leaves the setup uncertainty and
       the derate to the remainder, while the ECO 1 table takes the flow's
       share, the period less the slack, which holds both. The clamp's
       0.989 ns comes from a mapping without wires and gets only the derate,
       although the base loop grew from 2.826 ns in that mapping to 4.930 ns
       after routing. Scaled by the same growth, the clamp takes about
       1.73 ns, the loop 6.66 ns (76.5%) and the slack is 2.04 ns, not
       2.727 ns. Setup still holds.
     - low
     - Fixed in *Blonde-CFM specification*, sections The diffusion loop and ECO
       1, residual clamp. The loop's share is defined once, as the period less
       the slack, which is the figure of the flow's report, and the 60% limit
       applies to the base revision only. The ECO 1 estimate scales the routed
       base by the trial mapping's growth, 3.815 / 2.826. The corrected
       estimate is 6.655 ns (76.5%) for the loop with the clamp and 2.040 ns of
       slack, in place of 5.968 ns (68.6%) and 2.727 ns.
     - The loop's share in the flow's timing report (56.7% in r08). Setup at
       the slow corner at sign-off of ``eco1`` and ``eco2``, with the measured
       share in the ``eco1`` run record.
   * - E7
     - Software that reads STATUS with bit 2 at 0 and then writes 1 to bit 2
       out of habit, at a frame start for example, removes a set that
       arrived between the two accesses, so that stall is never reported.
       The interface only says that a clear cannot remove a set that has not
       yet arrived.
     - low
     - Fixed in *Blonde-CFM interface*, section Stall flag. You write 1 to
       STATUS[2] only after a read has returned it as 1, and the text says what
       a clear written after a read of 0 can remove.
     - ``eco2`` run ``stalls``, with a clear one edge before, at and one
       edge after a set's arrival, each followed by a read.
   * - E8
     - The specification gives two reasons that hold only without resets.
       It says that every request sets the flag exactly once, but its reset
       rules let one request set it twice after ``reg_rst_n`` and not at all
       after ``pclk_rst_n``. It says that neither reset waits for the
       handshake because a request rises only after ``acknowledge`` is seen
       low. After ``pclk_rst_n``, however, an acknowledge pulse from a
       handshake that the reset cut short can pass the pixel side's
       synchronizer until about 104 ns after the reset fell, later than the
       pixel side can leave reset (97.4 ns). A new request stays clear of it
       only because the earliest one rises six cycles later (about 150 ns).
     - low
     - Fixed in *Blonde-CFM specification*, section ECO 2, stall flag. "No
       stall is lost" and "exactly once" hold without resets, and the reset
       cases refer to the interface's rows. The second reason is now a timing
       argument. After ``pclk_rst_n`` the synchronized acknowledge is low for
       good within 123.5 ns, and the earliest new request rises 149.6 ns after
       the reset fell. In *Blonde-CFM interface*, section Stall flag, a run
       sends one set instead of setting the flag once.
     - ``eco2`` run ``pclk_reset`` and ``reg_reset``, with each reset at 80 ns in each cycle of
       the flag's handshake, and ``pclk_rst_n`` followed at once by a pending
       update, a frame start and a stall of three cycles.
   * - E9
     - The 0.60% of ECO 1's 244 cells rests on an instance count that the
       text does not give, since 244 is 0.69% of the trial mapping's 35,546.
       The base revision ignores writes to STATUS, so its netlist has no
       write strobe for address 0x0D. ECO 2 must add one, against "neither
       changes an address decode", and its estimate of about 40 cells leaves
       the strobe and the window level in ``cfm_input`` out.
     - low
     - Fixed in *Blonde-CFM specification*, section ECO readiness. The 1% is
       counted on the routed base, as placed instances except fill and tap
       cells, with the repair's cells included. The 0.60% names its base, the
       40,807 cells of the unit-by-unit mapping of r01. ECO 2 adds a write
       decode for STATUS, and its cost includes the decode and the window
       level.
     - Each ECO's instance count against the routed base, in its run record.
       ``eco2`` run ``stalls`` for the write decode.
   * - E10
     - A fetch gap of five cycles inside a stripe, with the output holding
       the pipeline at its third edge, gives two stall edges, one edge with
       ``in_ready`` low and two more. The run restarts and the flag stays 0,
       although the fetch unit offered nothing for five cycles, and the
       requirement speaks only of input that stalls for longer than the lane
       offset.
     - low
     - None. The interface states the rule and its reason, since the block
       waits on the output at that edge. The rule belongs with the register
       map, whose approval is pending.
     - ``eco2`` run ``stalls``, with gaps of two and three cycles and
       this split gap.
   * - E11
     - The window level, registered from the decode of the input stage's
       next state, ends a path through the whole advance logic and the
       decode's gates. Copied into the routed database in run r15, its
       register had a setup slack of -2.07 ns at placement, and the ECO
       stage stopped in its repair.
     - medium
     - Fixed in *Blonde-CFM specification*, section ECO 2, stall flag. The
       level is decoded from the input stage's registers, which gives the
       same value in every reachable cycle, because the shadow width loads
       only while the stage is idle with ``in_ready`` low. The argument is
       written out there, and ``make prove-window`` proves the equality.
     - ``make prove-window`` (part of ``make test``): a k-induction proof
       that the decoded level equals the registered form in every cycle
       after reset, on the ``eco2`` input stage with the shadow width loaded
       as the configuration transfer loads it; two covers reach an open
       window before and after a width load, and the same proof fails when
       the width may load in any cycle. The patched bench on ``eco2``, 16 of
       16 runs with coverage and mutants passing (``signoff run -D
       variant=eco2 --only lock,design,bench,coverage,mutants``), and
       ``eco2``'s sign-off, whose equivalence check proves the layout against
       the patched RTL.

The following cases were also worked through and found sound. Two runs cannot
both reach their third stall edge within one ``reg_clk`` period, because their
third edges are at least four ``pclk`` cycles (34.8 ns) apart, and closer runs
merge as E4 describes. A write of 1 to STATUS[2] at the edge at which a set
arrives leaves the flag at 1 in both documents, and a read at that edge returns
0 and the next read 1. A stall that begins before the transfer of column W - 1
lies inside the window and counts, in the first stripe and the stripe marked
by ``in_last`` too. Edges after that transfer, in padding, bubbles, the flush
stripe and between frames, do not count, so a run cannot straddle a stripe or
a frame. A level set at column 0's transfer and cleared at column W - 1's
gives the edges strictly between them, also when the next stripe's column 0
follows at the next edge. ``reg_rst_n`` alone while a set is crossing sets the
flag at the first edge out of reset, so the first access reads 0 and later
ones read 1. ``pclk_rst_n`` alone in any step of the handshake gives at most
one set, and the 60 ns rule for a set already sent holds with margin (48.7 ns
would do). On saturated white with the default matrix (v = 1,919), B = 0 gives
the base revision's levels, with scattered 14s, while B = 1 and B = 15 keep
every level at 15 because ``E >> 4`` stays above -63, and B = 15 still clamps
residuals of -61. B and W change only at a load between frames, so a frame,
its flush stripe and its error memory use one value of each. GAIN[11:8] reads
back the staging register, so after ``reg_rst_n`` alone it reads 0 while the
shadow keeps the old B, as every field does. These cases are covered by the ``eco1``
run ``saturate`` (B = 0, 1 and 15 on the saturated frames and on a frame of
flat colour fields, and B = 2, 4, 8 and 11 on gradient frames, compared with
the model), the ``eco1`` run ``regs`` (B written, read back and loaded) and
the ``eco2`` runs named in the table.

Review of the clock tree
========================

The tree of release 1.1 (section Clock tree and scan) was reviewed by reading,
from the specification and the job's text alone, in seven cases: a branch to
the south strip, the band under the notch's inner corner, the clock gates'
subtrees, the memories against their address registers, a leaf that an ECO
flop joins, scan shift at the fast corner, and the port registers against the
port budgets. The review found the rows below in the first text of the
section and in the tree stage's script, and the text was changed as the Fix
column says. Row T14 was found by run r18, not by the review.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The north and south trees share only the root buffer, so a path
       from one side of the array to the other sees about 2.2 ns of
       unshared clock path, which the 5% derate charges with about 0.2 ns
       of setup at the slow corner. Lane 0 has 300 of its 719 flops in the
       south strip, and the advance enable's registers are there too.
     - medium
     - Kept, because the pin sits at the array's west end and the array
       has no channel in its middle. The charge is part of the setup
       margin that sign-off reports.
     - Sign-off setup in both modes, run r18
   * - T2
     - Every north head's tree spanned the whole north side, notch band
       included, and the tree builder's first branch point for the east
       half fell near the notch, where the spread inside a head could not
       be trimmed. At the tree stage of run r17's first tree, the row
       delay's 1,116 flops spread over 0.39 ns and lane 3's over 0.28 ns.
     - high
     - The north side is split at the middle of its flops' box into a west
       and an east part. A gate with flops in both parts gets a copy for
       each, and the free flops get a head for each part. The row delay's
       spread fell to 0.07 ns and the widest head's to 0.24 ns.
     - Region table of the own clock-tree check, runs r17 and r18
   * - T3
     - A gate at the hub gets its clock well before its flops, and the
       enables of the lane and row delay gates come from the advance
       logic in the south strip, across the array.
     - medium
     - First kept: the tree builder moved each gate to the middle of its
       flops, and every repair step times the gating checks. Run r17's
       layout then missed the check at lane 1's gate by 0.84 ns, and run r18
       by 0.27 ns after a setup repair in the closure stage, because the
       advance enable's net reached gates all over the die through weak
       fanout buffers. Each gate now goes back to its hub with a strong
       buffer beside it, so that the enable reaches the gates of a hub as
       one group.
     - Sign-off setup (gating checks included), runs r17 to r20
   * - T4
     - The layout holds more gates than the 19 of the RTL, and that a
       copy is equal to its original rests on sign-off's equivalence check.
     - low
     - The text gives the copies' rule and number.
     - Sign-off ``equiv`` and ``rtl`` on every revision, run r18
   * - T5
     - Trimming every head to the latest flop clocks the memories after
       their address and data registers, which costs hold at the macro
       pins (about 230 input pins face the south strip) and read setup.
     - high
     - The memory heads are trimmed to the registers' mean arrival, as the
       memories were hung in release 1.0.
     - Sign-off hold at the macro pins and the hold-cell count, run r18
   * - T6
     - The ECO script keys a clock gate by its name, so a flop on a copy
       had a clock that differed from the patched netlist's, and the ECO
       stage would stop (about 1,150 flops).
     - high
     - The ECO script takes a gate whose clock, enable and test enable
       are another's for its copy. The lanes' gates and the error
       memory's gate share their inputs, and the first form of the fix
       took lane 0's copies for the error memory's gate (1,137 endpoints
       simulated differently on run r17's tree). The original is now the
       gate whose name begins the copy's. On the same tree, 27 endpoints
       differ, as in release 1.0, and the edit matches the patched
       netlist.
     - ECO 1's script on run r17's tree; ``eco1`` and ``eco2`` sign-off,
       run r18
   * - T7
     - The ECO script hangs a new flop on the nearest leaf with room and
       does not look at the array, so a flop near the array's edge could
       take a leaf on its other side.
     - low
     - Not changed in release 1.1. From release 1.2 on, a new flop takes a
       spare flop that the tree already holds as a sink, so the ECO script
       picks no leaf.
     - Sign-off's ``frozen`` check with ``clock_tree`` on ``eco1`` and
       ``eco2``
   * - T8
     - A split net that drives only gates, or a trim's last net, passed
       the ECO script's test for a leaf, and a flop hung there would be
       clocked about 1 ns early.
     - medium
     - A leaf must drive flops only.
     - ECO logs of run r18
   * - T9
     - The chains are stitched at placement and not after the tree, so a
       link from an early to a late leaf needs hold cells in scan shift at
       the fast corner.
     - medium
     - Not changed in release 1.1. From release 1.2 on, the chains are
       stitched again after the tree is built, walked leaf by leaf. On
       release 1.1's tree this cut the links that change leaf from 3,543
       to 1,560 and the scan wire from 825,376 um to 760,810 um, and no
       shift hold cell stands on a chain link any more.
     - Scan shift check (``scripts/scan_shift.py``), sign-off shift hold
   * - T10
     - The ``pclk`` port registers hang on several free heads, and the
       text gave no rule for their skew (0.5 ns, checked by sign-off).
     - medium
     - Measured at the tree stage (0.10 ns over 268 port registers on
       run r17's tree before the trims). No head of their own was added.
     - Sign-off port-register skew, run r18
   * - T11
     - The tree stage's step that brings buffers to the side of their
       loads moved the north feed's first buffer onto its second, which
       left a 1.1 mm net from the root.
     - high
     - The steps that move tree buffers leave the trunk alone.
     - Tree picture of run r17
   * - T12
     - The text said the trims are set again in the closure stage, while
       the script did it in the first repair round after routing, and the
       flow never asked for it.
     - medium
     - The flow sets the trims again in the first repair round, on the
       wires extracted after detailed routing, and the text says so.
     - Route log of runs r17 and r18 (line ``route_eco: trimmed``)
   * - T13
     - The number of feed stages and the insertion delay were stated
       without a derivation.
     - low
     - The stage count follows from the feed's length and the 560 um
       spacing, and the insertion delay is given as measured.
     - Runs r17 and r18
   * - T14
     - A leaf cut in parts a level below its buffer, where its parent had
       room, put its flops a level deeper than the rest of their head. In
       run r18 the south free head's latest flop came 0.37 ns after its
       other 180, and the trims, which line up each head's latest flop, left
       the skew at 0.514 ns.
     - high
     - The leaf's buffer keeps one part and each other part gets a copy of
       it fed from the leaf's parent. Only a full parent feeds the parts a
       level deeper.
     - Own clock-tree check, runs r19 and r20

Review of the spare cells
=========================

The design of spare cells and metal-only ECOs (*Blonde-CFM specification*,
section Spare cells and metal-only ECOs, with the ECO sections) was reviewed
by reading its first text, the interface's register map and stall flag and
the job's text, without the scripts, in seven cases: ECO 1's clamp in the lane
farthest from its spares, the bound's registers across the configuration
transfer, a spare flop before and after it is used, ECO 2's flag and its
write-one-to-clear, hold at the fast corner through a spare, an antenna on a
long ECO wire, and a leaf that holds spare flops. The rows below are its
findings, and the Fix column says what changed.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The first mix made each lane island of six equal kits, 102 logic
       cells with six each of ``mux2``, ``xor2``, ``xnor2`` and
       ``a22oi``. ECO 1 costs about 52 to 57 cells a lane before it is
       mapped onto drive-1 types, so twice ECO 1 did not fit, and the
       reserve for another change of ECO 1's size was not there.
     - high
     - Both ECOs' new cells of release 1.1 were mapped by ABC onto the
       spare types and counted by region (ECO 1 236 cells, 48 to 59 a
       lane; ECO 2 45). Each region now has its own count of each type,
       twice the largest lane's share of ECO 1 in each lane.
     - Floorplan check against the plan table; the apply stage's report of
       spares used and left for ECO 1, runs r21 and r22
   * - S2
     - ECO 2's run counter and pending and the bound's staging bits end
       port paths and must meet sign-off's port-register window of 300 ps
       about the mean (release 1.1: 0.292 ns). The spares that they take
       end no port path in the base, so nothing held their arrival there.
     - high
     - The own clock-tree check holds the input and register islands'
       spare flops within 0.25 ns of the port registers' mean arrival at
       each corner, from the base on. In run r27 the register island's
       spares stood 0.292 ns early at slow, on the register block's early
       head, and the check failed; two buffers between each of their leaves
       and them now clock them about 0.2 ns later.
     - Own clock-tree check on the bases of runs r21 and r22, seen to fail
       with a window of 0.2 ns; planned: sign-off's port-register skew on
       ``eco1`` and ``eco2``
   * - S3
     - Sign-off's crossing list and the stall flag's constraints name
       ``u_stall.request_reg`` and ``u_stall.acknowledge_reg``, and the
       transfer's qualified crossing ``u_xfer.copy_*``. On spares these
       registers keep the spares' names, so the names match nothing.
       Renaming a used spare is no way out: sign-off's ``frozen`` check
       then counts it as removed and added.
     - high
     - The spares keep their names. The ECO script writes the map of
       register to spare, names each used spare's output net after its
       register, and writes the revision's constraints with the spares'
       names.
     - Planned: sign-off's ``crossings``, ``sdc`` and ``frozen`` on
       ``eco1`` and ``eco2``; the renamed nets are in run r22's ECO 1 apply
       stage
   * - S4
     - Restitching the chains leaf by leaf would split an island's run of
       spare flops, and a hold cell of scan shift between two spares would
       leave a synchronizer's first stage driving more than the second.
     - medium
     - The restitch keeps each island's run of spare flops whole, as it
       keeps a synchronizer's stages. Sign-off's crossing check does not
       judge scan paths, which scan shift's case analysis holds.
     - Floorplan check (spare chains) after the restitch
   * - S5
     - Only the register island had ``tiehi`` cells, while a flop without
       a reset and a gate used as a smaller one need a constant 1.
     - medium
     - Every island and sparse point holds ``tiehi`` spares, each driving
       one spare logic input in the base (row S19), and the text gives the
       tie counts.
     - Floorplan check (spare count)
   * - S6
     - ECO 2's ten registers had no island: six ``pclk`` flops against the
       input island's four.
     - medium
     - The input island holds six ``pclk`` spares and the register island
       sixteen ``pclk`` and twenty-four ``reg_clk`` spares. The ECO report
       names the spare that each register takes.
     - Planned: ECO 2's report, once ECO 1 routes on spares
   * - S7
     - B's four nets and the shadows' load run about 2.6 to 3.2 mm from the
       south strip round the array to the lanes, with few spare buffers on
       the way.
     - medium
     - The ECO script places each new flop at the spare nearest its ideal
       place, and the repair splits long nets with the nearest free
       buffers, islands and sparse points included.
     - Planned: ECO 1's report and sign-off's slew and capacitance on
       ``eco1``; run r22's route stage found the antenna limit first (S10)
   * - S8
     - The loop table scaled run r08 to an estimate of 76.5%, while release
       1.1 measured 79.9%, and spares of drive 1 in an island cost more
       than cells at their ideal place.
     - medium
     - The table gives the measured figures of runs r16 and r20, the
       clamp's cells are assigned first and from their own lane's island,
       and the floorplan check bounds each island within 150 um of its
       anchor.
     - Planned: ECO 1's loop report on spares (run r22 stopped before it)
   * - S9
     - Few delay cells stood near the register block's port endpoints, a
       synchronizer's link can take none, and a removed cell's inputs,
       once tied, make their nets faster.
     - medium
     - The register island holds eight delay cells and four ``buf_4``.
       Removed cells are tied as the job requires, and hold is repaired
       after the edit on extracted wires with free delay cells, then
       buffers.
     - Sign-off's hold at every corner on ``eco1`` and ``eco2``
   * - S10
     - A Metal5 wire over the array into a delay cell's input reaches an
       antenna ratio of about 3,100 to 4,000 against 3,200, and no jumper
       can rise above Metal5.
     - medium
     - Antennas are repaired by a spare buffer beside the gate, since the
       router's jumpers cannot be placed on a database with detailed wires.
       Run r22 showed the finding in full: ECO 1's bound nets, about 2 mm
       long, broke the rule at ratios of 360 to 430 on Metal3 and Metal4,
       and no free buffer stood within reach. Open: the plan needs spare
       antenna diodes in the islands and spare buffers with diodes along the
       south strip and the channel east of the array.
     - ECO 1's route stage on run r22's base (stops on the antennas); planned:
       sign-off's ``antenna`` on ``eco1`` and ``eco2``
   * - S11
     - Lone spare flops at the sparse points would take leaves of their
       own, could become a head's latest flop with 12 ps left on the own
       skew limit, and cost clock power.
     - medium
     - The sparse points hold no flop. Every spare flop stands in an
       island among function flops, and the own clock-tree check counts
       spare flops with the rest.
     - Own clock-tree check, runs r21 and r22
   * - S12
     - ECO 2 loads the ``in_valid`` and ``in_ready`` nets, the fetch
       stream's paths with the least margin, and no cell may be resized.
     - low
     - Kept. Sign-off's setup on the fetch-stream paths judges it.
     - Sign-off setup on ``eco2``
   * - S13
     - Cells that an ECO removes keep their function names, so a report
       that reads region and type from spare names misses them.
     - low
     - The ECO report lists freed cells apart, by cell type and place.
     - The apply stage's log of runs r21 and r22 names each cell cut loose
   * - S14
     - Spare flops hang on free clocks, so a register that must hold in a
       stall needs a ``mux2`` feeding its output back.
     - low
     - Kept. None of ECO 1's and ECO 2's registers sits on a gated clock,
       and sign-off's equivalence check judges a register that would.
     - Sign-off ``equiv`` on ``eco1`` and ``eco2``
   * - S15
     - The text gave neither the 5% limit nor the spares' totals.
     - low
     - The specification gives the totals and the limit, and the floorplan
       check prints count, area and leakage in continuous integration.
     - Floorplan check (spare share)
   * - S16
     - The first islands table did not render.
     - low
     - Rewritten as the table of counts.
     - A docutils build of the documents
   * - S17
     - Found by run, not by the review: ECO 2's stall flag taps the context
       memories' write enable, driven by a ``sg13g2_nor3_1``, with a spare
       of the register island 230 um away. The driver's delay rose from
       0.44 ns to 1.24 ns on the path to every context memory's enable
       (-0.81 ns before the repair, -0.386 ns after it, on run r23's base),
       and no spare buffer stood within 200 um of it.
     - high
     - A context island of 20 spares beside ``u_context.write_access_reg``;
       the repair's first move on a failing path gives a base driver's far
       spare loads to a free buffer within 80 um of it.
     - ECO 2's repair log and sign-off's setup on ``eco2`` (run r24 for the
       finding)
   * - S18
     - Found by run: the ECO repair read ``report_check_types``'s return
       value, which is empty, so no round found a slew or capacitance miss,
       and it never looked at fanout. ECO 2 on run r23's base reached
       sign-off with 8 slew, 3 capacitance and 22 fanout misses.
     - high
     - The repair reads the report from a file and fails on a line that it
       cannot read, splits nets over the fanout limit of eight behind free
       buffers, and runs a fourth round.
     - Sign-off's ``electrical`` on ``eco1`` and ``eco2``
   * - S19
     - Found by run: sign-off counts a cell none of whose signal pins is
       connected as absent. In run r26 ECO 1 left 61 spare ties without a
       load and the ECO stages removed their nets, and it connected two spare
       ``tiehi`` cells that have no net in the base, so sign-off counted 61
       cells removed and 2 added, although every cell stood as in the base.
     - high
     - A tie that loses its last load takes a free spare's input from a
       neighbouring tie of its kind within 40 um, and constants come from ties
       with a net or from spare inverters. On r26's base ECO 1 then read 0
       added and 8 removed, the eight being ties with no free spare of their
       kind within 40 um. A tie may now also take, within 40 um, the input of
       a free spare logic cell or diode on a tie of the other kind, or either
       within 120 um, and each spare ``tiehi`` drives one spare input in the
       base. On r26's base both ECOs then read 0 added, 0 removed, 0 resized
       and 0 moved (development run on r26's base, in run r27's record).
     - Sign-off's ``frozen`` and ``goals`` on ``eco1`` and ``eco2``
       (development runs on r26's base); floorplan check (spare tie reach)
       on run r27's base
   * - S20
     - Found by run: each closure round's rerouting moves hold on the paths
       beside the nets that it changes. In run r27 a context memory's data
       input (``u_context.write_upper[28]_reg`` to ``A_DIN[28]``) ended the
       functional round at -0.023 ns at fast after that round had repaired
       hold to 0.03 ns on the wires before it, and the scan-shift round does
       not judge the functional mode; sign-off read -0.019 ns.
     - high
     - The closure ends with a round that repairs the functional mode's hold
       alone, on the wires extracted after the scan-shift round.
     - Sign-off's ``slack`` on the base (run r29)
   * - S21
     - Found by run: an ECO's rerouting moves the wires beside the nets
       that it changes after its last repair round has judged them. In run
       r30 both ECO revisions read a context memory's data input
       (``u_context.g_bank[1].u_row_b.u_sram/A_DIN[17]``) at 0.5998 ns
       against 0.5952 ns at sign-off, while the base held it below 0.573 ns
       and the ECO's rounds 2 to 4 read no slew miss.
     - high
     - A memory input within 3% of its slew limit counts as a miss in the
       ECO's functional rounds and gets a free buffer nearer it than its
       driver. After the fourth round, check rounds repair only what misses
       a limit on the wires that the last routing left, until one changes
       nothing (at most three).
     - Sign-off's ``electrical`` on ``eco1`` and ``eco2`` (run r30 failed
       before the change; not yet run after it)
   * - S22
     - Found by run: the tree builder's clock-net repair can put a buffer
       between a hub and its gates, and the step that brings the gates back
       took a gate's side from its driver's name. In run r32 four north
       gates went to the south hub and the balance padded every ``pclk``
       flop towards 5.777 ns.
     - high
     - Each gate keeps the hub that it was given before the tree is built,
       and a repair buffer in front of it goes to that hub too.
     - The tree stage on run r32's placement (balance target 2.667 ns); the
       own clock-tree check at the next clean build
   * - S23
     - Found by run: with the tree fixed (development run d33, the tree
       stage of commit 1a69e84 on run r32's placement), post-route setup
       missed by 1.35 ns on the context memories' enables and by 0.67 ns
       in lane 1's product adder. The memory enable shares a net with the
       clock gates' enables, which the tree stage moves to the hubs 400 to
       900 um from the logic, so two ``sg13g2_buf_2`` of the placement's
       repair drove 0.60 and 0.48 pF; and the product path ran through 29
       ``sg13g2_buf_8`` within 50 um that the setup repair had strung
       together.
     - high
     - Gates far from their enable's driver take the enable from a buffer
       of their own beside the driver; strings of three or more repair
       buffers are removed after each setup repair before routing (section
       Closure after routing of the specification). On d33's placement the
       removal took 94 buffers from 6 strings and the placement's worst
       setup slack from -0.31 to -0.12 ns. In run r33 the closure's setup
       repair strung 27, 18, 13 and 12 such buffers on lane 1's product
       paths again, and setup missed by 0.211 ns at sign-off, so the
       closure removes them too and then buffers drivers of one size
       whose slew exceeds 0.8 ns on paths short of its margin (an
       ``sg13g2_nand3_1`` at 1.3 ns there).
     - Sign-off setup in runs r33 (before the closure's part of the fix)
       and r34
   * - S24
     - Found by run: in run r34 ECO 2 put the stall flag's ``run[1]``
       register on a register island spare 256 um from its place and took
       two of its input cells from the context island, so the path from
       ``in_valid`` ran over two island-to-island wires of about 0.09 pF
       each and missed setup at slow by 0.332 ns after the ECO's repair.
       The mapping's own estimate, on the placement, read +0.062 ns.
     - high
     - Mended in the repair: it judged only a failing path's longest net
       and left it when a ``buf_8`` or stronger drove it, as a
       ``sg13g2_buf_16`` drives this path's. It now passes by such nets and
       buffers the longest of the rest over 300 um. On r34's eco2 route
       result one ``buf_2`` beside the ``o21ai`` that drives the path's four
       loads took the flow's worst setup at slow to +0.198 ns (development
       run d35). The mapping still takes cells from more than one island.
     - Sign-off's ``slack`` on ``eco2``: run r34 failed; run r36, built
       with the mended repair from an empty build folder, passed (worst
       setup +0.198 ns at slow, on another path)
