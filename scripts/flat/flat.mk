# FLAT TIMING
# The top and its 16 tiles are timed as one netlist, in one session for each mode and corner.
# Each grade (GRADE) is timed at its own period into a folder of its own.
.PHONY: flat-top flat-timing flat-clock flat-budgets flat-fault
FLAT_DIR := $(BUILD)/flat/$(GRADE)
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_INSERTION_MAX := 650
FLAT_SKEW_MAX := 120
# Release 2.0's flat hold at FF, in ns.
FLAT_HOLD_FLOOR := 0.0005

# Both levels are timed on OpenROAD's extraction of their final DEF, which is how sign-off extracts
# them: the router's own extraction gave the tile's nets about 12% more capacitance.
FLAT_TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
FLAT_TILE_SPEF ?= $(TILE_VIEWS)/cpr_tile.spef

# The top's newest stage is taken, so that a later stage left from an earlier run is not. Its
# SPEF is the last file of the final stage. Giving FLAT_TOP_DATABASE picks a database instead.
FLAT_STAGE_FILES := $(wildcard $(addprefix $(TOP_RESULTS)/,4_cts.odb 5_1_grt.odb 5_2_route.odb 5_route.odb 6_final.odb 6_final.spef))
FLAT_NEWEST := $(if $(FLAT_STAGE_FILES),$(firstword $(shell ls -t $(FLAT_STAGE_FILES))))
FLAT_TOP_DATABASE ?= $(filter %.odb,$(FLAT_NEWEST))
FLAT_TOP_NETLIST ?= $(if $(filter %.spef,$(FLAT_NEWEST)),$(TOP_RESULTS)/6_final.v)
FLAT_TOP_SPEF ?= $(filter %.spef,$(FLAT_NEWEST))
FLAT_ROUTED = $(if $(FLAT_TOP_DATABASE),,$(and $(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF)))
FLAT_STAGE = $(basename $(notdir $(if $(FLAT_ROUTED),$(FLAT_TOP_NETLIST),$(FLAT_TOP_DATABASE))))
FLAT_WORK = $(FLAT_DIR)/$(FLAT_STAGE)

FLAT_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_SLOW_LIBERTY = $(CHECK_LIBERTY)
FLAT_FAST_LIBERTY = $(wildcard $(subst _SS_,_FF_,$(CHECK_LIBERTY)))
FLAT_MACRO_LIBERTY := $(FLAT_NLDM)/fakeregfile_128x64.lib $(FLAT_NLDM)/fakeram7_128x64.lib

# TOP NETLIST AND PARASITICS
# Copied first, because the top's flow rewrites its results while it runs.
flat-top: $(if $(FLAT_STAGE),$(FLAT_WORK)/top.done)
	@test -n "$(FLAT_STAGE)" || { echo "flat: the top has neither a routed netlist nor a database"; exit 1; }
	@echo "flat: top from $$(cat $(FLAT_WORK)/source.txt)"

$(FLAT_DIR)/%/top.done: $(if $(FLAT_ROUTED),$(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF),$(FLAT_TOP_DATABASE))
	@mkdir -p $(@D)
	$(if $(FLAT_ROUTED),$(call flat_copy_top,$(@D)),$(call flat_write_top,$(@D)))
	@touch $@

# $(1) folder
define flat_copy_top
	cp -p $(FLAT_TOP_NETLIST) $(1)/cpr.v
	cp -p $(TOP_RESULTS)/6_final.def $(1)/cpr.def
	EXTRACT_DEF=$(abspath $(1)/cpr.def) EXTRACT_SPEF=$(abspath $(1)/cpr.spef) RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	$(TOP_ORFS_MAKE) OPENROAD_EXE=$(shell command -v openroad) RUN_SCRIPT=$(abspath flow/scripts/extract.tcl) run > $(1)/extract.log 2>&1 \
		|| { tail -20 $(1)/extract.log; exit 1; }
	@grep "^extract:" $(1)/extract.log
	@echo "$(notdir $(FLAT_TOP_NETLIST)) of $$(date -r $(1)/cpr.v '+%F %H:%M'), parasitics extracted from its DEF" > $(1)/source.txt
endef

define flat_write_top
	cp -p $(FLAT_TOP_DATABASE) $(1)/cpr.odb
	@CORE_PERIOD=$(GRADE_PERIOD) FLAT_DATABASE=$(1)/cpr.odb FLAT_SOURCE="$(notdir $(FLAT_TOP_DATABASE)) of $$(date -r $(1)/cpr.odb '+%F %H:%M')" \
	FLAT_LABEL=$(1)/source.txt FLAT_SDC=constraints/cpr_func.sdc FLAT_TOP_NETLIST=$(1)/cpr.v FLAT_TOP_SPEF=$(1)/cpr.spef \
	FLAT_LIBERTY="$(FLAT_SLOW_LIBERTY)" FLAT_MACRO_LIBERTY="$(FLAT_MACRO_LIBERTY)" FLAT_TILE_LIBERTY=$(TILE_SLOW_LIB) \
	FLAT_WIRE_VALUES=flow/cpr/parasitics.tcl PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	FLAT_EXTRACTION_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	$(DATABASE_RUN) scripts/flat/write_top.tcl > $(1)/write_top.log 2>&1 || { tail -20 $(1)/write_top.log; exit 1; }
endef

