# Blonde-CFM build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD ?= build
THREADS ?= 4
SYNTH_BUILD := $(BUILD)/synth
FLOW_BUILD := $(BUILD)/flow
STAMPS := $(BUILD)/stamps
NETLIST := $(SYNTH_BUILD)/blonde_cfm.synth.v
RTL := $(sort $(wildcard rtl/*.sv))
SDC := constraints/blonde_cfm_func.sdc constraints/blonde_cfm_shift.sdc

export FLOW_BUILD SYNTH_BUILD
export SYNTH_NETLIST := $(NETLIST)
export FLOW_THREADS := $(THREADS)

OPENROAD := openroad -no_splash -exit -threads $(THREADS)

.PHONY: all synth synth-units synth-timing floorplan scan pdn place groute timing cts route closure final gds final-timing test test-model test-bench test-floorplan test-early signoff clean FORCE
FORCE:

all: place

# Stage stamps
# A stamp holds the sha256 of its stage's inputs and is rewritten only when
# they change, so a stage reruns on new content and never on a new timestamp.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

$(STAMPS)/synth: $(RTL) flow/synth.tcl flow/ties.tcl FORCE ; $(stamp)
$(STAMPS)/units: $(RTL) flow/synth.tcl flow/synth_units.py FORCE ; $(stamp)
$(STAMPS)/synth-timing: $(NETLIST) flow/synth_timing.tcl $(SDC) FORCE ; $(stamp)
$(STAMPS)/floorplan: $(NETLIST) flow/floorplan.tcl flow/macros.py flow/pins.py flow/pin_order.csv FORCE ; $(stamp)
$(STAMPS)/scan: $(FLOW_BUILD)/1_floorplan.odb flow/scan_replace.tcl FORCE ; $(stamp)
$(STAMPS)/pdn: $(FLOW_BUILD)/1_scan.odb flow/pdn.tcl FORCE ; $(stamp)
$(STAMPS)/place: $(FLOW_BUILD)/2_pdn.odb flow/place.tcl flow/buffer_chains.tcl flow/spares.tcl flow/spares.csv flow/scan_stitch.tcl \
  flow/scan_procs.tcl $(SDC) FORCE ; $(stamp)
$(STAMPS)/groute: $(FLOW_BUILD)/3_place.odb flow/groute.tcl FORCE ; $(stamp)
$(STAMPS)/timing: $(FLOW_BUILD)/3_place.odb flow/report_timing.tcl $(SDC) FORCE ; $(stamp)
$(STAMPS)/tree: $(FLOW_BUILD)/3_place.odb flow/corners.tcl flow/cts.tcl $(SDC) FORCE ; $(stamp)
$(STAMPS)/restitch: $(FLOW_BUILD)/5_0_tree.odb flow/scan_restitch.tcl flow/scan_procs.tcl FORCE ; $(stamp)
$(STAMPS)/cts: $(FLOW_BUILD)/5_0_scan.odb flow/corners.tcl flow/balance.tcl flow/clock_trim.tcl flow/cts_repair.tcl flow/buffer_chains.tcl \
  flow/shift_hold.tcl $(SDC) FORCE ; $(stamp)
$(STAMPS)/route: $(FLOW_BUILD)/5_cts.odb flow/corners.tcl flow/route.tcl flow/report_timing.tcl flow/route_eco.tcl \
  flow/post_route.tcl flow/clock_trim.tcl $(SDC) FORCE ; $(stamp)
$(STAMPS)/closure: $(FLOW_BUILD)/6_route.odb flow/corners.tcl flow/extract_corners.tcl flow/closure.tcl flow/post_route.tcl flow/buffer_chains.tcl $(SDC) FORCE ; $(stamp)
$(STAMPS)/final: $(FLOW_BUILD)/6_closed.odb flow/finish.tcl FORCE ; $(stamp)
$(STAMPS)/gds: $(FLOW_BUILD)/6_final.def flow/gds.py FORCE ; $(stamp)
$(STAMPS)/final-timing: $(FLOW_BUILD)/6_final.odb flow/report_timing.tcl $(SDC) FORCE ; $(stamp)
$(STAMPS)/views: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.gds flow/views.tcl flow/pin_order.csv $(SDC) FORCE ; $(stamp)

# Synthesis
synth: $(NETLIST) $(SYNTH_BUILD)/units.txt

$(NETLIST): $(STAMPS)/synth
	@echo "synth: mapping $(words $(RTL)) RTL files"
	@mkdir -p $(SYNTH_BUILD)
	yosys -q -l $(SYNTH_BUILD)/synth.log -c flow/synth.tcl
	@grep -A3 "Chip area for module" $(SYNTH_BUILD)/stat.txt | head -3
	$(OPENROAD) -log $(SYNTH_BUILD)/ties.log flow/ties.tcl
	@echo "synth: wrote $@"

# Cells and area per unit, mapped without flattening
synth-units: $(SYNTH_BUILD)/units.txt

$(SYNTH_BUILD)/units.txt: $(STAMPS)/units
	@echo "synth: mapping each unit alone"
	@mkdir -p $(SYNTH_BUILD)/units
	SYNTH_BUILD=$(SYNTH_BUILD)/units SYNTH_FLAT=0 yosys -q -l $(SYNTH_BUILD)/units/synth.log -c flow/synth.tcl
	python3 flow/synth_units.py $(SYNTH_BUILD)/units/units.json > $@
	@cat $@

# Timing of the netlist without wires
# A name in either mode's SDC that matches nothing fails the step.
synth-timing: $(SYNTH_BUILD)/timing/summary.txt

$(SYNTH_BUILD)/timing/summary.txt: $(STAMPS)/synth-timing
	@mkdir -p $(SYNTH_BUILD)/timing
	for mode in func shift; do \
	  NETLIST=$(NETLIST) REPORT_DIR=$(SYNTH_BUILD)/timing MODE=$$mode sta -no_init -no_splash -exit flow/synth_timing.tcl \
	    2>&1 | tee $(SYNTH_BUILD)/timing/$$mode.log; \
	  ! grep -E "^Warning (349|363|471|473)" $(SYNTH_BUILD)/timing/$$mode.log || exit 1; \
	done
	cat $(SYNTH_BUILD)/timing/summary_func.txt $(SYNTH_BUILD)/timing/summary_shift.txt > $@

# Floorplan, scan replacement, power grid and placement
# Flops become scan flops before the grid, because the grid's followpins and
# macro straps are built on the final cell list.
floorplan: $(FLOW_BUILD)/1_floorplan.odb
scan: $(FLOW_BUILD)/1_scan.odb
pdn: $(FLOW_BUILD)/2_pdn.odb
place: $(FLOW_BUILD)/3_place.odb
groute: $(FLOW_BUILD)/4_groute.odb

$(FLOW_BUILD)/1_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(FLOW_BUILD)/logs
	$(OPENROAD) -log $(FLOW_BUILD)/logs/1_floorplan.log flow/floorplan.tcl

$(FLOW_BUILD)/1_scan.odb: $(STAMPS)/scan
	@mkdir -p $(FLOW_BUILD)/logs
	$(OPENROAD) -log $(FLOW_BUILD)/logs/1_scan.log flow/scan_replace.tcl

$(FLOW_BUILD)/2_pdn.odb: $(STAMPS)/pdn
	@mkdir -p $(FLOW_BUILD)/logs
	$(OPENROAD) -log $(FLOW_BUILD)/logs/2_pdn.log flow/pdn.tcl

$(FLOW_BUILD)/3_place.odb: $(STAMPS)/place
	@mkdir -p $(FLOW_BUILD)/logs
	$(OPENROAD) -log $(FLOW_BUILD)/logs/3_place.log flow/place.tcl

$(FLOW_BUILD)/4_groute.odb: $(STAMPS)/groute
	@mkdir -p $(FLOW_BUILD)/logs
	$(OPENROAD) -log $(FLOW_BUILD)/logs/4_groute.log flow/groute.tcl

# Clock tree, routing and the final layout
# The tree is built, the scan chains are stitched again leaf by leaf on it,
# then the tree is balanced and repaired with the functional SDC, and hold is
# repaired in scan shift in a session of its own.
cts: $(FLOW_BUILD)/5_cts.odb
route: $(FLOW_BUILD)/6_route.odb
closure: $(FLOW_BUILD)/6_closed.odb
final: $(FLOW_BUILD)/6_final.gds
gds: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/5_0_tree.odb: $(STAMPS)/tree
	@mkdir -p $(FLOW_BUILD)/logs
	$(OPENROAD) -log $(FLOW_BUILD)/logs/5_0_tree.log flow/cts.tcl

$(FLOW_BUILD)/5_0_scan.odb: $(STAMPS)/restitch
	@mkdir -p $(FLOW_BUILD)/logs
	$(OPENROAD) -log $(FLOW_BUILD)/logs/5_0_restitch.log flow/scan_restitch.tcl

$(FLOW_BUILD)/5_cts.odb: $(STAMPS)/cts
	@mkdir -p $(FLOW_BUILD)/logs
	$(OPENROAD) -log $(FLOW_BUILD)/logs/5_1_balance.log flow/balance.tcl
	$(OPENROAD) -log $(FLOW_BUILD)/logs/5_1_cts.log flow/cts_repair.tcl
	$(OPENROAD) -log $(FLOW_BUILD)/logs/5_2_shift_hold.log flow/shift_hold.tcl

# Routing ends with two rounds of repair on the extracted wires, which are
# extracted in a session of their own before each round. The first round sets
# the clock trunk's trims again on the extracted clock nets.
$(FLOW_BUILD)/6_route.odb: $(STAMPS)/route
	@mkdir -p $(FLOW_BUILD)/logs
	$(OPENROAD) -log $(FLOW_BUILD)/logs/6_1_route.log flow/route.tcl
	TIMING_ODB=$(FLOW_BUILD)/6_2_detail.odb TIMING_REPORTS=$(FLOW_BUILD)/reports/6_2_detail \
	  TIMING_PROPAGATED=1 TIMING_PARASITICS=extract \
	  $(OPENROAD) -log $(FLOW_BUILD)/logs/6_2_detail_timing.log flow/report_timing.tcl
	ECO_TRIM=1 ECO_IN=$(FLOW_BUILD)/6_2_detail.odb ECO_SPEF=$(FLOW_BUILD)/reports/6_2_detail/nominal.spef \
	  ECO_OUT=$(FLOW_BUILD)/6_3_eco.odb \
	  $(OPENROAD) -log $(FLOW_BUILD)/logs/6_3_route_eco.log flow/route_eco.tcl
	TIMING_ODB=$(FLOW_BUILD)/6_3_eco.odb TIMING_REPORTS=$(FLOW_BUILD)/reports/6_3_eco \
	  TIMING_PROPAGATED=1 TIMING_PARASITICS=extract \
	  $(OPENROAD) -log $(FLOW_BUILD)/logs/6_3_eco_timing.log flow/report_timing.tcl
	ECO_IN=$(FLOW_BUILD)/6_3_eco.odb ECO_SPEF=$(FLOW_BUILD)/reports/6_3_eco/nominal.spef ECO_OUT=$(FLOW_BUILD)/6_route.odb \
	  $(OPENROAD) -log $(FLOW_BUILD)/logs/6_4_route_eco.log flow/route_eco.tcl

# The last violations are repaired on the routed database, on wires extracted
# for each corner as sign-off extracts them, first in the functional mode,
# then in scan shift, then the functional mode's hold alone, and only the
# nets that changed are routed again.
$(FLOW_BUILD)/6_closed.odb: $(STAMPS)/closure
	EXTRACT_ODB=$(FLOW_BUILD)/6_route.odb EXTRACT_DIR=$(FLOW_BUILD)/reports/6_7_extract \
	  $(OPENROAD) -log $(FLOW_BUILD)/logs/6_7_extract.log flow/extract_corners.tcl
	CLOSURE_IN=$(FLOW_BUILD)/6_route.odb CLOSURE_OUT=$(FLOW_BUILD)/6_7_func.odb CLOSURE_MODE=func CLOSURE_SETUP=1 \
	  CLOSURE_SPEF_DIR=$(FLOW_BUILD)/reports/6_7_extract $(OPENROAD) -log $(FLOW_BUILD)/logs/6_7_func.log flow/closure.tcl
	EXTRACT_ODB=$(FLOW_BUILD)/6_7_func.odb EXTRACT_DIR=$(FLOW_BUILD)/reports/6_8_extract \
	  $(OPENROAD) -log $(FLOW_BUILD)/logs/6_8_extract.log flow/extract_corners.tcl
	CLOSURE_IN=$(FLOW_BUILD)/6_7_func.odb CLOSURE_OUT=$(FLOW_BUILD)/6_8_shift.odb CLOSURE_MODE=shift \
	  CLOSURE_SPEF_DIR=$(FLOW_BUILD)/reports/6_8_extract $(OPENROAD) -log $(FLOW_BUILD)/logs/6_8_shift.log flow/closure.tcl
	EXTRACT_ODB=$(FLOW_BUILD)/6_8_shift.odb EXTRACT_DIR=$(FLOW_BUILD)/reports/6_9_extract \
	  $(OPENROAD) -log $(FLOW_BUILD)/logs/6_9_extract.log flow/extract_corners.tcl
	CLOSURE_IN=$(FLOW_BUILD)/6_8_shift.odb CLOSURE_OUT=$@ CLOSURE_MODE=func CLOSURE_HOLD_ONLY=1 \
	  CLOSURE_SPEF_DIR=$(FLOW_BUILD)/reports/6_9_extract $(OPENROAD) -log $(FLOW_BUILD)/logs/6_9_hold.log flow/closure.tcl

$(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v &: $(STAMPS)/final
	@mkdir -p $(FLOW_BUILD)/logs
	$(OPENROAD) -log $(FLOW_BUILD)/logs/6_5_finish.log flow/finish.tcl

$(FLOW_BUILD)/6_final.gds: $(STAMPS)/gds
	$(PYTHON_EXE) flow/gds.py $(FLOW_BUILD)/6_final.def $@ 2>&1 | tee $(FLOW_BUILD)/logs/6_6_gds.log

# Timing of the final layout in both modes, on extracted wires
final-timing: $(FLOW_BUILD)/reports/6_final/summary.txt

$(FLOW_BUILD)/reports/6_final/summary.txt: $(STAMPS)/final-timing
	@mkdir -p $(FLOW_BUILD)/logs
	for mode in func shift; do \
	  TIMING_ODB=$(FLOW_BUILD)/6_final.odb TIMING_REPORTS=$(FLOW_BUILD)/reports/6_final/$$mode TIMING_MODE=$$mode \
	    TIMING_PROPAGATED=1 TIMING_PARASITICS=extract \
	    $(OPENROAD) -log $(FLOW_BUILD)/logs/6_final_timing_$$mode.log flow/report_timing.tcl || exit 1; \
	done
	cat $(FLOW_BUILD)/reports/6_final/func/summary.txt $(FLOW_BUILD)/reports/6_final/shift/summary.txt > $@

# Timing after placement
# A name in the SDC that matches nothing fails the step. Unconstrained endpoints
# are judged by the early sign-off run, which counts the bounds on asynchronous pins.
timing: $(FLOW_BUILD)/reports/3_place/summary.txt

$(FLOW_BUILD)/reports/3_place/summary.txt: $(STAMPS)/timing
	@mkdir -p $(FLOW_BUILD)/logs
	TIMING_ODB=$(FLOW_BUILD)/3_place.odb TIMING_REPORTS=$(FLOW_BUILD)/reports/3_place \
	  $(OPENROAD) -log $(FLOW_BUILD)/logs/3_place_timing.log flow/report_timing.tcl
	@! grep -E "^\[WARNING STA-(0349|0363|0471|0473)\]" $(FLOW_BUILD)/logs/3_place_timing.log

# Hand-off views
# flow/views.tcl starts a session of its own for each corner's timing model
# and each mode's constraints. The base and the ECO revision that is handed
# over, eco2, each get a folder.
VIEWS_BUILD := $(BUILD)/views
.PHONY: views check-views
views: $(VIEWS_BUILD)/base/blonde_cfm.gds $(VIEWS_BUILD)/eco2/blonde_cfm.gds

$(STAMPS)/views: flow/pin_antenna.py
$(STAMPS)/views-eco2: $(BUILD)/eco2/flow/6_final.odb $(BUILD)/eco2/flow/6_final.gds $(BUILD)/eco2/src/patched \
  flow/views.tcl flow/pin_order.csv flow/pin_antenna.py FORCE ; $(stamp)

$(VIEWS_BUILD)/base/blonde_cfm.gds: $(STAMPS)/views
	@mkdir -p $(VIEWS_BUILD)/base/logs
	VIEWS_BUILD=$(VIEWS_BUILD)/base $(OPENROAD) -log $(VIEWS_BUILD)/base/logs/views.log flow/views.tcl

$(VIEWS_BUILD)/eco2/blonde_cfm.gds: $(STAMPS)/views-eco2
	@mkdir -p $(VIEWS_BUILD)/eco2/logs
	VIEWS_BUILD=$(VIEWS_BUILD)/eco2 FLOW_BUILD=$(BUILD)/eco2/flow VIEWS_CONSTRAINTS=$(BUILD)/eco2/flow/constraints \
	  $(OPENROAD) -log $(VIEWS_BUILD)/eco2/logs/views.log flow/views.tcl

# Each mode's SDC is read in a session with only the views and the kit, and
# the base's abstract is read back and two pins' antenna areas are compared
# with a count by hand on the bases of runs r16 to r18. The base's and eco2's
# GDS are then compared layer by layer. The comparison must fail on a copy of
# the base with one Activ shape added, and passes only where eco2 differs on
# Metal1 to Metal5 and Via1 to Via4 alone.
check-views: views
	for revision in base eco2; do \
	  for mode in func shift; do \
	    VIEWS_DIR=$(VIEWS_BUILD)/$$revision VIEWS_MODE=$$mode sta -no_init -no_splash -exit tests/views_sdc.tcl \
	      2>&1 | tee $(VIEWS_BUILD)/$$revision/logs/check_$$mode.log || exit 1; \
	  done; \
	done
	openroad -python -no_splash -exit tests/pin_antenna.py $(VIEWS_BUILD)/base/blonde_cfm.lef
	@mkdir -p $(VIEWS_BUILD)/gds
	$(PYTHON_EXE) tests/gds/add_shape.py $(VIEWS_BUILD)/base/blonde_cfm.gds $(VIEWS_BUILD)/gds/base_activ.gds
	if $(PYTHON_EXE) scripts/gds_layers.py $(VIEWS_BUILD)/base/blonde_cfm.gds $(VIEWS_BUILD)/gds/base_activ.gds \
	  --threads $(THREADS) > $(VIEWS_BUILD)/gds/base_activ.log; then \
	  echo "check-views: FAIL, the GDS comparison passed a copy with a shape added on Activ"; exit 1; fi
	grep -qx "gds_layers: FAIL, layers outside Metal1 to Metal5 and Via1 to Via4 differ: Activ.drawing (1/0)" \
	  $(VIEWS_BUILD)/gds/base_activ.log || { tail -3 $(VIEWS_BUILD)/gds/base_activ.log; \
	  echo "check-views: FAIL, the GDS comparison did not name Activ alone"; exit 1; }
	$(PYTHON_EXE) scripts/gds_layers.py $(VIEWS_BUILD)/base/blonde_cfm.gds $(VIEWS_BUILD)/eco2/blonde_cfm.gds \
	  --threads $(THREADS) | tee $(VIEWS_BUILD)/gds/base_eco2.log

# Continuous integration
test: test-model test-bench prove-window synth-timing timing test-floorplan test-early
	@echo "test: every step passed"

test-model:
	python3 tests/test_model.py

# Bench, coverage and mutants
test-bench:
	signoff run signoff/blonde_cfm.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/test-bench

# ECO 2's decoded stripe window against its registered form
# tests/formal/registered_window.py writes the eco2 input stage with both forms
# of the window level, and tests/formal/stripe_window.sby proves them equal by
# k-induction (task prove), reaches an open window before and after a width
# load (task reach), and must fail where the width may load in any cycle (task
# bad). The writer must refuse the base's input stage, which has no window.
FORMAL_BUILD := $(BUILD)/formal
.PHONY: prove-window
prove-window: $(BUILD)/eco2/src/patched
	rm -rf $(FORMAL_BUILD) && mkdir -p $(FORMAL_BUILD)
	if python3 tests/formal/registered_window.py rtl/cfm_input.sv $(FORMAL_BUILD)/refused.sv; then \
	  echo "prove-window: FAIL, the writer took the base's input stage"; exit 1; fi
	python3 tests/formal/registered_window.py $(BUILD)/eco2/src/rtl/cfm_input.sv $(FORMAL_BUILD)/cfm_input_both.sv
	cp tests/formal/stripe_window.sv tests/formal/stripe_window.sby $(FORMAL_BUILD)/
	cd $(FORMAL_BUILD) && timeout 900 sby -f stripe_window.sby > sby.log 2>&1; \
	  status=$$?; grep -E "summary|DONE" sby.log; \
	  if [ $$status -ne 0 ]; then echo "prove-window: FAIL, sby ended with status $$status"; exit 1; fi
	for task in prove reach bad; do \
	  test -f $(FORMAL_BUILD)/stripe_window_$$task/status || { echo "prove-window: FAIL, no status of task $$task"; exit 1; }; \
	done
	grep -q "^PASS" $(FORMAL_BUILD)/stripe_window_prove/status || { echo "prove-window: FAIL, the proof did not pass"; exit 1; }
	grep -q "^PASS" $(FORMAL_BUILD)/stripe_window_reach/status || { echo "prove-window: FAIL, a cover was not reached"; exit 1; }
	grep -q "^FAIL" $(FORMAL_BUILD)/stripe_window_bad/status || { echo "prove-window: FAIL, the bad environment was not caught"; exit 1; }
	@echo "prove-window: PASS, the decoded window equals the registered form in every reachable cycle"

# Floorplan and scan targets of the placed design
# The check must also fail on a copy with one spare untied, one removed and
# one spare tie high cut from its load.
test-floorplan: $(FLOW_BUILD)/3_place.odb
	openroad -python -no_splash -exit scripts/check_floorplan.py $(FLOW_BUILD)/3_place.odb --scan
	openroad -python -no_splash -exit tests/spares/break_spares.py $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/3_place_broken.odb
	openroad -python -no_splash -exit scripts/check_floorplan.py $(FLOW_BUILD)/3_place_broken.odb --scan \
	  > $(FLOW_BUILD)/check_floorplan_broken.log 2>&1; \
	  status=$$?; grep -E "^FAIL|passed" $(FLOW_BUILD)/check_floorplan_broken.log; \
	  if [ $$status -eq 0 ]; then echo "test-floorplan: FAIL, the check passed the broken copy"; exit 1; fi; \
	  grep -q "^FAIL spare count" $(FLOW_BUILD)/check_floorplan_broken.log \
	    || { echo "test-floorplan: FAIL, the removed spare was not caught"; exit 1; }; \
	  grep -q "^FAIL spare ties" $(FLOW_BUILD)/check_floorplan_broken.log \
	    || { echo "test-floorplan: FAIL, the untied input was not caught"; exit 1; }; \
	  grep -q "^FAIL spare tie reach" $(FLOW_BUILD)/check_floorplan_broken.log \
	    || { echo "test-floorplan: FAIL, the spare tie high without a load was not caught"; exit 1; }
	rm -f $(FLOW_BUILD)/3_place_broken.odb
	@echo "test-floorplan: PASS, and the broken copy failed as it must"

test-early: $(FLOW_BUILD)/3_place.odb
	signoff run signoff/blonde_cfm.toml --early $(FLOW_BUILD)/3_place.odb -j $(THREADS)

# Own checks on the final layout
# REVISION picks the layout and RTL of base, eco1 or eco2.
REVISION ?= base
REVISION_FLOW := $(if $(filter base,$(REVISION)),$(FLOW_BUILD),$(BUILD)/$(REVISION)/flow)
REVISION_RTL := $(if $(filter base,$(REVISION)),rtl,$(BUILD)/$(REVISION)/src/rtl)
CHECKS_BUILD := $(BUILD)/checks/$(REVISION)
.PHONY: check-scan check-x check-clock check-tm2 checks

checks: check-scan check-x check-clock check-tm2

check-scan: $(REVISION_FLOW)/6_final.odb
	python3 scripts/scan_shift.py $< --build $(CHECKS_BUILD)/scan

check-x:
	scripts/xcheck.sh $(CHECKS_BUILD)/xcheck $(REVISION_RTL)

# An ECO revision's constraints name the spares that its new registers took.
REVISION_SDC := $(if $(filter base,$(REVISION)),constraints,$(BUILD)/$(REVISION)/flow/constraints)/blonde_cfm_func.sdc

check-clock: $(REVISION_FLOW)/6_final.odb
	openroad -python -no_splash -exit scripts/clock_tree.py $< --build $(CHECKS_BUILD)/clock --threads $(THREADS) \
	  --sdc $(REVISION_SDC) --latency-limit 2.5

check-tm2: $(REVISION_FLOW)/6_final.gds
	@mkdir -p $(CHECKS_BUILD)/tm2
	$(PYTHON_EXE) scripts/tm2_spacing.py $< --report $(CHECKS_BUILD)/tm2/tm2_spacing.lyrdb

# Sign-off
# The base and both ECO revisions are built, and each revision's own checks
# and sign-off run; each revision's target fails at its end if any of them
# failed. SIGNOFF_ARGS adds options to every sign-off run, such as --record.
# The three revisions' targets can run side by side (make -j3 -k signoff).
SIGNOFF_ARGS ?=
REVISIONS := base eco1 eco2
.PHONY: $(addprefix signoff-,$(REVISIONS))

signoff: test-floorplan check-views $(addprefix signoff-,$(REVISIONS))
	@echo "signoff: every revision signed off and its own checks passed"

signoff-base: final final-timing
signoff-eco1: eco1
signoff-eco2: eco2

$(addprefix signoff-,$(REVISIONS)):
	status=0; \
	for check in check-scan check-x check-clock check-tm2; do \
	  $(MAKE) $$check REVISION=$(@:signoff-%=%) || status=1; \
	done; \
	signoff run signoff/blonde_cfm.toml -D variant=$(@:signoff-%=%) -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# Release runs
# Sign-off takes --release only in a run of its own, after the recorded run
# whose figures it compares, so each revision's goes to a folder of its own.
.PHONY: release $(addprefix release-,$(REVISIONS))
release: $(addprefix release-,$(REVISIONS))

$(addprefix release-,$(REVISIONS)):
	signoff run signoff/blonde_cfm.toml -D variant=$(@:release-%=%) -j $(THREADS) --release \
	  --out $(BUILD)/signoff/release-$(@:release-%=%)

# ECO revisions
include eco/eco.mk

clean:
	rm -rf $(SYNTH_BUILD) $(FLOW_BUILD) $(STAMPS) $(BUILD)/eco1 $(BUILD)/eco2 $(VIEWS_BUILD) $(BUILD)/checks
