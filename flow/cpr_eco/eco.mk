# FUNCTIONAL ECO ON THE FINAL TOP
# The released base stays as it is. The patch (ECO_PATCH, given on the command line) is applied to
# a copy of the sources, the copy is synthesized with the base flow's script and settings, and the
# layout stage edits the base's final top database in a flow variant of its own. Release 1.2 was
# made so from release 1.1 (doc/eco.rst).
ECO_BUILD = $(BUILD)/cpr_eco
ECO_SRC = $(ECO_BUILD)/src
# Release 2.1 was the read-clear of the STATUS counts (eco/status_clear.patch) on release 2.0's final
# top. Release 3.0 has it in the source, so no change is given by default.
ECO_PATCH ?=
ECO_COPIED = rtl macros model tb tests designs doc tools constraints scripts Makefile
ECO_NETLIST = $(abspath $(ECO_BUILD)/synth/cpr.v)
ECO_RESULTS = $(TOP_ORFS)/results/asap7/cpr/eco
ECO_ORFS_MAKE = $(TOP_ORFS_MAKE) FLOW_VARIANT=eco
ECO_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef) $(TILE_LEF) $(REGFILE_LEF) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef
ECO_LIBS = $(foreach group,AO OA INVBUF SIMPLE,$(foreach flavour,RVT LVT SLVT,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib*)))

.PHONY: eco-src eco-synth eco-cones eco-edits eco-layout final-eco views-eco eco-test eco-unit-tests eco-bench

eco-src: $(ECO_BUILD)/src.stamp
eco-synth: $(ECO_BUILD)/synth.stamp
eco-cones: $(ECO_BUILD)/cones.tcl
eco-edits: $(ECO_EDITS)
eco-layout: $(ECO_BUILD)/eco.stamp
final-eco: $(ECO_BUILD)/final.stamp
views-eco: $(ECO_BUILD)/views.stamp

# PATCHED COPY
# The copy's design description names its own files, so that sign-off reads the patched sources.
$(ECO_BUILD)/src.sum: FORCE
	$(call content_sum,$(ECO_PATCH) flow/cpr_eco/design.py $(shell find $(filter-out Makefile,$(ECO_COPIED)) -type f | sort) Makefile)

$(ECO_BUILD)/src.stamp: $(ECO_BUILD)/src.sum
	@test -n "$(ECO_PATCH)" || { echo "eco: give the change as ECO_PATCH=FILE"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH)
	python3 flow/cpr_eco/design.py $(ECO_SRC)/designs/cpr.json $(ECO_SRC) $(ECO_SRC)/designs/cpr_eco.json
	@cp $< $@

# SYNTHESIS
# The same script and settings as the base top, run inside the copy, with the constraints of
# the base and a shorter aim for the cones (constraints/cpr_eco_synth.sdc).
$(ECO_BUILD)/synth.sum: $(ECO_BUILD)/src.stamp FORCE
	$(call content_sum,$(ECO_BUILD)/src.stamp $(TOP_MACRO_LIBS) constraints/cpr_func.sdc constraints/cpr_eco_synth.sdc)

$(ECO_BUILD)/synth.stamp: $(ECO_BUILD)/synth.sum
	@mkdir -p $(ECO_BUILD)/synth
	cat constraints/cpr_func.sdc constraints/cpr_eco_synth.sdc > $(ECO_BUILD)/synth/cpr_eco.sdc
	cd $(ECO_SRC) && SYNTH_TOP=cpr SYNTH_FILES="$(TOP_SYNTH_FILES)" SYNTH_SDC=$(abspath $(ECO_BUILD)/synth/cpr_eco.sdc) \
	SYNTH_NETLIST=$(ECO_NETLIST) SYNTH_REPORTS=$(abspath $(ECO_BUILD)/synth) SYNTH_VT="$(TOP_VT)" \
	SYNTH_LIB_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	SYNTH_BLACKBOXES=cpr_tile SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" SYNTH_DONT_USE="$(TOP_DONT_USE)" \
	SYNTH_THREADS=$(TOP_THREADS) $(SYNTHESIZE) > $(abspath $(ECO_BUILD)/synth/synth.log) 2>&1 \
	|| { tail -20 $(ECO_BUILD)/synth/synth.log; exit 1; }
	@cat $(ECO_BUILD)/synth/counts.txt
	@cp $< $@

