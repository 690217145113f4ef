POWER_DIR := $(BUILD)/power/$(GRADE)
POWER_WORKLOADS := full half idle
IDLE_POWER_MAX := 15
HALF_LOAD_POWER_MAX := 58
POWER_ANNOTATED_MIN := 95
POWER_THREADS ?= 4

# CLOCK
# The workloads run at the grade's period, in the bench's nanoseconds, and the sessions read the
# constraints at the same period.
POWER_PERIOD_PS = $(GRADE_PERIOD)
POWER_PERIOD_NS = $(shell awk 'BEGIN { printf "%.4f", $(POWER_PERIOD_PS) / 1000 }')

# WINDOWS
# Every workload is measured over the same number of cycles of steady traffic, counted from the
# first traffic cycle of its segment. The loop locks about 250 words into the traffic (one span,
# the last pilot word and the decision pipeline). At full load the output is valid from cycle 135
# and the last word enters in cycle 511. At half load words enter on alternate cycles up to cycle
# 830, so the lock comes near cycle 500. The idle window lies inside the offered traffic, while
# the registers and the pilot store are polled.
POWER_WINDOW_CYCLES := 256
POWER_WINDOW_START_full := 256
POWER_WINDOW_START_half := 560
POWER_WINDOW_START_idle := 40

# INPUTS
# The top is taken from its final netlist and parasitics once both exist. Before that, a netlist
# and parasitics are written from the latest stage database, extracted once it is routed and
# estimated before.
POWER_STAGES := 3_place.odb 4_cts.odb 5_1_grt.odb 5_2_route.odb 5_route.odb 6_final.odb
POWER_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
POWER_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
POWER_TOP_DATABASE ?= $(lastword $(wildcard $(addprefix $(TOP_RESULTS)/,$(POWER_STAGES))))
POWER_TOP_FINAL = $(and $(wildcard $(POWER_TOP_NETLIST)),$(wildcard $(POWER_TOP_SPEF)))
POWER_TOP_INPUTS = $(if $(POWER_TOP_FINAL),$(POWER_TOP_NETLIST) $(POWER_TOP_SPEF),$(POWER_TOP_DATABASE))
POWER_BLOCK_NETLIST ?= $(TILE_RESULTS)/6_final.v
POWER_BLOCK_SPEF ?= $(TILE_RESULTS)/6_final.spef

# The tree is built from the clock tree stage on, and the constraints then count port budgets from it.
POWER_CLOCK_TREE_BUILT = $(if $(POWER_TOP_FINAL),1,$(if $(filter 3_place.odb,$(notdir $(POWER_TOP_DATABASE))),0,1))

# CORNERS
# The targets are judged at SS. TT is run on the same activity for information. The SRAMs have a
# typical view only, which every corner takes, so their figures are estimates.
POWER_CORNERS := ss tt
POWER_JUDGED := ss
POWER_CONDITIONS_ss := 0.63 100
POWER_CONDITIONS_tt := 0.7 25
POWER_VT := RVT LVT SLVT
POWER_LIBRARY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
power_cell_liberty = $(foreach group,AO OA INVBUF SIMPLE SEQ,$(foreach flavour,$(POWER_VT),\
	$(wildcard $(POWER_LIBRARY_DIR)/asap7sc7p5t_$(group)_$(flavour)_$(1)_*.lib*)))
POWER_LIBERTY_ss = $(call power_cell_liberty,SS)
POWER_LIBERTY_tt = $(call power_cell_liberty,TT)
POWER_SRAM_LIBERTY = $(POWER_LIBRARY_DIR)/fakeregfile_128x64.lib $(POWER_LIBRARY_DIR)/fakeram7_128x64.lib

# The tile is counted cell by cell from its own netlist at every corner. Its view at the judged
# corner is read only where a netlist is written from a top database.
POWER_BLOCK_LIBERTY ?= $(TILE_VIEWS)/cpr_tile_$(POWER_JUDGED).lib

.PHONY: power idle-power half-load-power power-fault

# SNAPSHOTS
# The layout runs rewrite their results, so every input is copied before it is used.
$(POWER_DIR)/top/source.txt: $(POWER_TOP_INPUTS) scripts/power/top_netlist.tcl
	@test -n "$(strip $(POWER_TOP_INPUTS))" || { echo "power: the top has neither a final netlist nor a database"; exit 1; }
	@rm -rf $(@D) && mkdir -p $(@D)
ifneq ($(POWER_TOP_FINAL),)
	cp $(POWER_TOP_NETLIST) $(@D)/cpr.v
	cp $(POWER_TOP_SPEF) $(@D)/cpr.spef
	echo "top $(POWER_TOP_NETLIST) of $$(date -r $(POWER_TOP_NETLIST) '+%F %R') with the parasitics $(POWER_TOP_SPEF)" > $@.new
