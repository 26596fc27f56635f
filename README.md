# Blonde-CFM

Blonde-CFM is the color-filter pixel mapper of an e-paper display controller.
It takes four-row stripes of linear RGB pixels from the frame-buffer fetch
unit, resamples each row onto the panel's color-filter mosaic, maps it through
a programmable 3x3 matrix, sharpens it on luma and quantizes it to 16 gray
levels by Floyd-Steinberg error diffusion, four subpixels per cycle. It is one
flat block on IHP SG13G2 at 115 MHz, with twelve SRAM macros, in an L-shaped
outline that leaves the north-east corner to the waveform engine's memory.

![Routed layout of the base revision without fill, run r20](runs/r20-base.png)

## Status

**Release 1.1 is commit 551daa6.** From a clone of commit 4b589fa
with an empty build folder, one `make -j3 -k signoff THREADS=8
SIGNOFF_ARGS=--record` built the base revision, both ECO revisions and the
views in 126 minutes; each revision's own checks passed and its whole `signoff
run` ended `SIGNOFF PASS`, and `make -j3 release` then passed on each revision
in the same clone (run r20, [runs/r20](runs/r20-release.rst), figures in
[runs/signoff.csv](runs/signoff.csv) as that run recorded them). The release
commit adds to 4b589fa only the recorded `runs/signoff.csv`, the run records
and the documents; no stage input differs, and `make release` at 551daa6, on
the same build folder, passed on each revision again. Release 1.0 (commit e0d4a6a, run r16) stays buildable from its commit.
The repository holds no tags, so a release is named by its commit; `git tag
v1.1 551daa6` and `git tag v1.0 e0d4a6a` make the tags in a clone.

The RTL at the current commit differs in logic from release 1.1's in the
register port alone (the output stage's only change is a comment): since
commit 3036dc1 no access is performed while the register
domain is in reset, so that an update command held on the port through
`reg_rst_n` can no longer load the register defaults into the shadows while
the pixel side loads (*Blonde-CFM specification*, section Configuration
transfer; testbench run `reg_reset`, which now holds such a command). Release
1.1 has that fault. Run r36 lays out the current RTL from an empty build
folder at commit 64f74c8 (below): the base, eco1 and eco2 each ended
`SIGNOFF PASS` with every own check passing, and `make check-views` passed.
Release 1.2, which would carry that layout, is not made (no `make release`
has run on it), so release 1.1 stays the release.

RTL freeze is declared at commit 3dbdf53 (*Blonde-CFM specification*, section
RTL freeze), and the register port's access decode changed after it for the
failing test above. The block is built in three revisions: `base` (the frozen RTL),
`eco1` (ECO 1, the residual clamp, applied by script to the routed base) and
`eco2` (ECO 2, the stall flag, applied by script to `eco1`), which is the ECO
revision handed over (*Blonde-CFM integration notes*, section Revisions).

| Revision | Sign-off (run r20, commit 4b589fa) | Release run (r20) |
|---|---|---|
| base | `SIGNOFF PASS blonde_cfm-base`, 29 passed | `--release`: PASS, 30 passed |
| eco1 | `SIGNOFF PASS blonde_cfm-eco1`, 30 passed | `--release`: PASS, 31 passed |
| eco2 | `SIGNOFF PASS blonde_cfm-eco2`, 30 passed | `--release`: PASS, 31 passed |

Release 1.1 rebuilds the base's `pclk` tree from the floorplan (*Blonde-CFM
specification*, section Clock tree and scan) on the frozen netlist, outline,
pins, pin order and power grid of release 1.0, and applies both ECOs again by
their scripts. Against release 1.0, on the base:

| Figure (base) | Target of release 1.1 | Release 1.0 (r16, e0d4a6a) | Release 1.1 (r20, 4b589fa) |
|---|---|---|---|
| Sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 passed | `SIGNOFF PASS`, 29 passed |
| pclk skew over flops, slow (own check) | at most 0.5 ns | 1.177 ns | 0.438 ns (the check holds 0.45 ns) |
| pclk latest flop, slow (own check) | at most 2.5 ns | 3.627 ns | 2.295 ns |
| pclk mean latency (sign-off) | reported | 3.34 ns | 2.16 ns |
| Hold cells | at most 1,000 | 2,028 | 390 |
| Cells in the tree's trims or padding | reported | 707 (34 delay cells) | 153 (1 delay cell) |
| Instances other than fill | reported | 41,635 | 39,452 |
| Power, workload (sign-off) | below 94.7 mW | 94.70 mW | 88.86 mW |
| Clock network power (sign-off) | below 34.4 mW | 34.37 mW | 29.78 mW |
| of it tree buffers / trims / delay cells / gates / inverters | reported | 29.63 / 4.42 / 0.15 / 0.10 / 0.07 mW | 28.77 / 0.76 / 0.004 / 0.17 / 0.07 mW |
| of the tree, its wires' switching (estimate) | reported | 6.11 mW | 4.22 mW |
| of the tree, its switching into the flops' clock pins | reported | 2.48 mW | 2.48 mW |
| Registers' internal power (sign-off), outside the clock network | reported | 30.06 mW | 30.06 mW |
| Setup margin, slow (sign-off) | met | +0.088 ns | +0.097 ns |
| Hold margin, every corner (sign-off) | met | +0.027 ns | +0.067 ns |
| Error-diffusion loop, base (flow's report) | at most 60% | 50.5% | 49.5% |
| Error-diffusion loop after ECO 1 (ECO's report) | closes at slow | 81.4%, slack 1.614 ns | 79.9%, slack 1.745 ns |

The clock power's parts come from `scripts/clock_power.py` on each sign-off
run, whose sums equal sign-off's figures; the wire share splits each clock
driver's switching power by capacitance and is an estimate.

After run r20, `make prove-window` (part of `make test`) proves by
k-induction that ECO 2's stripe window, decoded from the input stage's
registers, equals its registered form in every cycle after reset; until then
the equality rested on the argument in the specification (section ECO 2, stall
flag) and on the patched bench. The proof adds test files only and changes no
stage input of the release.

Open in release 1.1:

- Listed weaknesses of the tree (*Blonde-CFM design review*, section Review
  of the clock tree): the ECO script does not look at the array's side when it
  picks a leaf (T7); the chains are not restitched after the tree (T9); the
  trims' delay model reads short on extracted wires. The skew check passes the
  base by 12 ps, and the south strip's free flops still spread over 0.346 ns.

### Layout of the current RTL

Run r36 ([runs/r36](runs/r36-clean-build.rst)) is one `make -j2 -k
final-timing test-floorplan signoff THREADS=8 SIGNOFF_ARGS=--record` on a
clone of commit 64f74c8 with an empty build folder. It built the base with
its spares, ECO 1 and ECO 2 as changes of the metal and via layers on it,
and the views, ran every own check, `make check-views` and the three
recorded sign-off runs:

| Revision | Sign-off (run r36, commit 64f74c8) |
|---|---|
| base | `SIGNOFF PASS blonde_cfm-base`, 28 passed (`lock` not applicable: no locked copy beside the clone) |
| eco1 | `SIGNOFF PASS blonde_cfm-eco1`, 29 passed |
| eco2 | `SIGNOFF PASS blonde_cfm-eco2`, 29 passed |

Their figures are in [runs/signoff.csv](runs/signoff.csv) as r36 recorded
them (rows `blonde_cfm-base`, `blonde_cfm-eco1`, `blonde_cfm-eco2`; release
1.1's recorded figures are in that file at commit 551daa6). r36's
figures of the base and eco1 equal those of run r34, which had taken run
r33's stages up to routing from an earlier build folder.

Release 1.2 designs spare cells into the base and makes ECO 1 and ECO 2
changes of the metal and via layers alone (*Blonde-CFM specification*,
section Spare cells and metal-only ECOs). Run r36 builds it, but release
1.2 is not made (no `make release` has run on a layout of the current RTL),
so release 1.1 stays the release.

| Figure | Target of release 1.2 | Release 1.1 (r20, 4b589fa) | Run r36 (64f74c8), not a release |
|---|---|---|---|
| Base sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 passed | `SIGNOFF PASS`, 28 passed |
| Setup margin, slow (sign-off) | met, reported against +0.097 ns | +0.097 ns | +0.228 ns (`in_frame` to `u_input.ready_q_reg/D`) |
| Hold margin, every corner (sign-off) | met | +0.067 ns | +0.066 ns (fast, scan shift, `scan_in[0]` to `u_xfer.coefficients[18]_reg`; +0.070 ns in the functional mode) |
| pclk skew over flops, slow (own check) | at most 0.5 ns (check holds 0.45 ns) | 0.438 ns | 0.317 ns |
| pclk latest flop, slow (own check) | at most 2.5 ns | 2.295 ns | 2.393 ns |
| Hold cells | at most 1,000 | 390 | 321 |
| Power on the workload (sign-off) | at most 89.75 mW | 88.86 mW | 89.107 mW, of it the spares 0.261 mW |
| Clock network power (sign-off) | at most 30.4 mW | 29.78 mW | 29.310 mW, of it 0.026 mW into the spare flops' clock pins |
| Spares and their ties (floorplan check) | at most 5% of the placed instances | none | 1,347 spares and 504 ties, 1,851 of 38,089 placed instances (4.86%), 19,539 um2, 0.242 uW leakage at typical |
| Instances other than fill | reported | 39,452 | 41,570, of them 1,851 spares and ties (39,719 for the function, with 321 hold cells) |
| Scan wire before and after the restitch (flow) | reported | 825,376 um, chains not restitched | 850,106 -> 769,328 um |
| eco1 sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 passed | `SIGNOFF PASS`, 29 passed; `frozen` 9 of 9; setup +0.228 ns, hold +0.064 ns |
| eco1 cells added, removed, resized, moved | 0, 0, 0, 0 (sign-off goals) | 321 added, 29 removed (ECO report) | 0, 0, 0, 0 (ECO report and sign-off's goals, 7 of 7) |
| ECO 1's clamped loop, slow (ECO's report) | closes with setup met | 79.9%, slack 1.745 ns | 86.4%, slack 1.180 ns |
| Spares used by ECO 1 and left (ECO report) | reported | | 278 used, 1,029 free (of the free 70 `buf_2`, 42 `buf_4`, 61 delay cells, 54 flops, 69 diodes) |
| eco2 sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 30 passed | `SIGNOFF PASS`, 29 passed; `frozen` 9 of 9 against the base, `crossings` 7 of 7; setup +0.198 ns (`in_frame` to `u_input.ready_q_reg/D`), hold +0.063 ns |
| eco2 cells added, removed, resized, moved | 0, 0, 0, 0 (sign-off goals) | 77 added, 11 removed (ECO report) | 0, 0, 0, 0 (ECO report and sign-off's goals, 7 of 7) |
| Spares used by ECO 1 and ECO 2 and left (ECO report) | reported | | 349 used, 958 free; lanes 185 used and 539 free, register block 130 and 91, context island 15 and 4; of the free 61 `buf_2`, 37 `buf_4`, 61 delay cells, 44 flops, 64 diodes |
| Layers that differ between the base's and eco2's GDS (`make check-views`) | Metal1 to Metal5 and Via1 to Via4 only | Activ, GatPoly, Cont, pSD, NWell, TEXT, Recog.diode and the metals | Metal1 to Metal5 and Via1 to Via4 only; the check failed, as it must, on a copy of the base's GDS with a shape added on Activ |

Figures of run r36 come from its recorded sign-off runs (sign-off), its
own checks (own check), its floorplan check and scan restitch, the ECO
stages' reports and `scripts/clock_power.py` on the base's sign-off run; the
hold cells and instances are counted on the base's final database. The base
with its spares is [runs/r34-base.png](runs/r34-base.png) and eco1 with the
spares that ECO 1 uses in red is [runs/r34-eco1.png](runs/r34-eco1.png):
drawn from r36's final DEFs, the pictures are byte for byte r34's. eco2 with
the spares that both ECOs use in red is
[runs/r36-eco2.png](runs/r36-eco2.png).

Open at the current commit:

- Release 1.2: `make release` has not run on a layout of the current RTL.
- ECO 1's clamped loop takes 86.4% of the period on drive-1 spares (r36),
  against 79.9% with new cells in release 1.1; its setup is met with
  1.180 ns.
- ECO 2's mapping takes a cone's cells from more than one island: the stall
  flag's `run[1]` stands on a register island spare 256 um from its place
  with input cells from the context island, and the ECO repair mends the
  path with a spare buffer (r36: sign-off's worst eco2 setup is +0.198 ns,
  on another path). One of the repair's four eco2 edits in r36 spends a
  spare buffer on a context memory's enable path that an earlier edit of
  the same round had mended.
- The ECO repair reads the fanout of the base's net `coefficients[10]` as 14
  loads, 9 of them antenna diodes, and leaves it, since it drives no more
  than eight cells; sign-off passes it.
- The register-reset case `reg_reset_update` (in the `reg_reset` run) has
  known limits: it reads the load's edge from `in_ready`; each form has one
  placement of the reset, with the load always taken, so the cancelled
  update is not produced; no case holds one image under both
  configurations, so each form runs twice, once with each frame's image,
  and passes when exactly one matches.
- The `[frozen] layers` list names TopVia1, TopMetal1, TopVia2 and TopMetal2,
  not Metal1 to Metal5 and their vias as release 1.2's targets word it:
  sign-off holds the layers that the list names unchanged (a stand-in with
  Metal1 named failed on 47 Metal1 changes), and `base_layers` holds the
  front end.
- The post-route repair rounds (`flow/route_eco.tcl`) are not followed by the
  removal of buffer strings; the closure's removal reads the whole design
  and takes any that they leave.
- The ECO's mapping stage (`eco/apply.py`) keeps a tie that the patch empties
  by moving another free spare's input to it, but does not pass by a spare
  whose taking would strand a tie, as the route and repair stages do.
- Development runs of release 1.2: [r21](runs/r21-spares.rst),
  [r22](runs/r22-restitch.rst), [r23](runs/r23-diodes.rst),
  [r24](runs/r24-closure.rst), [r25](runs/r25-clean-base.rst),
  [r26](runs/r26-clean-build.rst), [r27](runs/r27-clean-build.rst),
  [r30](runs/r30-clean-build.rst), [r32](runs/r32-clean-build.rst),
  [r34](runs/r34-register-reset-layout.rst).

The figures below are release 1.1's (run r20, commit 4b589fa).

| Target | Requirement | base | eco1 | eco2 |
|---|---|---|---|---|
| Pixel clock | 115 MHz at slow, 1.08 V, 125 C, 5% OCV, 0.26 ns setup uncertainty | setup +0.097 ns (`in_first` to `u_input.ready_q_reg/D`) | +0.078 ns (the same path) | +0.099 ns (the same path) |
| Hold | 50 ps uncertainty, every corner | +0.067 ns (`g_lane[1].u_diffuse.residual[2]` to `g_lane[2].u_diffuse.g_chained.up_previous[2]`, fast, both modes) | +0.069 ns (removal, `reg_rst_n` to `u_reg_reset.stage2_reg`, fast, shift) | +0.069 ns (the same check) |
| Register clock | 50 MHz, asynchronous | met | met | met |
| Scan shift | 25 MHz, second mode | met; eight chains shift (own check) | met; chains shift | met; chains shift |
| Error-diffusion loop | at most 60% of the period at slow (base); ECO 1's clamped loop closes at slow | 49.5% (flow's report on the final layout) | 79.9%, slack 1.745 ns (ECO's report) | 80.0%, slack 1.743 ns (ECO's report) |
| Throughput | at most 1,900 cycles for a 1,872-column stripe | 1,872 (bench) | 1,872 (patched bench) | 1,872 (patched bench) |
| Latency | at most 16 cycles to lane 0 | 14 (bench) | 14 | 14 |
| Port budgets and skew | 4.3 / 3.1 / 9 ns, port-register skew at most 0.5 ns | met; pclk port skew 0.292 ns at slow | met; 0.292 ns | met; 0.291 ns |
| Clock slew | at most 150 ps at typical | 52 ps | 54 ps | 54 ps |
| pclk skew over flops | 0.5 ns at slow (own check, held at 0.45 ns) | 0.438 ns | 0.439 ns | 0.441 ns |
| pclk latest flop | 2.5 ns at slow (own check) | 2.295 ns | 2.297 ns | 2.299 ns |
| Slew and capacitance | Liberty limits | met | met | met |
| Outline | at most 3,830,000 um2 (locked goal) | 3.8293e6 um2 | same outline (frozen check) | same outline (frozen check) |
| Size | about 32,000 cells (limit 64,000) | 34,240 after synthesis; 39,452 placed, fill aside | 39,744 placed | 39,810 placed |
| Static IR drop | within 3% per rail (2% the block's share) | 0.14% (1.68 mV) at 88.9 mW | 0.14% (1.69 mV) at 89.1 mW | 0.14% (1.69 mV) at 89.1 mW |
| DRC and LVS | clean, no waiver | clean | clean | clean |
| ECO size | at most 1% of the base's placed instances added or moved | | 321 added, 29 removed, 0 moved: 0.81% of 39,452 (ECO report); sign-off's goal figure 0.755% | 77 added, 11 removed, 0 moved: 0.19% of 39,744 (ECO report); sign-off's 0.143% |

Every figure comes from run r20 at commit 4b589fa: timing, electrical, clock,
power, DRC, LVS and the ECO goal from each revision's recorded sign-off run;
the loop's share from the flow's or the ECO's own timing report, as marked; the
pclk skew and latest flop from the own clock-tree check; the ECO counts from
the ECO stage's report; the bench figures from the sign-off bench. The own
checks passed on each revision: scan shift 16 of 16, four-state reset
simulation 10 of 10, clock tree 10 of 10, TopMetal2 spacing 3 of 3, and the
floorplan check 21 of 21 on the base.

## Tools

The project needs these tools on the PATH: `signoff` (the sign-off command,
version 1.6d), OpenROAD with OpenSTA, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), Python 3 and
GNU make, and SymbiYosys (`sby`) with the Yices SMT solver for the proof of
ECO 2's stripe window. The IHP SG13G2 kit is read from `$PDK_ROOT` and the OpenROAD flow
platform files from `$FLOW_HOME`; nothing of either is copied here.

## Use

| Command | What it does |
|---|---|
| `make test` | the test command: model self-test, bench, coverage and mutants, the proof of ECO 2's stripe window, synthesis, the flow through placement, the floorplan check and the early sign-off run |
| `make prove-window` | patches the sources for ECO 2 and proves by k-induction (SymbiYosys) that the decoded stripe window equals its registered form; the proof must fail on a width that loads in any cycle |
| `make place` | synthesis, floorplan, scan replacement, power grid and placement with the spare cells into `build/flow/` |
| `make final` | clock tree and its trims, the chains stitched again on the tree, routing, the closure stage on the routed database, fill and the GDS |
| `make eco1`, `make eco2` | each ECO revision by script on the routed base's spare cells (or on `eco1`'s), metal and vias only, into `build/eco1/` and `build/eco2/`; both completed in run r30 with no cell added, removed, resized or moved by the ECO report's count and by sign-off's |
| `make views` | the hand-off views (abstract with pin antenna areas, Liberty and SPEF by corner, netlists, stand-alone SDC by mode, pin order, GDS) of `base` and `eco2` into `build/views/`; `make check-views` reads each SDC with the views alone, checks two pins' antenna areas and compares the two GDS layer by layer |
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
| `tests/` | the model's self-test, the generated cases, the benches of the own checks and the checks of the hand-off views |
| `eco/` | the patches of ECO 1 and ECO 2 and the ECO stage (Python on OpenDB and OpenROAD Tcl) |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | the flow's stages from synthesis to GDS, the hand-off views and the pin order |
| `scripts/` | the project's own checks: scan shift, four-state reset simulation, clock tree (with the table by region), TopMetal2 spacing, floorplan targets; the clock network's power in parts and the picture of the tree |
| `signoff/` | the sign-off configuration of each revision, the specification's limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | the table of runs and their records |