# CONES
# The registers and ends whose fan-in differs from the base's synthesized netlist, and the
# cells of their cones in the new one, down to the nets that the final layout already has.
$(ECO_BUILD)/cones.tcl: $(ECO_BUILD)/synth.stamp $(TOP_BUILD)/synth.stamp $(TOP_BUILD)/final.stamp flow/cpr_eco/cones.py
	python3 flow/cpr_eco/cones.py $(CPR_TOP_NETLIST) $(ECO_NETLIST) --layout $(TOP_RESULTS)/6_final.v \
	  --lef $(ECO_LEFS) --lib $(ECO_LIBS) \
	  --out $@ --report $(ECO_BUILD)/cones.txt

# SPARE MAP
# A metal-only change (ECO_METAL_ONLY=1, the default) is mapped onto the spare cells of the final
# layout: the edits connect spares and move the changed ends, and nothing else changes. With 0 the
# cones are copied in as new cells, as for release 1.2.
ECO_METAL_ONLY ?= 1
ECO_EDITS = $(ECO_BUILD)/edits.tcl

# The tiles cover M1 to M6, and a change whose signal must reach the row channel from the north
# strip crosses the upper row on M7, as the top's own buses do. Kept below M6 on a path round the
# array, the read-clear change left 33 router violations in the row channel (doc/eco.rst).
ECO_CROSSED_BLOCKS ?= cpr_tile
export ECO_ROUTING_LAYERS ?= M2-M7

SPARE_MAP = python3 flow/cpr_eco/spare_map.py $(CPR_TOP_NETLIST) $(ECO_NETLIST) --layout $(TOP_RESULTS)/6_final.v \
	  --def $(TOP_BUILD)/final/cpr.def --spares $(TOP_RESULTS)/spares.tsv --lef $(ECO_LEFS) --lib $(ECO_LIBS) \
	  --out $(ECO_EDITS) --taken $(ECO_BUILD)/reports/taken_spares.tsv --report $(ECO_BUILD)/reports/spare_map.txt \
	  --cross $(ECO_CROSSED_BLOCKS)

# The changed ends first, then their setup slack in the start layout, then the map.
$(ECO_BUILD)/ends.txt: $(ECO_BUILD)/synth.stamp $(TOP_BUILD)/synth.stamp $(TOP_BUILD)/final.stamp flow/cpr_eco/spare_map.py flow/cpr_eco/cones.py
	mkdir -p $(ECO_BUILD)/reports
	$(SPARE_MAP) --ends $@

$(ECO_BUILD)/slack.txt: $(ECO_BUILD)/ends.txt flow/cpr_eco/end_slack.tcl
	ECO_ENDS=$(abspath $<) ECO_SLACK=$(abspath $@) $(TOP_ORFS_MAKE) RUN_SCRIPT=$(abspath flow/cpr_eco/end_slack.tcl) \
	RUN_LOG_NAME_STEM=eco_end_slack run > $(ECO_BUILD)/slack.log 2>&1 || { tail -20 $(ECO_BUILD)/slack.log; exit 1; }

$(ECO_EDITS): $(ECO_BUILD)/slack.txt
	$(SPARE_MAP) --slack $<

# LAYOUT STAGE
# Starts from the base's final database and writes the variant's routed database.
ifeq ($(ECO_METAL_ONLY),1)
ECO_STAGE_INPUT = $(ECO_EDITS)
ECO_STAGE_SCRIPT = flow/cpr_eco/spares.tcl
else
ECO_STAGE_INPUT = $(ECO_BUILD)/cones.tcl
ECO_STAGE_SCRIPT = flow/cpr_eco/eco.tcl
endif

