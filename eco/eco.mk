# ECO revisions
# eco1 is ECO 1 on the routed base and eco2 is ECO 2 on eco1's result. Each
# patches a copy of the sources, synthesizes it as the base was synthesized,
# maps the changed cones onto the base's spare cells, and routes, repairs and
# streams the result without adding, removing or moving a cell, so that only
# Metal1 to Metal5 and their vias change. Both revisions are counted against
# the routed base. ECO_BASE may point at a saved copy of the base's flow
# folder, which holds 6_final.odb and, where the flow wrote it, scan_chains.csv.
# ECO1_PATCHES and ECO2_PATCHES may name trial patches in place of eco/.

ECO_BASE ?= $(FLOW_BUILD)
ECO_SOURCES := $(sort $(wildcard rtl/*.sv model/*.py tb/*.sv tests/*.py tests/*.sv tests/*.v tests/cases/*) \
  $(wildcard constraints/*.sdc)) design.json
ECO_SCRIPTS := eco/apply.py eco/spare_map.py eco/cells.py eco/cones.py eco/proof.py eco/session.tcl
ECO_ROUTE := eco/session.tcl eco/route.tcl eco/metal_spares.tcl flow/scan_procs.tcl flow/post_route.tcl flow/corners.tcl
ECO_REPAIR := $(ECO_ROUTE) eco/extract.tcl eco/repair.tcl
ECO_OPENROAD := openroad -no_splash -exit -threads $(THREADS)
ECO_PYTHON := openroad -python -no_splash -exit -threads $(THREADS)

.PHONY: eco1 eco2

# One revision
# $(1) is the revision, $(2) the folder of its base database and $(3) its patches.
define eco_revision
$(1)_BUILD := $(BUILD)/$(1)
$(1)_FLOW := $$($(1)_BUILD)/flow

$(1): $$($(1)_FLOW)/6_final.gds $$($(1)_FLOW)/reports/6_final/summary.txt $$($(1)_FLOW)/eco_count.json

$(STAMPS)/$(1)-src: $(ECO_SOURCES) $(3) eco/relocate.py FORCE ; $$(stamp)
$(STAMPS)/$(1)-synth: $$($(1)_BUILD)/src/patched flow/synth.tcl flow/ties.tcl eco/netlist_db.tcl FORCE ; $$(stamp)
$(STAMPS)/$(1)-apply: $(2)/6_final.odb $$($(1)_BUILD)/src/patched $$($(1)_BUILD)/synth/netlist.odb $(ECO_SCRIPTS) \
  flow/corners.tcl FORCE ; $$(stamp)
$(STAMPS)/$(1)-route: $$($(1)_FLOW)/6_1_eco.odb $(2)/6_final.odb eco/metal_route.tcl $(ECO_ROUTE) FORCE ; $$(stamp)
$(STAMPS)/$(1)-repair: $$($(1)_FLOW)/6_2_route.odb $$($(1)_BUILD)/src/patched $(ECO_REPAIR) eco/eco.mk FORCE ; $$(stamp)
$(STAMPS)/$(1)-final: $$($(1)_FLOW)/6_closed.odb eco/metal_finish.tcl FORCE ; $$(stamp)
$(STAMPS)/$(1)-gds: $$($(1)_FLOW)/6_final.def flow/gds.py FORCE ; $$(stamp)
$(STAMPS)/$(1)-timing: $$($(1)_FLOW)/6_final.odb eco/extract.tcl eco/session.tcl flow/post_route.tcl FORCE ; $$(stamp)
$(STAMPS)/$(1)-count: $(ECO_BASE)/6_final.odb $(2)/6_final.odb $$($(1)_FLOW)/6_final.odb eco/report.py FORCE ; $$(stamp)

# Patch a copy of the sources
# The copy's record holds the patched RTL's and constraints' hashes, so later
# stages rerun only when the patch changes them.
$$($(1)_BUILD)/src/patched: $(STAMPS)/$(1)-src
	rm -rf $$($(1)_BUILD)/src && mkdir -p $$($(1)_BUILD)/src
	cp -r rtl model tb tests constraints design.json $$($(1)_BUILD)/src/
	for patch in $(3); do patch -p1 --no-backup-if-mismatch -d $$($(1)_BUILD)/src < $$$$patch || exit 1; done
	python3 eco/relocate.py $$($(1)_BUILD)/src
	sha256sum $$($(1)_BUILD)/src/rtl/*.sv $$($(1)_BUILD)/src/constraints/*.sdc > $$@

# Synthesize the patched RTL as the base
$$($(1)_BUILD)/synth/netlist.odb: $(STAMPS)/$(1)-synth
	@mkdir -p $$($(1)_BUILD)/synth
	SYNTH_RTL=$$($(1)_BUILD)/src/rtl SYNTH_BUILD=$$($(1)_BUILD)/synth yosys -q -l $$($(1)_BUILD)/synth/synth.log -c flow/synth.tcl
	SYNTH_BUILD=$$($(1)_BUILD)/synth $(ECO_OPENROAD) -log $$($(1)_BUILD)/synth/ties.log flow/ties.tcl
	ECO_NETLIST=$$($(1)_BUILD)/synth/blonde_cfm.synth.v ECO_NETLIST_DB=$$@ \
	  $(ECO_OPENROAD) -log $$($(1)_BUILD)/synth/netlist_db.log eco/netlist_db.tcl

# Copy the changed cones into the routed database, place and route them
$$($(1)_FLOW)/6_1_eco.odb: $(STAMPS)/$(1)-apply
	@mkdir -p $$($(1)_FLOW)/logs
	ECO_CONSTRAINTS=$$($(1)_BUILD)/src/constraints $(ECO_PYTHON) eco/apply.py --base $(2)/6_final.odb \
	  --netlist $$($(1)_BUILD)/synth/netlist.odb --chains $(2)/scan_chains.csv --out $$($(1)_FLOW) --prefix $(1) \
	  2>&1 | tee $$($(1)_FLOW)/logs/6_1_eco.log

# Route the nets that the edit rewired
$$($(1)_FLOW)/6_2_route.odb: $(STAMPS)/$(1)-route
	ECO_CONSTRAINTS=$$($(1)_FLOW)/constraints ECO_IN=$$($(1)_FLOW)/6_1_eco.odb ECO_START=$(2)/6_final.odb ECO_OUT=$$@ \
	  ECO_REPORTS=$$($(1)_FLOW)/reports/6_2_route $(ECO_OPENROAD) -log $$($(1)_FLOW)/logs/6_2_route.log eco/metal_route.tcl

# Repair with free spares on wires extracted for each corner
# Each round extracts the last round's result as sign-off extracts it, in the
# functional mode, then in scan shift, then in the functional mode twice more,
# with the patched constraints as the edit wrote them, with the spares' names
# for the new registers. The last two rounds repair what the rounds' own
# rewiring left, such as a buffer that took a long net's loads past the
# fanout limit. Check rounds then repair only what misses a limit on the
# wires that the last routing left, and end at the first that changes
# nothing, at most three. The result takes the name that the finish stage
# reads.
$$($(1)_FLOW)/6_closed.odb: $(STAMPS)/$(1)-repair
	previous=$$($(1)_FLOW)/6_2_route.odb; \
	for round in 1_func 2_shift 3_func 4_func 5_check 6_check 7_check; do \
	  mode=$$$${round#*_}; check=0; \
	  if [ $$$$mode = check ]; then mode=func; check=1; fi; \
	  result=$$($(1)_FLOW)/6_3_$$$$round.odb; \
	  ECO_CONSTRAINTS=$$($(1)_FLOW)/constraints ECO_MODE=$$$$mode ECO_ODB=$$$$previous \
	    ECO_REPORTS=$$($(1)_FLOW)/reports/6_3_$$$${round}_extract \
	    $(ECO_OPENROAD) -log $$($(1)_FLOW)/logs/6_3_$$$${round}_extract.log eco/extract.tcl || exit 1; \
	  ECO_CONSTRAINTS=$$($(1)_FLOW)/constraints ECO_MODE=$$$$mode ECO_CHECK=$$$$check ECO_IN=$$$$previous \
	    ECO_OUT=$$$$result ECO_SPEF_DIR=$$($(1)_FLOW)/reports/6_3_$$$${round}_extract \
	    ECO_REPORTS=$$($(1)_FLOW)/reports/6_3_$$$$round \
	    $(ECO_OPENROAD) -log $$($(1)_FLOW)/logs/6_3_$$$$round.log eco/repair.tcl || exit 1; \
	  previous=$$$$result; \
	  if [ $$$$check = 1 ] && [ "$$$$(cat $$($(1)_FLOW)/reports/6_3_$$$$round/edits.txt)" = 0 ]; then break; fi; \
	  if [ $$$$round = 7_check ]; then echo "$(1): the last check round still made edits"; fi; \
	done; \
	cp $$$$previous $$@

# Write the database, DEF and netlist, keeping the base's fill
$$($(1)_FLOW)/6_final.odb $$($(1)_FLOW)/6_final.def $$($(1)_FLOW)/6_final.v &: $(STAMPS)/$(1)-final
	FLOW_BUILD=$$($(1)_FLOW) $(ECO_OPENROAD) -log $$($(1)_FLOW)/logs/6_5_finish.log eco/metal_finish.tcl

$$($(1)_FLOW)/6_final.gds: $(STAMPS)/$(1)-gds
	$$(PYTHON_EXE) flow/gds.py $$($(1)_FLOW)/6_final.def $$@ 2>&1 | tee $$($(1)_FLOW)/logs/6_6_gds.log

# Time the final layout at each corner in both modes
$$($(1)_FLOW)/reports/6_final/summary.txt: $(STAMPS)/$(1)-timing
	for mode in func shift; do \
	  ECO_CONSTRAINTS=$$($(1)_FLOW)/constraints ECO_MODE=$$$$mode ECO_ODB=$$($(1)_FLOW)/6_final.odb \
	    ECO_REPORTS=$$($(1)_FLOW)/reports/6_final/$$$$mode \
	    $(ECO_OPENROAD) -log $$($(1)_FLOW)/logs/6_final_$$$$mode.log eco/extract.tcl || exit 1; \
	done
	cat $$($(1)_FLOW)/reports/6_final/func/summary.txt $$($(1)_FLOW)/reports/6_final/shift/summary.txt > $$@

# Count the cells added, removed, resized and moved against the routed base,
# and the spares used and left
$$($(1)_FLOW)/eco_count.json: $(STAMPS)/$(1)-count
	$(ECO_PYTHON) eco/report.py $(ECO_BASE)/6_final.odb $$($(1)_FLOW)/6_final.odb \
	  $(if $(filter-out $(ECO_BASE),$(2)),--previous $(2)/6_final.odb) --report $$@ \
	  2>&1 | tee $$($(1)_FLOW)/logs/6_7_count.log
endef

ECO1_PATCHES ?= eco/eco1.patch
ECO2_PATCHES ?= $(ECO1_PATCHES) eco/eco2.patch
$(eval $(call eco_revision,eco1,$(ECO_BASE),$(ECO1_PATCHES)))
$(eval $(call eco_revision,eco2,$(BUILD)/eco1/flow,$(ECO2_PATCHES)))
