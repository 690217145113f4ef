# CELL AREA BY ORIGIN
# The top's own cells at every stage of the layout flow, split by the unit or the flow step that
# they come from. The stages without a DEF of their own are written from their databases here.
AREA_DIR = $(TOP_BUILD)/area
AREA_STEPS := 3_3_place_gp 3_4_place_resized 4_cts
AREA_DEFS = $(AREA_STEPS:%=$(AREA_DIR)/%.def)
AREA_LEF = $(FLOW_HOME)/platforms/asap7/lef

.PHONY: area-table
area-table: $(AREA_DEFS)
	python3 scripts/area/origins.py \
		--synth $(CPR_TOP_NETLIST) \
		--floorplan $(TOP_RESULTS)/2_floorplan.odb.def \
		--global-place $(AREA_DIR)/3_3_place_gp.def \
		--place-repair $(AREA_DIR)/3_4_place_resized.def \
		--place $(TOP_RESULTS)/3_place.odb.def \
		--cts $(AREA_DIR)/4_cts.def \
		--route $(TOP_RESULTS)/5_2_route.odb.def \
		--final $(TOP_RESULTS)/6_final.def \
		--final-netlist $(TOP_RESULTS)/6_final.v \
		--lef $(AREA_LEF) --lef $(TILE_LEF) \
		--run "commit $$(git rev-parse --short HEAD) on the build in $(realpath $(BUILD))" \
		--out $(AREA_DIR)/origins.rst

$(AREA_DIR)/%.def: $(TOP_RESULTS)/%.odb scripts/area/write_def.tcl
	@mkdir -p $(@D)
	AREA_DATABASE=$< AREA_DEF=$@.new $(DATABASE_RUN) scripts/area/write_def.tcl > $(@:.def=.log) 2>&1 || { tail -20 $(@:.def=.log); exit 1; }
	mv $@.new $@