$(ECO_BUILD)/eco.sum: $(ECO_STAGE_INPUT) $(TOP_BUILD)/final.stamp FORCE
	$(call content_sum,$(ECO_STAGE_INPUT) $(TOP_RESULTS)/6_final.odb $(ECO_STAGE_SCRIPT) $(ROUTER_HOOKS) flow/cpr/hold_targets.tcl flow/cpr/config.mk)

$(ECO_BUILD)/eco.stamp: $(ECO_BUILD)/eco.sum
	mkdir -p $(ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/5_start.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_start.sdc
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	ECO_CONES=$(abspath $(ECO_BUILD)/cones.tcl) ECO_EDITS=$(abspath $(ECO_EDITS)) ECO_REPORTS=$(abspath $(ECO_BUILD)/reports) \
	$(ECO_ORFS_MAKE) RUN_SCRIPT=$(abspath $(ECO_STAGE_SCRIPT)) RUN_LOG_NAME_STEM=5_5_functional_eco run \
	> $(ECO_BUILD)/eco.log 2>&1 || { tail -30 $(ECO_BUILD)/eco.log; exit 1; }
	grep "^eco:" $(ECO_BUILD)/eco.log
	@cp $< $@

# FINISH
$(ECO_BUILD)/final.sum: $(ECO_BUILD)/eco.stamp FORCE
	$(call content_sum,$(ECO_BUILD)/eco.stamp flow/cpr/final.mk flow/cpr/final_report.tcl $(TILE_GDS))

$(ECO_BUILD)/final.stamp: $(ECO_BUILD)/final.sum
	$(ECO_ORFS_MAKE) DESIGN_CONFIG=$(abspath flow/cpr/final.mk) TILE_GDS=$(TILE_GDS) do-finish do-gds
	mkdir -p $(ECO_BUILD)/final
	cp $(ECO_RESULTS)/6_final.def $(ECO_BUILD)/final/cpr.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_BUILD)/final/cpr.gds
	PICTURE_DEF=$(abspath $(ECO_BUILD)/final/cpr.def) PICTURE_FILE=$(abspath $(ECO_BUILD)/final/cpr.png) QT_QPA_PLATFORM=offscreen \
	$(ECO_ORFS_MAKE) OPENROAD_EXE=$(shell command -v openroad) RUN_SCRIPT=$(abspath flow/cpr/picture.tcl) run > $(ECO_BUILD)/final/picture.log 2>&1 || \
	{ tail -20 $(ECO_BUILD)/final/picture.log; exit 1; }
	@cp $< $@

# VIEWS
ECO_VIEWS = $(ECO_BUILD)/views

$(ECO_BUILD)/views.sum: $(ECO_BUILD)/final.stamp FORCE
	$(call content_sum,$(ECO_BUILD)/final.stamp flow/cpr/views.tcl constraints/cpr_func.sdc $(TILE_SLOW_LIB) $(TILE_FAST_LIB))

$(ECO_BUILD)/views.stamp: $(ECO_BUILD)/views.sum
	mkdir -p $(ECO_VIEWS)
	$(call eco_view,ss,$(call top_corner_libs,SS) $(TILE_SLOW_LIB))
	$(call eco_view,ff,$(call top_corner_libs,FF) $(TILE_FAST_LIB))
	$(call eco_view,tt,$(call top_corner_libs,TT) $(TILE_VIEWS)/cpr_tile_tt.lib)
	ls -l $(ECO_VIEWS)/cpr.lef $(ECO_VIEWS)/cpr_ss.lib $(ECO_VIEWS)/cpr_ff.lib $(ECO_VIEWS)/cpr_tt.lib
	@cp $< $@

