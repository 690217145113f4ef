CHECKS_DIR := $(BUILD)/checks
CHECK_STAGES := 3_place.odb 4_cts.odb 5_route.odb 6_final.odb
TILE_CHECK_DATABASE ?= $(lastword $(wildcard $(addprefix $(TILE_BUILD)/stages/,$(CHECK_STAGES))))
TOP_CHECK_DATABASE ?= $(lastword $(wildcard $(addprefix $(TOP_RESULTS)/,$(CHECK_STAGES))))
CHECK_LIBERTY = $(foreach group,AO OA INVBUF SIMPLE SEQ,$(foreach flavour,RVT LVT SLVT,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_*.lib*)))

.PHONY: checks checks-top
checks: scan-shift-tile scan-shift-tile-fault reset-4state reset-4state-fault figures-tile figures-fault
checks-top: scan-shift-top figures-top

# CELL MODELS
# Built from the slow Liberty, which leaves out the clock gate, so the bench's own model joins them.
$(CHECKS_DIR)/cells.v:
	@mkdir -p $(@D)
	@test -n "$(strip $(CHECK_LIBERTY))" || { echo "checks: no Liberty of the kit under FLOW_HOME"; exit 1; }
	@echo "checks: cell models from $(words $(CHECK_LIBERTY)) Liberty files"
	@$(call CELL_MODELS,$(CHECK_LIBERTY),$@.new) > $(CHECKS_DIR)/cells.log 2>&1 || { tail -20 $(CHECKS_DIR)/cells.log; exit 1; }
	mv $@.new $@

# SCAN SHIFT
.PHONY: scan-shift-tile scan-shift-tile-fault scan-shift-top
SCAN_TILE := $(CHECKS_DIR)/scan_tile
SCAN_TOP := $(CHECKS_DIR)/scan_top

define scan_netlist
	SCAN_DATABASE=$(1) SCAN_NETLIST=$(abspath $(2)) $(DATABASE_RUN) scripts/scan_shift/write_netlist.tcl \
		> $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
endef

