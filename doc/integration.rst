============================
Blonde-CFM integration notes
============================

Blonde-CFM is a hardened block on IHP SG13G2 that sits between the frame-buffer
fetch unit and the panel waveform engine. It is placed in the chip as one macro
in R0, with an L-shaped outline whose north-east notch takes the waveform
engine's memory. Its signals use Metal1 to Metal5, its supply pins are
TopMetal1 straps, and TopMetal2 over the whole block is yours. Ports and
registers are specified in *Blonde-CFM interface*.


Hand-off
========

Two revisions are handed over. The base revision is the frozen RTL's layout.
The ECO revision (``eco2``) carries ECO 1 and ECO 2, applied by script to the
routed base (section Revisions). ``make views`` writes the views of each from
its final database into ``build/views/base/`` and ``build/views/eco2/``. Each
timing model is written in an OpenROAD session that has only its own corner
loaded, and the parasitics are extracted from a copy of the database.

================  ==================================  ====================  ==========================================
View              File                                Corner                How it is made
================  ==================================  ====================  ==========================================
layout            ``blonde_cfm.gds``                                        copy of the final layout
abstract          ``blonde_cfm.lef``                                        ``write_abstract_lef``, with the notch's
                                                                            blockages removed, the L added as an
                                                                            OVERLAP outline and each pin's antenna
                                                                            areas added
timing model      ``blonde_cfm_slow_1p08V_125C.lib``  slow, 1.08 V, 125 C   ``write_timing_model`` on the extracted
                                                                            layout, from the functional SDC with no
                                                                            driving cell on the clock ports
timing model      ``blonde_cfm_typ_1p20V_25C.lib``    typical, 1.2 V, 25 C  as above
timing model      ``blonde_cfm_fast_1p32V_m40C.lib``  fast, 1.32 V, -40 C   as above, with the memories' -55 C view,
                                                                            the nearest that the kit has
netlist           ``blonde_cfm.v``                                          ``write_verilog`` without fill, decap, tap
                                                                            and antenna cells
physical netlist  ``blonde_cfm_physical.v``                                 ``write_verilog -include_pwr_gnd`` with
                                                                            every cell
parasitics        ``blonde_cfm_CORNER.spef``          each of the three     ``extract_parasitics`` with the platform's
                                                                            rules, capacitance times 1.12 (slow),
                                                                            1.0 (typical) and 0.88 (fast)
constraints       ``blonde_cfm_func.sdc``,            slow, 1.08 V, 125 C   the block's constraints by mode, with
                  ``blonde_cfm_shift.sdc``                                  the mean clock arrivals written in
pin order         ``pin_order.csv``, ``pins.csv``                           the committed order, and each pin's layer
                                                                            and centre from the final database
================  ==================================  ====================  ==========================================

The clock ports carry no driving cell in the models, because
``write_timing_model`` would count its delay into every arc, and your flow
times your own clock driver. The models hold the block's clock insertion delay
on ``pclk`` and ``reg_clk`` (min and max clock tree path). The RC scaling of
the parasitics matches the corners of the block's sign-off timing, because the
platform's extraction rules are nominal only. Use ``blonde_cfm.v`` for
simulation, equivalence and flat timing, and ``blonde_cfm_physical.v`` for LVS.
In flat timing the SPEF reader skips the pins of the antenna cells, about 1 fF
each, that ``blonde_cfm.v`` leaves out.

The SDC files hold the block's own constraints for each mode: the clocks,
margins and derating, the case analysis of ``scan_en`` and ``scan_mode``, the
drivers and loads, the port delays, and the bounds and exceptions of the
synchronizers and the configuration transfer. They source no other file. Each
port delay counts from its clock's mean arrival at the block's flops, as the
budgets in section Clocks and port budgets do. The block's sign-off finds that
arrival while it times the layout, but the SDC files carry it as a number
(``pclk_arrival`` and ``reg_clk_arrival``), resolved at the slow corner, where
the budgets are set, on the extracted wires of the final layout. An input
delay is its budget plus the arrival, and an output delay is its budget minus
the arrival. The clocks are propagated. The second line of each file names its
sources and the corner. Read the SDC with ``blonde_cfm.v`` and the parasitics
rather than with a timing model, because the synchronizer bounds name flops
inside the block. ``make check-views`` reads each mode's SDC in a session that
has only the netlist, the slow corner's parasitics and the kit's libraries,
and fails on any warning or error.

Each signal pin of the abstract carries the antenna areas of the cells that its
net reaches inside the block, summed from the kit's LEF on the final database
and given on the pin's layer. ``ANTENNAGATEAREA`` is the gate area of the cell
inputs on the net, which an input pin drives. ``ANTENNADIFFAREA`` is the
diffusion area of the cell outputs and antenna diodes on the net, such as an
output pin's driver. A pin gets each statement whose area is not zero, so an
input that reaches no cell carries neither. Run your antenna check and repair
with these values and put an ``sg13g2_antennanp`` only on the nets that it
reports. The abstract gives no metal area for the block's wire from a pin to
the first cell on its net, so your check leaves that wire out. In the base of
release 1.0 the first cell stands less than 40 um from the pin on every port
but the clocks, and about 1.3 mm (``pclk``) and 0.4 mm (``reg_clk``) away on
those two, so keep a margin below the kit's ratios on the clock nets.


