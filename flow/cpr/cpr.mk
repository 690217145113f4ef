TOP_BUILD = $(BUILD)/cpr
TOP_ORFS = $(TOP_BUILD)/orfs
TOP_RESULTS = $(TOP_ORFS)/results/asap7/cpr/base
TOP_THREADS ?= $(or $(NUM_CORES),6)
CPR_TOP_NETLIST ?= $(abspath $(TOP_BUILD)/synth/cpr.v)

TOP_ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/cpr/config.mk) WORK_HOME=$(abspath $(TOP_ORFS)) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOP_THREADS) CPR_TOP_NETLIST=$(CPR_TOP_NETLIST) CPR_TOP_BUILD=$(abspath $(TOP_BUILD)) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"

TOP_VT ?= LVT RVT
TOP_SYNTH_FILES = $(filter-out rtl/cpr_pkg.sv rtl/cpr_rotator.sv rtl/cpr_slicer.sv rtl/cpr_detector.sv,$(wildcard rtl/*.sv))
TILE_LEF ?= $(abspath $(BUILD)/cpr_tile/views/cpr_tile.lef)
TILE_SLOW_LIB ?= $(abspath $(BUILD)/cpr_tile/views/cpr_tile_ss.lib)
TILE_FAST_LIB ?= $(abspath $(BUILD)/cpr_tile/views/cpr_tile_ff.lib)
TOP_MACRO_LIBS = $(TILE_SLOW_LIB) $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_128x64.lib
# The reset synchronizers need the kit's only flop with an asynchronous reset.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DHL* DLL* SDF* ICG*
TOP_HOOKS = geometry macros pins regions channels pdn scan_swap input_registers settings_registers scan_stitch global_place place_repair parasitics
TOP_FLOW = flow/cpr/config.mk $(TOP_HOOKS:%=flow/cpr/%.tcl) flow/scripts/spares.tcl constraints/cpr_func.sdc

# Each stage reruns when the checksum of its inputs changes, not their dates. A stamp holds the
# checksums of its stage, so the next stage sees a change upstream as new content. It holds no
# paths, so that a checkout elsewhere that reads the same build sees the same stamps.
define content_sum
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^) $(1); echo "period $(LAYOUT_PERIOD)"; } > $@.files
	@cut -d' ' -f1 $@.files > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new $@.files
endef

.PHONY: synth-top floorplan-top place-top placed-def-top cts-top FORCE
FORCE:

synth-top: $(TOP_BUILD)/synth.stamp
floorplan-top: $(TOP_BUILD)/floorplan.stamp
place-top: $(TOP_BUILD)/place.stamp $(TOP_BUILD)/placed.def
placed-def-top: $(TOP_BUILD)/placed.def

# SYNTHESIS
$(TOP_BUILD)/synth.sum: FORCE
	$(call content_sum,rtl/cpr_pkg.sv $(TOP_SYNTH_FILES) tools/synth.tcl constraints/cpr_func.sdc $(TOP_MACRO_LIBS))

$(TOP_BUILD)/synth.stamp: $(TOP_BUILD)/synth.sum
	@mkdir -p $(TOP_BUILD)/synth
	CORE_PERIOD=$(LAYOUT_PERIOD) SYNTH_TOP=cpr SYNTH_FILES="$(TOP_SYNTH_FILES)" SYNTH_SDC=constraints/cpr_func.sdc \
	SYNTH_NETLIST=$(CPR_TOP_NETLIST) SYNTH_REPORTS=$(TOP_BUILD)/synth SYNTH_VT="$(TOP_VT)" \
	SYNTH_LIB_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	SYNTH_BLACKBOXES=cpr_tile SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" SYNTH_DONT_USE="$(TOP_DONT_USE)" \
	SYNTH_THREADS=$(TOP_THREADS) $(SYNTHESIZE) > $(TOP_BUILD)/synth/synth.log 2>&1 \
	|| { tail -20 $(TOP_BUILD)/synth/synth.log; exit 1; }
	@cat $(TOP_BUILD)/synth/counts.txt
	@cp $< $@

# MACRO ABSTRACTS
REGFILE_LEF = $(TOP_BUILD)/macros/fakeregfile_128x64.lef

$(REGFILE_LEF): flow/cpr/regfile_lef.py $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
	@mkdir -p $(@D)
	python3 $^ $@

# FLOORPLAN
$(TOP_BUILD)/outline.mk: $(TOP_BUILD)/synth.stamp flow/cpr/outline.tcl flow/cpr/geometry.tcl flow/cpr/config.mk $(REGFILE_LEF)
	$(TOP_ORFS_MAKE) synth
	OUTLINE_NETLIST=$(CPR_TOP_NETLIST) OUTLINE_FILE=$(abspath $@) OUTLINE_REPORT=$(abspath $(TOP_BUILD)/outline.txt) \
	$(TOP_ORFS_MAKE) RUN_SCRIPT=$(abspath flow/cpr/outline.tcl) run > $(TOP_BUILD)/outline.log 2>&1 || \
	{ tail -20 $(TOP_BUILD)/outline.log; exit 1; }
	@cat $(TOP_BUILD)/outline.txt

$(TOP_BUILD)/floorplan.sum: $(TOP_BUILD)/synth.stamp $(TOP_BUILD)/outline.mk $(REGFILE_LEF) FORCE
	$(call content_sum,$(TOP_FLOW) $(CPR_TOP_NETLIST) $(TILE_LEF) $(TILE_FAST_LIB) $(REGFILE_LEF))

$(TOP_BUILD)/floorplan.stamp: $(TOP_BUILD)/floorplan.sum
	$(TOP_ORFS_MAKE) synth
	$(TOP_ORFS_MAKE) do-floorplan
	$(TOP_ORFS_MAKE) 2_floorplan.odb.def
	@cp $< $@

# PLACEMENT
$(TOP_BUILD)/place.sum: $(TOP_BUILD)/floorplan.stamp FORCE
	$(call content_sum,$(TOP_FLOW))

$(TOP_BUILD)/place.stamp: $(TOP_BUILD)/place.sum
	$(TOP_ORFS_MAKE) do-place
	$(TOP_ORFS_MAKE) 3_place.odb.def
	@cp $< $@

# The early sign-off run reads the placed DEF from a fixed place.
$(TOP_BUILD)/placed.def: $(TOP_BUILD)/place.stamp
	cp $(TOP_RESULTS)/3_place.odb.def $@

# CLOCK TREE
$(TOP_BUILD)/cts.sum: $(TOP_BUILD)/place.stamp FORCE
	$(call content_sum,flow/cpr/post_cts.tcl flow/cpr/cts_setup.tcl flow/cpr/hold_targets.tcl flow/cpr/geometry.tcl flow/cpr/config.mk)

$(TOP_BUILD)/cts.stamp: $(TOP_BUILD)/cts.sum
	$(TOP_ORFS_MAKE) do-cts
	@cp $< $@

cts-top: $(TOP_BUILD)/cts.txt

$(TOP_BUILD)/cts.txt: $(TOP_BUILD)/cts.stamp flow/cpr/report.tcl
	REPORT_STAGE=4_cts REPORT_FILE=$(abspath $@) $(TOP_ORFS_MAKE) RUN_SCRIPT=$(abspath flow/cpr/report.tcl) run > $(TOP_BUILD)/report_cts.log 2>&1 || \
	{ tail -20 $(TOP_BUILD)/report_cts.log; exit 1; }

# GLOBAL ROUTE
.PHONY: grt-top
grt-top: $(TOP_BUILD)/grt.stamp

$(TOP_BUILD)/grt.sum: $(TOP_BUILD)/cts.stamp FORCE
	$(call content_sum,flow/cpr/global_route.tcl flow/cpr/config.mk)

$(TOP_BUILD)/grt.stamp: $(TOP_BUILD)/grt.sum
	$(TOP_ORFS_MAKE) do-grt
	@cp $< $@

# DETAILED ROUTE
.PHONY: route-top
route-top: $(TOP_BUILD)/route.stamp

$(TOP_BUILD)/route.sum: $(TOP_BUILD)/grt.stamp FORCE
	$(call content_sum,flow/cpr/route_repair.tcl)

$(TOP_BUILD)/route.stamp: $(TOP_BUILD)/route.sum
	$(TOP_ORFS_MAKE) POST_DETAIL_ROUTE_TCL=$(abspath flow/cpr/route_repair.tcl) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(TOP_ORFS_MAKE) 5_2_route.odb.def
	cp $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/5_route_routed.odb
	@cp $< $@

# ECO
# The last timing misses and the reset port's buffer are mended on the routed database, which the
# stage reads from its own copy and writes back as the routed result.
.PHONY: eco-top
eco-top: $(TOP_BUILD)/eco.stamp

$(TOP_BUILD)/eco.sum: $(TOP_BUILD)/route.stamp FORCE
	$(call content_sum,flow/cpr/eco.tcl flow/cpr/hold_targets.tcl flow/scripts/extract.tcl flow/cpr/config.mk)

$(TOP_BUILD)/eco.stamp: $(TOP_BUILD)/eco.sum
	$(TOP_ORFS_MAKE) RUN_SCRIPT=$(abspath flow/cpr/eco.tcl) RUN_LOG_NAME_STEM=5_4_eco run > $(TOP_BUILD)/eco.log 2>&1 || \
	{ tail -20 $(TOP_BUILD)/eco.log; exit 1; }
	grep "^eco:" $(TOP_BUILD)/eco.log
	@cp $< $@

# The reset group of the stage on a case that reaches it: the loads of the reset port's buffer
# moved onto the port itself, in a session that writes nothing back.
.PHONY: eco-reset-case
eco-reset-case: $(TOP_BUILD)/route.stamp
	$(TOP_ORFS_MAKE) RUN_SCRIPT=$(abspath tests/faults/reset_port_loads.tcl) RUN_LOG_NAME_STEM=reset_port_loads run \
	> $(TOP_BUILD)/reset_port_case.log 2>&1 || { tail -20 $(TOP_BUILD)/reset_port_case.log; exit 1; }
	grep "^eco:\|^reset_port_loads:" $(TOP_BUILD)/reset_port_case.log

# FINISH
# Fill, the final DEF and the merged GDS. Sign-off takes the flow's own final DEF, written before
# extraction.
.PHONY: final-top
final-top: $(TOP_BUILD)/final.stamp

TILE_GDS ?= $(abspath $(BUILD)/cpr_tile/final/cpr_tile.gds)

$(TOP_BUILD)/final.sum: $(TOP_BUILD)/eco.stamp FORCE
	$(call content_sum,flow/cpr/final.mk flow/cpr/final_report.tcl $(TILE_GDS))

$(TOP_BUILD)/final.stamp: $(TOP_BUILD)/final.sum
	$(TOP_ORFS_MAKE) DESIGN_CONFIG=$(abspath flow/cpr/final.mk) TILE_GDS=$(TILE_GDS) do-finish do-gds
	mkdir -p $(TOP_BUILD)/final
	cp $(TOP_RESULTS)/6_final.def $(TOP_BUILD)/final/cpr.def
	cp $(TOP_RESULTS)/6_final.gds $(TOP_BUILD)/final/cpr.gds
	PICTURE_DEF=$(abspath $(TOP_BUILD)/final/cpr.def) PICTURE_FILE=$(abspath $(TOP_BUILD)/final/cpr.png) QT_QPA_PLATFORM=offscreen \
	$(TOP_ORFS_MAKE) OPENROAD_EXE=$(shell command -v openroad) RUN_SCRIPT=$(abspath flow/cpr/picture.tcl) run > $(TOP_BUILD)/final/picture.log 2>&1 || \
	{ tail -20 $(TOP_BUILD)/final/picture.log; exit 1; }
	@cp $< $@

# VIEWS
# The block's abstract and one Liberty view a corner, each corner in a session of its own, from the
# final database and its extracted wires.
.PHONY: views-top
views-top: $(TOP_BUILD)/views.stamp

TOP_VIEWS = $(TOP_BUILD)/views
TOP_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
TOP_MEMORY_LIBS = $(TOP_NLDM)/fakeregfile_128x64.lib $(TOP_NLDM)/fakeram7_128x64.lib
top_corner_libs = $(foreach group,AO OA INVBUF SIMPLE SEQ,$(foreach flavour,RVT LVT SLVT,\
	$(wildcard $(TOP_NLDM)/asap7sc7p5t_$(group)_$(flavour)_$(1)_*.lib*)))

$(TOP_BUILD)/views.sum: $(TOP_BUILD)/final.stamp FORCE
	$(call content_sum,flow/cpr/views.tcl constraints/cpr_func.sdc $(TILE_SLOW_LIB) $(TILE_FAST_LIB))

$(TOP_BUILD)/views.stamp: $(TOP_BUILD)/views.sum
	mkdir -p $(TOP_VIEWS)
	$(call top_view,ss,$(call top_corner_libs,SS) $(TILE_SLOW_LIB))
	$(call top_view,ff,$(call top_corner_libs,FF) $(TILE_FAST_LIB))
	$(call top_view,tt,$(call top_corner_libs,TT) $(TILE_VIEWS)/cpr_tile_tt.lib)
	ls -l $(TOP_VIEWS)/cpr.lef $(TOP_VIEWS)/cpr_ss.lib $(TOP_VIEWS)/cpr_ff.lib $(TOP_VIEWS)/cpr_tt.lib
	@cp $< $@

define top_view
	CORE_PERIOD=$(LAYOUT_PERIOD) TOP_VIEWS_CORNER=$(1) TOP_VIEWS_DIR=$(abspath $(TOP_VIEWS)) TOP_VIEWS_SDC=$(abspath constraints/cpr_func.sdc) \
	TOP_VIEWS_LIBS="$(2) $(TOP_MEMORY_LIBS)" $(TOP_ORFS_MAKE) RUN_SCRIPT=$(abspath flow/cpr/views.tcl) \
	RUN_LOG_NAME_STEM=views_$(1) run > $(TOP_VIEWS)/views_$(1).log 2>&1 || { tail -20 $(TOP_VIEWS)/views_$(1).log; exit 1; }
endef

# REPORTS
$(TOP_BUILD)/place.txt: $(TOP_BUILD)/place.stamp flow/cpr/report.tcl
	REPORT_STAGE=3_place REPORT_FILE=$(abspath $@) $(TOP_ORFS_MAKE) RUN_SCRIPT=$(abspath flow/cpr/report.tcl) run > $(TOP_BUILD)/report.log 2>&1 || \
	{ tail -20 $(TOP_BUILD)/report.log; exit 1; }

$(TOP_BUILD)/place.png: $(TOP_BUILD)/place.stamp flow/cpr/picture.tcl
	PICTURE_DEF=$(abspath $(TOP_RESULTS)/3_place.odb.def) PICTURE_FILE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	$(TOP_ORFS_MAKE) OPENROAD_EXE=$(shell command -v openroad) RUN_SCRIPT=$(abspath flow/cpr/picture.tcl) run > $(TOP_BUILD)/picture.log 2>&1

# PIN ACCESS
.PHONY: pin-access-top
pin-access-top: $(TOP_BUILD)/place.stamp
	REPORT_STAGE=3_place $(TOP_ORFS_MAKE) RUN_SCRIPT=$(abspath flow/cpr/pin_access.tcl) run

# FLOORPLAN CHECK
.PHONY: check-floorplan check-floorplan-tile check-floorplan-top check-floorplan-top-fault
check-floorplan: check-floorplan-tile check-floorplan-top check-floorplan-top-fault

check-floorplan-tile:
	CHECK_DEF=$(abspath $(TILE_BUILD)/placed.def) $(TILE_ORFS) RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) run

check-floorplan-top: $(TOP_BUILD)/place.stamp
	CHECK_DEF=$(abspath $(TOP_RESULTS)/3_place.odb.def) $(TOP_ORFS_MAKE) RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) run

# The check must fail on the fixture's faults.
check-floorplan-top-fault: $(TOP_BUILD)/place.stamp
	! CHECK_DEF=$(abspath $(TOP_RESULTS)/3_place.odb.def) CHECK_FAULT=$(abspath tests/fixtures/misplaced_top.tcl) \
	$(TOP_ORFS_MAKE) RUN_SCRIPT=$(abspath scripts/check_floorplan.tcl) run
