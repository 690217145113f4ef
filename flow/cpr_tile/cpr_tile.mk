TILE_BUILD := $(BUILD)/cpr_tile
TILE_SYNTH := $(TILE_BUILD)/synth
TILE_WORK := $(TILE_BUILD)/orfs
TILE_RESULTS := $(TILE_WORK)/results/asap7/cpr_tile/base
TILE_VIEWS := $(TILE_BUILD)/views
TILE_THREADS ?= 6
TILE_VT ?= RVT LVT SLVT

TILE_RTL := rtl/cpr_clock_gate.sv rtl/cpr_rotator.sv rtl/cpr_slicer.sv rtl/cpr_detector.sv rtl/cpr_tile.sv
TILE_SDC := constraints/cpr_tile_func.sdc
TILE_CONFIG := flow/cpr_tile/config.mk

# CONTENT STAMPS
# A stamp is rewritten only when the checksums of its inputs change, so make
# redoes a stage on new content and not on a new date.
define stamp_inputs
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); echo "$(3)"; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

.PHONY: stamps-always
stamps-always:

$(TILE_BUILD)/synth.inputs: stamps-always
	$(call stamp_inputs,$@,rtl/cpr_pkg.sv $(TILE_RTL) $(TILE_SDC) tools/synth.tcl,$(TILE_VT) $(LAYOUT_PERIOD))

$(TILE_BUILD)/floorplan.inputs: stamps-always
	$(call stamp_inputs,$@,$(TILE_CONFIG) flow/cpr_tile/floorplan.tcl flow/cpr_tile/pdn.tcl flow/cpr_tile/pins.tcl flow/scripts/scan_swap.tcl,$(TILE_THREADS))

$(TILE_BUILD)/place.inputs: stamps-always
	$(call stamp_inputs,$@,flow/scripts/scan_stitch.tcl flow/scripts/spares.tcl flow/cpr_tile/global_place.tcl,)

$(TILE_BUILD)/cts.inputs: stamps-always
	$(call stamp_inputs,$@,flow/scripts/post_cts.tcl,)

$(TILE_BUILD)/views.inputs: stamps-always
	$(call stamp_inputs,$@,flow/cpr_tile/views.tcl flow/scripts/extract.tcl $(TILE_SDC),$(TILE_VIEWS_STAGE) $(LAYOUT_PERIOD))

# SYNTHESIS
.PHONY: synth-tile
synth-tile: $(TILE_SYNTH)/cpr_tile.v

$(TILE_SYNTH)/cpr_tile.v: $(TILE_BUILD)/synth.inputs
	mkdir -p $(TILE_SYNTH)
	CORE_PERIOD=$(LAYOUT_PERIOD) SYNTH_TOP=cpr_tile SYNTH_FILES="$(TILE_RTL)" SYNTH_SDC=$(TILE_SDC) \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(TILE_SYNTH) SYNTH_VT="$(TILE_VT)" \
	SYNTH_LIB_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	SYNTH_THREADS=$(TILE_THREADS) $(SYNTHESIZE) > $(TILE_SYNTH)/synth.log 2>&1 \
	|| { tail -20 $(TILE_SYNTH)/synth.log; exit 1; }
	cat $(TILE_SYNTH)/counts.txt

# LAYOUT
TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(TILE_CONFIG) WORK_HOME=$(abspath $(TILE_WORK)) \
	OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TILE_THREADS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*"

TILE_PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/scripts/picture.tcl

.PHONY: floorplan-tile place-tile cts-tile route-tile final-tile views-tile
floorplan-tile: $(TILE_BUILD)/floorplan.done
place-tile: $(TILE_BUILD)/place.done
cts-tile: $(TILE_BUILD)/cts.done
route-tile: $(TILE_BUILD)/route.done
final-tile: $(TILE_BUILD)/final.done

$(TILE_BUILD)/floorplan.done: $(TILE_SYNTH)/cpr_tile.v $(TILE_BUILD)/floorplan.inputs
	rm -rf $(TILE_RESULTS) $(TILE_WORK)/logs $(TILE_WORK)/reports
	$(TILE_ORFS) do-yosys do-1_synth do-floorplan
	$(call tile_snapshot,2_floorplan)
	touch $@

$(TILE_BUILD)/place.done: $(TILE_BUILD)/floorplan.done $(TILE_BUILD)/place.inputs
	$(TILE_ORFS) do-place
	$(call tile_snapshot,3_place)
	cp $(TILE_BUILD)/stages/3_place.def $(TILE_BUILD)/placed.def
	touch $@

$(TILE_BUILD)/cts.done: $(TILE_BUILD)/place.done $(TILE_BUILD)/cts.inputs
	$(TILE_ORFS) do-cts
	$(call tile_snapshot,4_cts)
	touch $@

$(TILE_BUILD)/route.done: $(TILE_BUILD)/cts.done
	$(TILE_ORFS) do-route
	$(call tile_snapshot,5_route)
	touch $@