# $(1) script, $(2) mode, $(3) corner, $(4) output folder, $(5) fault script, $(6) other settings
flat_run = CORE_PERIOD=$(GRADE_PERIOD) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_OUT=$(4) FLAT_FAULT=$(5) FLAT_SOURCE="$$(cat $(FLAT_WORK)/source.txt)" \
	FLAT_LIBERTY="$(if $(filter slow,$(3)),$(FLAT_SLOW_LIBERTY),$(FLAT_FAST_LIBERTY))" FLAT_MACRO_LIBERTY="$(FLAT_MACRO_LIBERTY)" \
	FLAT_TILE_NETLIST=$(FLAT_TILE_NETLIST) FLAT_TILE_SPEF=$(FLAT_TILE_SPEF) \
	FLAT_TOP_NETLIST=$(FLAT_WORK)/cpr.v FLAT_TOP_SPEF=$(FLAT_WORK)/cpr.spef \
	FLAT_SDC=constraints/cpr_$(2).sdc FLAT_PENDING=signoff/pending \
	FLAT_INSERTION_MAX=$(FLAT_INSERTION_MAX) FLAT_SKEW_MAX=$(FLAT_SKEW_MAX) FLAT_HOLD_FLOOR=$(FLAT_HOLD_FLOOR) $(6) \
	$(DATABASE_RUN) scripts/flat/$(1).tcl > $(4)/$(1)_$(2)_$(3).log 2>&1; status=$$?; \
	grep -E "^(FIGURE|flat:|fault:|Error)" $(4)/$(1)_$(2)_$(3).log; \
	[ $$status -eq 0 ] && [ "$$(tail -1 $(4)/$(1)_$(2)_$(3).log)" = "flat: $(1) pass" ]

flat-timing: flat-top
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),\
	( $(call flat_run,timing,$(mode),$(corner),$(FLAT_WORK)) ) || failed=1;)) \
	exit $$failed

# The top's use of each tile port against the share that the tile's constraints leave it.
flat-budgets: flat-top
	@$(call flat_run,budgets,func,slow,$(FLAT_WORK),,FLAT_TILE_SDC=$(TILE_SDC))

# The insertion delay and skew are the worst of the two corners.
flat-clock: flat-top
	@failed=0; \
	$(foreach corner,$(FLAT_CORNERS),( $(call flat_run,clock,func,$(corner),$(FLAT_WORK)) ) || failed=1;) \
	for figure in insertion_delay_ps clock_skew_ps; do \
	  cat $(foreach corner,$(FLAT_CORNERS),$(FLAT_WORK)/clock_func_$(corner).log) | \
	  awk -v figure=$$figure '$$1 == "FIGURE" && index($$2, figure "_") == 1 { found++; if ($$3 > worst) worst = $$3 } \
	    END { if (found != 2) exit 1; printf "FIGURE %s %.1f\n", figure, worst }' || failed=1; \
	done; \
	exit $$failed

# One tile's clock comes late through a spoiled SPEF. Hold into it must then fail at the fast
# corner by more than 50 ps, and every sink of that tile must come after those of all other
# tiles. Tile constraints that leave the top a tenth of the period must fail the budgets on the
# stream. A tile SPEF without one clock net must stop the load.
FLAT_FAULT_TILE := column[3].row[1].u_tile
FLAT_FAULT_SHARE = $(shell awk 'BEGIN { printf "%.1f", 0.10 * $(GRADE_PERIOD) }')
flat-fault: flat-top
	@mkdir -p $(FLAT_WORK)/fault
	@! ( $(call flat_run,timing,func,fast,$(FLAT_WORK)/fault,tests/faults/flat_late_tile_clock.tcl,FLAT_FAULT_TILE="$(FLAT_FAULT_TILE)") ) > $(FLAT_WORK)/fault/timing.txt
	@awk -v tile="$(FLAT_FAULT_TILE)/" '$$1 == "flat:" && $$2 == "flat_hold_slack_ns_func_fast" && index($$7, tile) == 1 && $$4 < -0.05 { print; found = 1 } \
		END { exit !found }' $(FLAT_WORK)/fault/timing.txt
	@! ( $(call flat_run,clock,func,slow,$(FLAT_WORK)/fault,tests/faults/flat_late_tile_clock.tcl,FLAT_FAULT_TILE="$(FLAT_FAULT_TILE)") ) > $(FLAT_WORK)/fault/clock.txt
	@awk -v tile="$(FLAT_FAULT_TILE)" '$$1 == tile { late = $$3; print } $$1 ~ /u_tile$$/ && $$1 != tile && $$4 > others { others = $$4 } \
		END { printf "other tiles up to %.1f ps\n", others; exit !(late > others) }' $(FLAT_WORK)/fault/clock_slow.txt
	@sed -E 's/expr \{0\.[0-9]+ \* \$$period\}/expr {0.10 * $$period}/' $(TILE_SDC) > $(FLAT_WORK)/fault/cpr_tile_func.sdc
	@! ( $(call flat_run,budgets,func,slow,$(FLAT_WORK)/fault,,FLAT_TILE_SDC=$(FLAT_WORK)/fault/cpr_tile_func.sdc) ) > $(FLAT_WORK)/fault/budgets.txt
	@grep "^flat: the top takes .* of in_data against its share of $(FLAT_FAULT_SHARE) ps" $(FLAT_WORK)/fault/budgets.txt
	@python3 tests/faults/spef_drop_net.py $(FLAT_TILE_SPEF) $(FLAT_WORK)/fault/cpr_tile.spef clknet_leaf_7_clk
	@! ( $(call flat_run,clock,func,slow,$(FLAT_WORK)/fault,,FLAT_TILE_SPEF=$(FLAT_WORK)/fault/cpr_tile.spef) ) > $(FLAT_WORK)/fault/spef.txt
	@grep "loaded nets without parasitics, such as .*clkbuf_leaf_7_clk/Y" $(FLAT_WORK)/fault/spef.txt