Revisions
=========

The ECO revision keeps the base's outline, pins, pin order, supply straps and
feed points, and its clock tree, to which only the new flops are added on
leaves that had a spare place. What you must take from the revision you
integrate is listed below.

In release 1.1 both ECOs place new cells, so the ``eco2`` GDS differs from
the base's on the front-end masks Activ, GatPoly, Cont, pSD and NWell as well
as on Metal1 to Metal5 and Via1 to Via4 (the layer comparison of ``make
check-views`` on run r20's views, which also lists the cell-name text layer
and the diode marker). The ECO revision of release 1.1 therefore needs a mask
set of its own. TopVia1 and TopMetal1 are the same in both. A later release
builds both ECOs from spare cells of the base, so that only Metal1 to Metal5
and Via1 to Via4 differ, and the same check lists the masks that differ on
its release build. In the clean build of commit 1dd6c70 (run r30, not a
release), with both ECOs on spare cells, the check found the ``eco2`` GDS
differing from the base's on Metal1 to Metal5 and Via1 to Via4 alone, so such
a revision reuses the base's front-end masks and TopVia1, TopMetal1, TopVia2
and TopMetal2.

==========================  ==========================  ==========================================
Item                        Base                        ECO revision (``eco2``)
==========================  ==========================  ==========================================
GAIN[11:8]                  reserved, reads 0           bound B of the residual clamp, reset 0
STATUS[2]                   reserved, reads 0           stall flag, write 1 to clear
Register map otherwise      as in *Blonde-CFM           unchanged
                            interface*
Timing models, netlist,     ``build/views/base/``       ``build/views/eco2/``; the models differ
parasitics                                              in the arcs of the register port and the
                                                        fetch stream
Constraints                 ``blonde_cfm_*.sdc``        the same, with the revision's own mean
                                                        clock arrivals and two added synchronizer
                                                        bounds of the stall flag's handshake
Outline, pins, pin order,   as in sections Outline and  identical
supply                      notch, Pins and Supply
==========================  ==========================  ==========================================

Software written for the base revision gets the base's image from the ECO
revision, because B resets to 0 (no clamp) and the stall flag is a status bit
that such software never clears. The revision ``eco1`` (ECO 1 alone) is built
and signed off on the way to ``eco2`` but is not handed over.

Outline and notch
=================

The figures below are read from the final database. ``make views`` checks that
the abstract's OVERLAP rectangles cover exactly the L and that none of its pins
or obstructions reaches into the notch.

=========================  ==============================================
Item                       Size or place
=========================  ==============================================
bounding box (LEF SIZE)    2,464.32 x 1,553.58 um
notch                      862.56 x 619.92 um, from (1,601.76, 933.66) um
                           to the north-east corner
OVERLAP rectangles         (0, 0) to (2,464.32, 933.66) um and
                           (0, 933.66) to (1,601.76, 1,553.58) um
L area                     3,293,800 um2
=========================  ==============================================

The notch is outside the block, so you can place the waveform engine's memory
there. Keep a routing channel between the memory and both inner edges of the
notch for the 27 output nets. Below TopMetal2, route nothing of yours over the
L, because the abstract obstructs the block's wiring on Metal1 to Metal5 and
TopMetal1 between the supply straps.


Pins
====

``flow/pin_order.csv`` has one row per port bit with its name, edge and
order. The order counts from the west end of the south edges and from the south
end of the west edges, so it rises eastward or northward. ``pins.csv`` gives
the same pins with their layer and centre in um from the block's origin. Every
pin is 0.2 um wide and reaches 1 um into the block from its edge.

====================  ======  ====  ==========================================  ========
Edge                  Layer   Pins  Place                                       Pitch
====================  ======  ====  ==========================================  ========
west (x = 0)          Metal3  127   ``pclk_rst_n`` and ``pclk`` at y = 472.08   3.36 um
                                    and 475.44 um, the fetch stream from
                                    y = 922.74 to 1,339.38 um
south (y = 0)         Metal2  61    register port, resets and scan from         3.84 um
                                    x = 76.80 to 307.20 um
notch, south inner    Metal2  15    lanes 0 and 1, ``out_valid``,               3.84 um
edge (y = 933.66 um)                ``out_ready`` and ``out_frame`` from
                                    x = 1,621.92 to 1,675.68 um
notch, west inner     Metal3  12    lanes 2 and 3 from y = 953.82 to            3.36 um
edge (x = 1,601.76)                 990.78 um
====================  ======  ====  ==========================================  ========

