# Blonde-CFM

Blonde-CFM is the color-filter pixel mapper of an e-paper display controller.
It takes four-row stripes of linear RGB pixels from the frame-buffer fetch
unit, resamples each row onto the panel's color-filter mosaic, maps it through
a programmable 3x3 matrix, sharpens it on luma and quantizes it to 16 gray
levels by Floyd-Steinberg error diffusion, four subpixels per cycle. It is one
flat block on IHP SG13G2 at 115 MHz, with twelve SRAM macros, in an L-shaped
outline that leaves the north-east corner to the waveform engine's memory.

![Routed layout without fill, run r14](runs/r14-final.png)

## Status

RTL freeze is declared at commit 3dbdf53 (*Blonde-CFM specification*, section
RTL freeze). The block is built in three revisions: `base` (the frozen RTL),
`eco1` (ECO 1, the residual clamp, applied by script to the routed base) and
`eco2` (ECO 2, the stall flag, applied by script to `eco1`), which is the ECO
revision handed over (*Blonde-CFM integration notes*, section Revisions).

The base revision is **signed off**: the whole `signoff run` of run r14 on its
layout ends `SIGNOFF PASS blonde_cfm-base` (29 checks passed). The ECO
revisions are **not signed off**. ECO 1 was applied by script within the 1%
bound, and its whole sign-off run (run r15, recorded) ends `SIGNOFF OPEN
blonde_cfm-eco1` with 28 checks passed and two small misses that stand in
`signoff/pending`. ECO 2 stopped in its first ECO stage (run r15), so `eco2`
has no layout and no views yet, and release 1.0 is not made.

The figures of the base come from run r14 (layout built by the make stages at
commit 579c3ce: placement onward from r13's synthesis and floorplan, then the
closure stage), in its whole `signoff run` with `--record` (recorded in
[runs/signoff.csv](runs/signoff.csv)). No layout has yet been built by
`make signoff` from a clean checkout, which the release needs.
The own checks ran on the r14 layout and on eco1's: scan shift (16 passed on
each), four-state reset simulation (10 passed on each), clock tree (9 passed
on the base; on eco1 its leaf reserve fails, because ECO 1's registers took
the spare places that it keeps) and TopMetal2 spacing (3 passed on each). What is open
stands in [signoff/pending](signoff/pending): the pclk skew over flops is 1.18 ns
at the slow corner (own clock-tree check, run r13) against the aim of 0.5 ns,
after three attempts (runs r11 to r13).

| Target | Requirement | base (r14) | eco1 | eco2 |
|---|---|---|---|---|
| Pixel clock | 115 MHz at slow, 1.08 V, 125 C, 5% OCV, 0.26 ns setup uncertainty | setup +0.088 ns (`g_lane[0].u_sharpen.detail_delay_q[3]` to `boost_q[15]`) | +0.087 ns (sign-off; +0.025 ns in the ECO's own report) | no layout |
| Hold | 50 ps uncertainty, every corner | +0.035 ns (scan shift, `scan_in[5]`, fast); +0.043 ns functional (`in_data[77]`, fast) | -0.018 ns (`u_xfer.gain[11]` to lane 0's residual, fast), pending | no layout |
| Register clock | 50 MHz, asynchronous | met | met (sign-off) | no layout |
| Scan shift | 25 MHz, second mode | met; eight chains shift (own check) | met | no layout |
| Error-diffusion loop | at most 60% of the period at slow (base) | 50.5% after routing (flow's report) | 81.2%, slack 1.635 ns (ECO's report) | no layout |
| Throughput | at most 1,900 cycles for a 1,872-column stripe | 1,872 (bench) | 1,872 (patched bench) | 1,872 (patched bench, RTL) |
| Latency | at most 16 cycles to lane 0 | 14 (bench) | 14 | 14 (RTL) |
| Port budgets and skew | 4.3 / 3.1 / 9 ns, port-register skew at most 0.5 ns | met | met | no layout |
| Clock slew | at most 150 ps at typical | 91 ps | 91 ps | no layout |
| pclk skew over flops | aim 0.5 ns at slow (own check, held at 1.2 ns) | 1.175 ns, pending against the aim | 1.171 ns | no layout |
| Slew and capacitance | Liberty limits | met | 1 macro pin 0.659 ns against 0.595 ns, pending | no layout |
| Outline | at most 3,830,000 um2 (locked goal) | 3.8293e6 um2 | same outline (frozen check) | no layout |
| Size | about 32,000 cells (limit 64,000) | 34,240 after synthesis, 41,641 placed | +309, -29 cells (0.74% of 41,653) | 11 new registers; stage stopped |
| Static IR drop | within 3% per rail (2% the block's share) | 0.17% (2.02 mV) at 94.7 mW | 0.17% (2.04 mV) at 94.9 mW | no layout |
| DRC and LVS | clean, no waiver | clean; router 0 violations | clean | no layout |
| ECO size | at most 1% added or moved | | 309 of 41,653 (0.74%, ECO report); 296 added, 0 moved by sign-off's count, which leaves out diodes | not reached |

Base figures come from run r14's sign-off run at commit 579c3ce (recorded
with the commit of run r14, which holds `runs/signoff.csv`), eco1's from run
r15 at commit 98e5ef1 (the ECO's report where it says so, else its recorded
sign-off run, [runs/r15](runs/r15-eco1.rst)). The bench figures are the sign-off bench's.

## Tools
## Tools

The project needs these tools on the PATH: `signoff` (the sign-off command,
version 1.6d), OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 and
GNU make. The IHP SG13G2 kit is read from `$PDK_ROOT` and the OpenROAD flow
platform files from `$FLOW_HOME`; nothing of either is copied here.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command: model self-test, bench, coverage and mutants, synthesis, the flow through placement, the floorplan check and the early sign-off run |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement into `build/flow/` |
| `make final` | clock tree and its padding, routing, the closure stage on the routed database, fill and the GDS |
| `make eco1`, `make eco2` | each ECO revision by script on the routed base (or on `eco1`), into `build/eco1/` and `build/eco2/` |
| `make views` | the hand-off views (abstract, Liberty and SPEF by corner, netlists, SDC, pin order, GDS) of `base` and `eco2` into `build/views/` |
| `make signoff` | the whole flow, both ECOs and the views, then each revision's own checks and `signoff run signoff/blonde_cfm.toml -D variant=REVISION` |

Continuous integration runs `.ci/run`, which installs the system packages and
calls `make test`. Make `build/` a link to a folder outside the checkout if you
want to keep the results.

## Contents

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | the model's self-test, the generated cases and the benches of the own checks |
| `eco/` | the patches of ECO 1 and ECO 2 and the ECO stage (Python on OpenDB and OpenROAD Tcl) |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | the flow's stages from synthesis to GDS, the hand-off views and the pin order |
| `scripts/` | the project's own checks: scan shift, four-state reset simulation, clock tree, TopMetal2 spacing, floorplan targets |
| `signoff/` | the sign-off configuration of each revision, the specification's limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and their records |
