# Blonde-CFM

Blonde-CFM is the color-filter pixel mapper of an e-paper display controller.
It takes four-row stripes of linear RGB pixels from the frame-buffer fetch
unit, resamples each row onto the panel's color-filter mosaic, maps it through
a programmable 3x3 matrix, sharpens it on luma and quantizes it to 16 gray
levels by Floyd-Steinberg error diffusion, four subpixels per cycle. It is one
flat block on IHP SG13G2 at 115 MHz, with twelve SRAM macros, in an L-shaped
outline that leaves the north-east corner to the waveform engine's memory.

![Routed layout of the base revision without fill, run r16](runs/r16-base.png)

## Status

**Release 1.0 is commit e0d4a6a.** From a clean checkout at that commit,
`make signoff` builds the base revision, both ECO revisions and the views, and
each revision's own checks pass and its whole `signoff run` ends `SIGNOFF PASS`
(run r16, [runs/r16](runs/r16-release.rst), recorded in
[runs/signoff.csv](runs/signoff.csv)); `signoff run --release` passes on each
revision at the same commit. The build folder began empty; make built every
stage from committed files, some of them at earlier commits whose stage inputs
equal e0d4a6a's in content, which the run record lists.

RTL freeze is declared at commit 3dbdf53 (*Blonde-CFM specification*, section
RTL freeze). The block is built in three revisions: `base` (the frozen RTL),
`eco1` (ECO 1, the residual clamp, applied by script to the routed base) and
`eco2` (ECO 2, the stall flag, applied by script to `eco1`), which is the ECO
revision handed over (*Blonde-CFM integration notes*, section Revisions).

| Revision | Sign-off (run r16, commit e0d4a6a) | Release run |
|---|---|---|
| base | `SIGNOFF PASS blonde_cfm-base`, 29 passed | `--release`: PASS, 30 passed |
| eco1 | `SIGNOFF PASS blonde_cfm-eco1`, 30 passed | `--release`: PASS, 31 passed |
| eco2 | `SIGNOFF PASS blonde_cfm-eco2`, 30 passed | `--release`: PASS, 31 passed |

No sign-off item is open. Open:

- the pclk skew over flops is 1.177 ns at the slow corner (own clock-tree
  check, held at 1.2 ns) against the aim of 0.5 ns, after three attempts (runs
  r11 to r13); it stands in [signoff/pending](signoff/pending) with its cause;
- ECO 2's stripe window is decoded from the input stage's registers; its
  equality with the registered form rests on the argument in the
  specification (section ECO 2, stall flag) and on the patched bench, and no
  formal proof of it was run;
- the reroute and per-corner extraction blocks stand in three and two
  scripts (`flow/route_eco.tcl`, `flow/closure.tcl`, `eco/route.tcl`;
  `flow/extract_corners.tcl`, `eco/extract.tcl`) and are to be shared at the
  next rebuild, so that the release's scripts stay those that built it.

| Target | Requirement | base | eco1 | eco2 |
|---|---|---|---|---|
| Pixel clock | 115 MHz at slow, 1.08 V, 125 C, 5% OCV, 0.26 ns setup uncertainty | setup +0.088 ns (`g_lane[0].u_sharpen.detail_delay_q[3]` to `boost_q[15]`) | +0.082 ns (`u_xfer.gain[9]` to `g_lane[3].u_diffuse.residual[4]`) | +0.082 ns (the same path) |
| Hold | 50 ps uncertainty, every corner | +0.027 ns (`in_data[35]` to `u_input.spare_data[35]`, fast, both modes) | +0.030 ns (the same path) | +0.030 ns (the same path) |
| Register clock | 50 MHz, asynchronous | met | met | met |
| Scan shift | 25 MHz, second mode | met; eight chains shift (own check) | met; chains shift | met; chains shift |
| Error-diffusion loop | at most 60% of the period at slow (base); ECO 1's clamped loop closes at slow | 50.5% (flow's report on the final layout) | 81.4%, slack 1.614 ns (ECO's report) | 81.4%, slack 1.615 ns (ECO's report) |
| Throughput | at most 1,900 cycles for a 1,872-column stripe | 1,872 (bench) | 1,872 (patched bench) | 1,872 (patched bench) |
| Latency | at most 16 cycles to lane 0 | 14 (bench) | 14 | 14 |
| Port budgets and skew | 4.3 / 3.1 / 9 ns, port-register skew at most 0.5 ns | met; pclk port skew 0.313 ns at slow | met; 0.322 ns | met; 0.322 ns |
| Clock slew | at most 150 ps at typical | 91 ps | 91 ps | 96 ps |
| pclk skew over flops | aim 0.5 ns at slow (own check, held at 1.2 ns) | 1.177 ns, pending against the aim | 1.177 ns | 1.177 ns |
| Slew and capacitance | Liberty limits | met | met | met |
| Outline | at most 3,830,000 um2 (locked goal) | 3.8293e6 um2 | same outline (frozen check) | same outline (frozen check) |
| Size | about 32,000 cells (limit 64,000) | 34,240 after synthesis; 41,635 placed, fill aside | 41,917 placed | 41,964 placed |
| Static IR drop | within 3% per rail (2% the block's share) | 0.17% (2.02 mV) at 94.7 mW | 0.17% (2.04 mV) at 94.9 mW | 0.17% (2.04 mV) at 95.0 mW |
| DRC and LVS | clean, no waiver | clean | clean | clean |
| ECO size | at most 1% of the base's placed instances added or moved | | 311 added, 29 removed, 0 moved: 0.75% of 41,635 (ECO report); 298 by sign-off's count, which leaves out antenna diodes (goal at most 416) | 58 added, 11 removed, 0 moved: 0.14% of 41,635 (ECO report); 55 by sign-off's count |

Every figure comes from run r16 at commit e0d4a6a: timing, electrical, clock,
power, DRC, LVS and the ECO goal from each revision's recorded sign-off run;
the loop's share from the flow's or the ECO's own timing report, as marked; the
pclk skew over flops from the own clock-tree check; the ECO counts from the ECO
stage's report; the bench figures from the sign-off bench. The own checks
passed on each revision: scan shift 16 of 16, four-state reset simulation 10 of
10, clock tree 9 of 9, TopMetal2 spacing 3 of 3, and the floorplan check 21 of
21 on the base.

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
| `make signoff` | the whole flow, both ECOs and the views, then each revision's own checks and `signoff run signoff/blonde_cfm.toml -D variant=REVISION` (`make -j3 -k signoff SIGNOFF_ARGS=--record` runs the revisions side by side and records their figures) |
| `make release` | `signoff run --release` on each revision, in a run of its own after the recorded one |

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