The ECO revisions add no ports and keep this order.


Supply
======

The block's supply pins are vertical TopMetal1 straps, 14 um wide at a pitch
of 60 um for each net. A VDD strap is set 4 um west of the notch's west edge.

=====  ==============================  ======  ===================================
Net    Strap centres                   Straps  Extent
=====  ==============================  ======  ===================================
VDD    x = 30.76 + 60k um, k = 0..40   41      y = 11.12 to 1,542.87 um west of
                                               the notch, to 932.02 um below it
VSS    x = 60.76 + 60k um, k = 0..39   40      y = 10.71 to 1,542.46 um west of
                                               the notch, to 932.02 um below it
=====  ==============================  ======  ===================================

The straps that lie wholly west of the notch (VDD centres up to x = 1,590.76 um,
VSS up to 1,560.76 um) run the full height, and the others stop below it.

Run your TopMetal2 straps horizontally across the block, 10 um wide, at a pitch
of 100 um for each net. Measured from the block's origin, VDD straps are centred
at y = 50 + 100k um and VSS straps at y = 100 + 100k um, k = 0..14. Join them to
the TopMetal1 straps of the same net with a macro grid over the block that has
only ``add_pdn_connect -layers {TopMetal2 TopMetal1}``. Your VDD straps then
cross the block's VDD straps at 531 points and your VSS straps its VSS straps at
516 points, which ``scripts/feed_points.py`` lists from the database.

Every TopMetal2 line that is wider than 5 um must stand at least 5 um from a
TopMetal2 line that runs beside it for more than 50 um (the kit's TM2.bR), in
straps and rings too. The straps above leave 40 um between neighbours, and
your signal routing on TopMetal2 must keep the same 5 um from them.

The static IR drop on each rail must stay within 3% of the supply, and the
block's drop and yours add. The block takes 2% (24 mV at 1.2 V), measured from
ideal sources at the crossings above, and the block's sign-off feeds each rail
at exactly those points. You keep the drop from your supply to every crossing
within the remaining 1% (12 mV).


Clocks and port budgets
=======================

``pclk`` runs at 115 MHz (8.695 ns) and ``reg_clk`` at 50 MHz (20 ns), and the
two are asynchronous. In shift mode both run at 25 MHz from the tester.

Each budget counts from the mean clock arrival at the block's port registers.
An input must be stable at the pin no later than its budget after that
arrival. An output reaches the pin at least its budget before the next edge,
so its budget is what your path to the capturing register may take, setup
included. The earliest outside delay is 0 ns on every port. Balance your clock
tree to the block's insertion delay in the models, because the budgets assume
that your registers are clocked with the block's.

===========================  ===========  ============  ========================
Ports                        Clock        Input budget  Output budget
===========================  ===========  ============  ========================
``in_*`` (fetch unit)        ``pclk``     4.3 ns        4.3 ns (``in_ready``)
``out_*`` (waveform engine)  ``pclk``     3.1 ns        3.1 ns
``cfg_*`` (register port)    ``reg_clk``  9.0 ns        9.0 ns
every port in shift mode     tester       10.0 ns       10.0 ns
===========================  ===========  ============  ========================


Resets and scan
===============

``pclk_rst_n`` and ``reg_rst_n`` are active low. Each is asserted
asynchronously and released through a synchronizer inside the block, so you
can drive it from any clock domain. Hold each low for at least 80 ns.

Hold ``scan_en`` and ``scan_mode`` low in functional operation. In test,
``scan_mode`` takes the resets straight from their pins and keeps the
memories disabled, and ``scan_en`` shifts the eight chains from ``scan_in[i]``
to ``scan_out[i]``. Chains 0 to 6 run on ``pclk`` and chain 7 on ``reg_clk``.
The timing models are of the functional mode only, so time shift mode flat on
the netlist and parasitics with ``blonde_cfm_shift.sdc``.


Status of the views
===================

Both revisions that are handed over, ``base`` and ``eco2``, are signed off in
release 1.1 (run r20, commit 4b589fa). ``make views`` built
``build/views/base/`` and ``build/views/eco2/`` in that run from the layouts
that the same ``make signoff`` built and signed off, and ``make check-views``
read each revision's SDC of each mode in a session with the views alone and
matched two pins' antenna areas with a count by hand. Release 1.1 keeps
release 1.0's outline, pins, pin order and supply straps; its ``pclk`` tree is
new, so the clock latency in its timing models is shorter (a mean arrival of 2.16 ns
at the flops at the slow corner, against 3.34 ns in release 1.0, by
sign-off), and a chip balanced to release 1.0's models must be balanced
again. The views are not
committed; a checkout of the release rebuilds them. Sign-off judged the
layouts, not the views: no view is compared with a rebuilt one, and the timing
models were not checked against flat timing. Any figure of yours that rests on
the timing models or the abstract, rather than on flat timing with the netlist
and parasitics, is an estimate.