else
	cp $(POWER_TOP_DATABASE) $(@D)/cpr.odb
	@echo "power: netlist and parasitics of $(POWER_TOP_DATABASE)"
	@PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 POWER_RC_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules POWER_DATABASE=$(@D)/cpr.odb POWER_NETLIST=$(@D)/cpr.v \
	POWER_SPEF=$(@D)/cpr.spef POWER_LIBERTY="$(POWER_LIBERTY_$(POWER_JUDGED)) $(POWER_SRAM_LIBERTY)" POWER_BLOCK_LIBERTY=$(POWER_BLOCK_LIBERTY) \
	$(DATABASE_RUN) scripts/power/top_netlist.tcl > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }
	echo "top $(POWER_TOP_DATABASE) of $$(date -r $(POWER_TOP_DATABASE) '+%F %R'), parasitics $$(grep -o '\(estimated\|extracted\) from the [a-z ]*' $(@D)/netlist.log)" > $@.new
	rm $(@D)/cpr.odb
endif
	echo "block $(POWER_BLOCK_NETLIST) of $$(date -r $(POWER_BLOCK_NETLIST) '+%F %R') with the parasitics $(POWER_BLOCK_SPEF)" >> $@.new
	echo "clock tree built $(POWER_CLOCK_TREE_BUILT)" >> $@.new
	mv $@.new $@

$(POWER_DIR)/block/cpr_tile.v: $(POWER_BLOCK_NETLIST) $(POWER_BLOCK_SPEF)
	@mkdir -p $(@D)
	cp $(POWER_BLOCK_SPEF) $(@D)/cpr_tile.spef
	cp $(POWER_BLOCK_NETLIST) $@