# FILL, FINAL DEF AND GDS
# Sign-off takes the flow's own final DEF, written before extraction, because the
# stage report's DEF comes after it and has lost the router's patches.
$(TILE_BUILD)/final.done: $(TILE_BUILD)/route.done
	$(TILE_ORFS) do-finish do-gds
	$(call tile_snapshot,6_final)
	mkdir -p $(TILE_BUILD)/final
	cp $(TILE_RESULTS)/6_final.def $(TILE_BUILD)/final/cpr_tile.def
	cp $(TILE_RESULTS)/6_final.gds $(TILE_BUILD)/final/cpr_tile.gds
	RESOLUTION=0.08 LEF_LIST=$(TILE_BUILD)/stages/lefs.txt DEF=$(TILE_BUILD)/stages/6_final.def OUT=$(TILE_BUILD)/final/cpr_tile $(TILE_PICTURE) \
		> $(TILE_BUILD)/final/picture.log 2>&1 || { tail -20 $(TILE_BUILD)/final/picture.log; exit 1; }
	touch $@

# Each stage leaves its database, a DEF for sign-off and pictures, and a timing report.
define tile_snapshot
	mkdir -p $(TILE_BUILD)/stages
	cp $(TILE_RESULTS)/$(1).odb $(TILE_BUILD)/stages/
	STAGE=$(1) OUT=$(abspath $(TILE_BUILD)/stages) $(TILE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scripts/stage_report.tcl RUN_LOG_NAME_STEM=report_$(1) \
		> $(TILE_BUILD)/stages/$(1).log 2>&1 || { tail -20 $(TILE_BUILD)/stages/$(1).log; exit 1; }
	DEF=$(TILE_BUILD)/stages/$(1).def OUT=$(TILE_BUILD)/stages/$(1) $(TILE_PICTURE) \
		> $(TILE_BUILD)/stages/$(1).picture.log 2>&1 || { tail -20 $(TILE_BUILD)/stages/$(1).picture.log; exit 1; }
	grep -E "^(stage|wns|tns|hold|cells|flops|area|slvt_share|utilization|gated_flops|chain)" $(TILE_BUILD)/stages/$(1).log
endef

# VIEWS FOR THE TOP
# Written from the latest stage given, each corner in a session of its own and
# from the constraints without their drivers.
TILE_VIEWS_STAGE ?= 6_final
TILE_STAGE_DONE := $(TILE_BUILD)/$(word 2,$(subst _, ,$(TILE_VIEWS_STAGE))).done
TILE_VIEW_FILES := $(addprefix $(TILE_VIEWS)/,cpr_tile.lef cpr_tile_ss.lib cpr_tile_ff.lib cpr_tile_tt.lib)

# A routed stage is timed on OpenROAD's extraction of its DEF, which is how sign-off extracts it.
# The router's own extraction gave the tile's nets about 12% more capacitance from the same rules,
# and the view then read 4 ps slower than flat timing on sign-off's wires (run tile-view-vs-flat).
TILE_VIEWS_DEF = $(if $(filter 6_final,$(TILE_VIEWS_STAGE)),$(TILE_BUILD)/final/cpr_tile.def,$(TILE_BUILD)/stages/$(TILE_VIEWS_STAGE).def)
TILE_VIEWS_SPEF = $(TILE_VIEWS)/cpr_tile.spef

views-tile: $(TILE_BUILD)/views.done

$(TILE_BUILD)/views.done: $(TILE_STAGE_DONE) $(TILE_BUILD)/views.inputs
	mkdir -p $(TILE_VIEWS)
	$(if $(filter 5_% 6_%,$(TILE_VIEWS_STAGE)),$(tile_extract))
	$(call tile_view,ss,WC)
	$(call tile_view,ff,BC)
	$(call tile_view,tt,TC)
	ls -l $(TILE_VIEW_FILES)
	echo "$(TILE_VIEWS_STAGE)" > $(TILE_VIEWS)/stage.txt
	touch $@

define tile_extract
	EXTRACT_LEFS="$$(cat $(TILE_BUILD)/stages/lefs.txt)" EXTRACT_DEF=$(TILE_VIEWS_DEF) EXTRACT_SPEF=$(TILE_VIEWS_SPEF) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
		openroad -no_init -exit -threads $(TILE_THREADS) flow/scripts/extract.tcl > $(TILE_VIEWS)/extract.log 2>&1 \
		|| { tail -20 $(TILE_VIEWS)/extract.log; exit 1; }
	grep "^extract:" $(TILE_VIEWS)/extract.log
endef

define tile_view
	CORE_PERIOD=$(LAYOUT_PERIOD) TILE_VIEWS=1 TILE_VIEWS_STAGE=$(TILE_VIEWS_STAGE) TILE_VIEWS_CORNER=$(1) TILE_VIEWS_DIR=$(abspath $(TILE_VIEWS)) TILE_VIEWS_SPEF=$(abspath $(TILE_VIEWS_SPEF)) \
		$(TILE_ORFS) CORNERS= CORNER=$(2) run RUN_SCRIPT=$(CURDIR)/flow/cpr_tile/views.tcl RUN_LOG_NAME_STEM=views_$(1) \
		> $(TILE_VIEWS)/views_$(1).log 2>&1 || { tail -20 $(TILE_VIEWS)/views_$(1).log; exit 1; }
endef