define scan_files
	printf '%s\n' tests/scan/scan_check.sv tests/scan/$(2).sv "-v $(CHECKS_DIR)/cells.v" \
		$(addprefix -v ,$(wildcard tb/models/*.v)) $(3) > $(1)/files.f
endef

# The pattern runs 256 cycles past the longest chain, so every chain shows it over at least that many bits.
scan_run = cycles=$$(awk '$$2 > longest { longest = $$2 } END { print longest + 256 }' $(1)/expected.txt); \
	$(call GATE_SIM,$(1)/files.f,$(2)) +cycles=$$cycles > $(1)/shift.log 2>&1; status=$$?; \
	python3 scripts/scan_shift/compare.py $(3) $(1)/expected.txt $(1)/shift.log && [ $$status -eq 0 ]

scan-shift-tile: $(CHECKS_DIR)/cells.v
	@mkdir -p $(SCAN_TILE)
	$(call scan_netlist,$(TILE_CHECK_DATABASE),$(SCAN_TILE)/cpr_tile.v)
	python3 scripts/scan_shift/trace_chains.py --netlist $(SCAN_TILE)/cpr_tile.v --top cpr_tile --out $(SCAN_TILE)/expected.txt
	$(call scan_files,$(SCAN_TILE),tile_shift_tb,$(SCAN_TILE)/cpr_tile.v)
	$(call scan_run,$(SCAN_TILE),tile_shift_tb,tile)

# One flop of the tile loses its scan enable, and its chain must be reported broken.
scan-shift-tile-fault: scan-shift-tile
	@mkdir -p $(SCAN_TILE)/fault
	python3 tests/faults/scan_enable_cut.py $(SCAN_TILE)/cpr_tile.v $(SCAN_TILE)/fault/cpr_tile.v
	cp $(SCAN_TILE)/expected.txt $(SCAN_TILE)/fault/expected.txt
	$(call scan_files,$(SCAN_TILE)/fault,tile_shift_tb,$(SCAN_TILE)/fault/cpr_tile.v)
	! ( $(call scan_run,$(SCAN_TILE)/fault,tile_shift_tb,tile) ) > $(SCAN_TILE)/fault/check.log 2>&1
	grep "does not shift" $(SCAN_TILE)/fault/check.log

scan-shift-top: $(CHECKS_DIR)/cells.v
	@test -n "$(TOP_CHECK_DATABASE)" || { echo "scan shift: the top has no placed database yet"; exit 1; }
	@mkdir -p $(SCAN_TOP)
	$(call scan_netlist,$(TILE_CHECK_DATABASE),$(SCAN_TOP)/cpr_tile.v)
	$(call scan_netlist,$(TOP_CHECK_DATABASE),$(SCAN_TOP)/cpr.v)
	python3 scripts/scan_shift/trace_chains.py --netlist $(SCAN_TOP)/cpr.v --top cpr \
		--block cpr_tile=$(SCAN_TOP)/cpr_tile.v --out $(SCAN_TOP)/expected.txt
	$(call scan_files,$(SCAN_TOP),top_shift_tb,$(wildcard macros/*.sv) $(SCAN_TOP)/cpr_tile.v $(SCAN_TOP)/cpr.v)
	$(call scan_run,$(SCAN_TOP),top_shift_tb,top)

# FOUR-STATE RESET
# Both resets at their minimum lengths from an unknown start, default registers, then an enable and traffic.
.PHONY: reset-4state reset-4state-rtl reset-4state-netlist reset-4state-fault
RESET_DIR := $(CHECKS_DIR)/reset
RESET_RTL = $(filter-out rtl/cpr_pkg.sv,$(wildcard rtl/*.sv))
RESET_MODELS = $(wildcard macros/*.sv) $(wildcard tb/models/*.v)
TOP_SYNTH_NETLIST ?= $(CPR_TOP_NETLIST)
TILE_SYNTH_NETLIST ?= $(TILE_SYNTH)/cpr_tile.v

reset-4state: reset-4state-rtl reset-4state-netlist

# $(1) folder, $(2) sources after the package, $(3) simulator command
define reset_files
	@mkdir -p $(1)
	printf '%s\n' rtl/cpr_pkg.sv $(2) tests/reset/reset_tb.sv > $(1)/files.f
endef

reset_sim = $(call $(2),$(1)/files.f,reset_tb) > $(1)/reset.log 2>&1; status=$$?; \
	grep -E "^(RESET FAIL|FIGURE)" $(1)/reset.log; \
	[ $$status -eq 0 ] && [ "$$(tail -1 $(1)/reset.log)" = "RESET PASS" ] || { tail -5 $(1)/reset.log; exit 1; }

reset-4state-rtl:
	$(call reset_files,$(RESET_DIR)/rtl,$(RESET_RTL) $(RESET_MODELS))
	$(call reset_sim,$(RESET_DIR)/rtl,FOUR_STATE_SIM)

reset-4state-netlist: $(CHECKS_DIR)/cells.v
	@test -f $(TOP_SYNTH_NETLIST) -a -f $(TILE_SYNTH_NETLIST) || { echo "reset check: synthesize both levels first"; exit 1; }
	$(call reset_files,$(RESET_DIR)/netlist,$(RESET_MODELS) "-v $(CHECKS_DIR)/cells.v" $(TILE_SYNTH_NETLIST) $(TOP_SYNTH_NETLIST))
	$(call reset_sim,$(RESET_DIR)/netlist,GATE_SIM)

# The final netlists of both levels, with their spare cells, repair and clock tree.
.PHONY: reset-4state-final
reset-4state-final: $(CHECKS_DIR)/cells.v
	@test -f $(TOP_RESULTS)/6_final.v -a -f $(TILE_RESULTS)/6_final.v || { echo "reset check: finish both levels first"; exit 1; }
	$(call reset_files,$(RESET_DIR)/final,$(RESET_MODELS) "-v $(CHECKS_DIR)/cells.v" $(TILE_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.v)
	$(call reset_sim,$(RESET_DIR)/final,GATE_SIM)

# The APB block loses the reset of pslverr, which must then show as unknown.
reset-4state-fault:
	@mkdir -p $(RESET_DIR)/fault
	python3 tests/faults/reset_pslverr.py rtl/cpr_apb.sv $(RESET_DIR)/fault/cpr_apb.sv
	$(call reset_files,$(RESET_DIR)/fault,$(subst rtl/cpr_apb.sv,$(RESET_DIR)/fault/cpr_apb.sv,$(RESET_RTL)) $(RESET_MODELS))
	! ( $(call reset_sim,$(RESET_DIR)/fault,FOUR_STATE_SIM) ) > $(RESET_DIR)/fault.log 2>&1
	grep -m1 "pslverr x" $(RESET_DIR)/fault.log

# FIGURES
# Share of flops behind clock gates on the latest placed database, the starting utilization on
# the floorplan, and the SLVT share on the final databases, after repair and the top's ECO, each
# against its target.
.PHONY: figures-tile figures-top figures-fault top-placed slvt-share-tile gated-flops-tile utilization-tile slvt-share-top gated-flops-top utilization-top slvt-share-block
SLVT_SHARE_MAX := 35
SLVT_TILE_DATABASE ?= $(TILE_RESULTS)/6_final.odb
SLVT_TOP_DATABASE ?= $(TOP_RESULTS)/6_final.odb
SLVT_TILE_COUNTS := $(CHECKS_DIR)/slvt_share_tile.txt
GATED_FLOPS_MIN := 92
TILE_UTILIZATION_MIN := 70
TOP_UTILIZATION_MIN := 62
TILE_FLOORPLAN_DATABASE ?= $(TILE_BUILD)/stages/2_floorplan.odb
TOP_FLOORPLAN_DATABASE ?= $(TOP_RESULTS)/2_floorplan.odb

# $(1) script, $(2) level, $(3) database, $(4) target, $(5) fault script, $(6) further settings
figure = FIGURE_DATABASE=$(3) FIGURE_LEVEL=$(2) FIGURE_LIMIT=$(4) FIGURE_FAULT=$(5) $(6) \
	$(DATABASE_RUN) scripts/figures/$(1).tcl 2>&1 | grep -v -e "^generated-by" -e "^read "; exit $${PIPESTATUS[0]}

figures-tile: slvt-share-tile gated-flops-tile utilization-tile
figures-top: slvt-share-top slvt-share-block gated-flops-top utilization-top

# The tile's run leaves its counts, which the whole block takes once for each instance in the top.
slvt-share-tile:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(SLVT_TILE_COUNTS)
	@$(call figure,slvt_share,tile,$(SLVT_TILE_DATABASE),$(SLVT_SHARE_MAX),,FIGURE_COUNTS=$(SLVT_TILE_COUNTS))
gated-flops-tile:
	@$(call figure,gated_flops,tile,$(TILE_CHECK_DATABASE),$(GATED_FLOPS_MIN))
utilization-tile:
	@$(call figure,utilization,tile,$(TILE_FLOORPLAN_DATABASE),$(TILE_UTILIZATION_MIN))

top-placed:
	@test -n "$(TOP_CHECK_DATABASE)" || { echo "figures: the top has no placed database yet"; exit 1; }
slvt-share-top:
	@$(call figure,slvt_share,top,$(SLVT_TOP_DATABASE),$(SLVT_SHARE_MAX))
slvt-share-block: slvt-share-tile
	@$(call figure,slvt_share,block,$(SLVT_TOP_DATABASE),$(SLVT_SHARE_MAX),,FIGURE_BLOCK_COUNTS=$(SLVT_TILE_COUNTS))
gated-flops-top: top-placed
	@$(call figure,gated_flops,top,$(TOP_CHECK_DATABASE),$(GATED_FLOPS_MIN))
utilization-top: top-placed
	@$(call figure,utilization,top,$(TOP_FLOORPLAN_DATABASE),$(TOP_UTILIZATION_MIN))

# Each figure must miss its target on a database that a fault script has spoiled.
define figure_fault
	@! ( $(call figure,$(1),tile,$(2),$(3),tests/faults/$(4).tcl) ) > $(CHECKS_DIR)/fault_$(1).log
	@grep "the target is" $(CHECKS_DIR)/fault_$(1).log
endef

figures-fault:
	@mkdir -p $(CHECKS_DIR)
	$(call figure_fault,slvt_share,$(SLVT_TILE_DATABASE),$(SLVT_SHARE_MAX),slvt_everywhere)
	$(call figure_fault,gated_flops,$(TILE_CHECK_DATABASE),$(GATED_FLOPS_MIN),bypass_gates)
	$(call figure_fault,utilization,$(TILE_FLOORPLAN_DATABASE),$(TILE_UTILIZATION_MIN),half_the_cells)

# LOOP LATENCY
# The bench's latency run measures it; the figure must also fail on a log that reads one cycle over.
.PHONY: loop-latency loop-latency-fault
LATENCY_LOG := $(BENCH_DIR)/logs/latency.log

loop-latency: bench-build
	@$(MAKE) --no-print-directory bench-run RUNS=latency
	python3 scripts/loop_latency.py $(LATENCY_LOG)

loop-latency-fault: loop-latency
	@mkdir -p $(CHECKS_DIR)
	sed -E 's/(rotated differently from word 0 is word )[0-9]+/\121/' $(LATENCY_LOG) > $(CHECKS_DIR)/latency_over.log
	! python3 scripts/loop_latency.py $(CHECKS_DIR)/latency_over.log