# SIMULATION
# The bench runs on the netlists inside a harness that dumps the nets of the top and of every
# tile, never the inside of a cell model, over the window.
$(POWER_DIR)/sim/files.f: $(POWER_DIR)/top/source.txt $(POWER_DIR)/block/cpr_tile.v $(CHECKS_DIR)/cells.v scripts/power/dump_scopes.py
	@mkdir -p $(@D)
	python3 scripts/power/dump_scopes.py --netlist $(POWER_DIR)/top/cpr.v --top cpr --block cpr_tile \
		--out $(@D)/power_scopes.svh
	printf '%s\n' "+incdir+$(@D)" rtl/cpr_pkg.sv $(wildcard macros/*.sv) $(wildcard tb/models/*.v) \
		"-v $(CHECKS_DIR)/cells.v" $(POWER_DIR)/block/cpr_tile.v $(POWER_DIR)/top/cpr.v \
		tb/cpr_tb.sv scripts/power/power_tb.sv > $@

$(POWER_WORKLOADS:%=$(POWER_DIR)/sim/%.log): $(POWER_DIR)/sim/%.log: $(POWER_DIR)/sim/files.f tb/cpr_tb.sv scripts/power/power_tb.sv
	@rm -f $(@D)/$*.vcd
	$(call GATE_SIM,$<,power_tb) +test=$* +period_ns=$(POWER_PERIOD_NS) +window_start=$(POWER_WINDOW_START_$*) \
		+window_cycles=$(POWER_WINDOW_CYCLES) +activity=$(@D)/$*.vcd > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@grep "^POWER WINDOW" $@.new
	mv $@.new $@

# POWER
# $(1) corner, $(2) workload, $(3) simulation log and dump, $(4) report, $(5) fault script
define power_session
	window=($$(awk '/^POWER WINDOW/ { print $$7, $$9 }' $(3).log)); \
	test $${#window[@]} -eq 2 || { echo "power: no window in $(3).log"; exit 1; }; \
	CORE_PERIOD=$(POWER_PERIOD_PS) POWER_WORKLOAD=$(2) POWER_CORNER=$(1) POWER_TOP=cpr POWER_BLOCK=cpr_tile POWER_THREADS=$(POWER_THREADS) \
	POWER_TOP_NETLIST=$(POWER_DIR)/top/cpr.v POWER_TOP_SPEF=$(POWER_DIR)/top/cpr.spef \
	POWER_BLOCK_NETLIST=$(POWER_DIR)/block/cpr_tile.v POWER_BLOCK_SPEF=$(POWER_DIR)/block/cpr_tile.spef \
	POWER_CLOCK_TREE_BUILT=$$(awk '/^clock tree built/ { print $$4 }' $(POWER_DIR)/top/source.txt) \
	POWER_SDC=constraints/cpr_func.sdc POWER_LIBERTY="$(POWER_LIBERTY_$(1))" POWER_SRAM_LIBERTY="$(POWER_SRAM_LIBERTY)" \
	POWER_SCOPE=power_tb/bench/dut POWER_ACTIVITY=$(3).vcd POWER_BEGIN_PS=$${window[0]} POWER_END_PS=$${window[1]} \
	POWER_FAULT=$(5) $(DATABASE_RUN) scripts/power/power.tcl > $(4).new 2>&1 || \
	{ grep -v -e '^read ' -e 'STA-1[0-9]*]' $(4).new | tail -20; exit 1; }; \
	mv $(4).new $(4)
endef

define power_corner_rule
$(POWER_DIR)/$(1)/%.power.log: $(POWER_DIR)/sim/%.log scripts/power/power.tcl constraints/cpr_func.sdc
	@mkdir -p $$(@D)
	@$$(call power_session,$(1),$$*,$(POWER_DIR)/sim/$$*,$$@,)
endef
$(foreach corner,$(POWER_CORNERS),$(eval $(call power_corner_rule,$(corner))))

POWER_LOGS = $(foreach workload,$(POWER_WORKLOADS),$(POWER_DIR)/sim/$(workload).log \
	$(foreach corner,$(POWER_CORNERS),$(POWER_DIR)/$(corner)/$(workload).power.log))

# $(1) corner, $(2) workload, $(3) workload and $(4) report that stand in for it at the judged corner
power_log = $(if $(and $(filter $(3),$(2)),$(filter $(POWER_JUDGED),$(1))),$(4),$(POWER_DIR)/$(1)/$(2).power.log)

# $(1) checked figures, $(2) corners, $(3) table, $(4) and $(5) a stand-in report as above
power_figures = python3 scripts/power/figures.py --check $(1) --judged $(POWER_JUDGED) \
	$(foreach workload,$(POWER_WORKLOADS),--sim $(workload) $(POWER_DIR)/sim/$(workload).log) \
	$(foreach corner,$(2),--corner $(corner) $(POWER_CONDITIONS_$(corner)) \
		$(foreach workload,$(POWER_WORKLOADS),--power $(corner) $(workload) $(call power_log,$(corner),$(workload),$(4),$(5)))) \
	--idle-max $(IDLE_POWER_MAX) --half-max $(HALF_LOAD_POWER_MAX) --cycles $(POWER_WINDOW_CYCLES) \
	--period-ps $(POWER_PERIOD_PS) --annotated-min $(POWER_ANNOTATED_MIN) --source $(POWER_DIR)/top/source.txt \
	--table $(3)

power: $(POWER_LOGS)
	@$(call power_figures,idle half,$(POWER_CORNERS),$(POWER_DIR)/power.txt)
idle-power: $(POWER_LOGS)
	@$(call power_figures,idle,$(POWER_CORNERS),$(POWER_DIR)/power.txt)
half-load-power: $(POWER_LOGS)
	@$(call power_figures,half,$(POWER_CORNERS),$(POWER_DIR)/power.txt)

# FAULTS
# At the judged corner, the idle figure must miss its target when the idle session reads the
# full-load activity, and when every clock pin is given its clock's own rate as if no gate closed.
# The half-load figure must miss on the full-load activity too, and a report line that cannot be
# read must stop the check.
POWER_FAULT_DIR = $(POWER_DIR)/fault

# $(1) name, $(2) checked figure, $(3) workload, $(4) its report
power_fault_figures = ! $(call power_figures,$(2),$(POWER_JUDGED),$(POWER_FAULT_DIR)/$(1).table.txt,$(3),$(4)) \
	> $(POWER_FAULT_DIR)/$(1).txt

power-fault: $(POWER_LOGS)
	@mkdir -p $(POWER_FAULT_DIR)
	@$(call power_session,$(POWER_JUDGED),idle,$(POWER_DIR)/sim/full,$(POWER_FAULT_DIR)/full_as_idle.power.log,)
	@$(call power_fault_figures,full_as_idle,idle,idle,$(POWER_FAULT_DIR)/full_as_idle.power.log)
	grep "the target is" $(POWER_FAULT_DIR)/full_as_idle.txt
	@$(call power_session,$(POWER_JUDGED),idle,$(POWER_DIR)/sim/idle,$(POWER_FAULT_DIR)/free_clocks.power.log,tests/faults/power_free_clocks.tcl)
	@$(call power_fault_figures,free_clocks,idle,idle,$(POWER_FAULT_DIR)/free_clocks.power.log)
	grep "behind a clock gate" $(POWER_FAULT_DIR)/free_clocks.txt
	@$(call power_session,$(POWER_JUDGED),half,$(POWER_DIR)/sim/full,$(POWER_FAULT_DIR)/full_as_half.power.log,)
	@$(call power_fault_figures,full_as_half,half,half,$(POWER_FAULT_DIR)/full_as_half.power.log)
	grep "the target is" $(POWER_FAULT_DIR)/full_as_half.txt
	@sed -E 's/^(Clock +[-+0-9.eE]+ +)[-+0-9.eE]+/\1-nan/' $(POWER_DIR)/$(POWER_JUDGED)/full.power.log \
		> $(POWER_FAULT_DIR)/unparsed.power.log
	@$(call power_fault_figures,unparsed,idle half,full,$(POWER_FAULT_DIR)/unparsed.power.log)
	grep "cannot parse" $(POWER_FAULT_DIR)/unparsed.txt