define eco_view
	TOP_VIEWS_CORNER=$(1) TOP_VIEWS_DIR=$(abspath $(ECO_VIEWS)) TOP_VIEWS_SDC=$(abspath constraints/cpr_func.sdc) \
	TOP_VIEWS_LIBS="$(2) $(TOP_MEMORY_LIBS)" $(ECO_ORFS_MAKE) RUN_SCRIPT=$(abspath flow/cpr/views.tcl) \
	RUN_LOG_NAME_STEM=views_$(1) run > $(ECO_VIEWS)/views_$(1).log 2>&1 || { tail -20 $(ECO_VIEWS)/views_$(1).log; exit 1; }
endef

# TESTS OF THE PATCHED COPY
# The model's tests, the unit benches and the top-level bench, run inside the copy.
eco-test: eco-src
	$(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=$(abspath $(ECO_BUILD)/test) test

eco-unit-tests: eco-src
	$(MAKE) --no-print-directory -C $(ECO_SRC) unit-tests UNIT_BENCHES="checker status"

# The patched copy's design and bench, as sign-off judges them, while the layout is still to come.
.PHONY: eco-function
eco-function: eco-src
	signoff run signoff/cpr_eco.toml --only design,bench --out $(BUILD)/signoff/cpr_eco_function -j 3

eco-bench: eco-src
	$(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=$(abspath $(ECO_BUILD)/test) bench

# OWN CHECKS ON THE ECO'D TOP
# The same scripts as for the base top, pointed at the variant's results and writing into folders
# of their own. The floorplan is the base's, which the ECO keeps. Loop latency is measured by
# the patched copy's bench.
ECO_OWN = scan-shift-top reset-4state-netlist gated-flops-top slvt-share-top slvt-share-block utilization-top \
	flat-timing flat-clock flat-budgets power
ECO_OWN_SETTINGS = TOP_RESULTS=$(abspath $(ECO_RESULTS)) TOP_FLOORPLAN_DATABASE=$(abspath $(TOP_RESULTS))/2_floorplan.odb \
	CHECKS_DIR=$(ECO_BUILD)/checks FLAT_DIR=$(ECO_BUILD)/flat POWER_DIR=$(ECO_BUILD)/power \
	TOP_SYNTH_NETLIST=$(abspath $(ECO_RESULTS))/6_final.v

.PHONY: eco-checks
eco-checks:
	@failed=0; \
	for target in $(ECO_OWN); do \
	  $(MAKE) --no-print-directory $$target $(ECO_OWN_SETTINGS) || { echo "eco-checks: $$target failed"; failed=1; }; \
	done; \
	$(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=$(abspath $(ECO_BUILD)/test) loop-latency || { echo "eco-checks: loop-latency failed"; failed=1; }; \
	exit $$failed

# MASKS
# The routing layers whose shapes the ECO changed against the start layout, and a failure where a
# held one changed (the same held layers as signoff/cpr_eco.toml). The rerouted nets feed the
# picture.
ECO_HELD_LAYERS = M8 M9 V7 V8 V9 Pad

.PHONY: eco-layers
eco-layers: $(ECO_BUILD)/final.stamp
	python3 flow/cpr_eco/layers.py $(TOP_BUILD)/final/cpr.def $(ECO_BUILD)/final/cpr.def \
	  --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --held $(ECO_HELD_LAYERS) \
	  --report $(ECO_BUILD)/reports/layers.txt --nets-out $(ECO_BUILD)/reports/rerouted.txt

# PICTURE
# The taken spares (red) and the rerouted nets (blue) among the start cells round the pilot
# checker, committed in doc/images.
.PHONY: eco-picture
eco-picture: eco-layers
	grep -v '^#' $(ECO_BUILD)/reports/taken_spares.tsv | cut -f1 > $(ECO_BUILD)/reports/taken.txt
	$(PYTHON_EXE) flow/cpr_eco/picture.py $(ECO_BUILD)/final/cpr.def $(ECO_BUILD)/reports/taken.txt --lef $(ECO_LEFS) \
	  --nets $(ECO_BUILD)/reports/rerouted.txt --window 130 80 220 200 --out doc/images/cpr_eco_spares.png
