POWER_DIR := $(BUILD)/power
POWER_WORKLOADS := full half idle
IDLE_POWER_MAX := 15
HALF_LOAD_POWER_MAX := 58
POWER_ANNOTATED_MIN := 95
POWER_THREADS ?= 4
POWER_PERIOD_PS := 740.7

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

POWER_LIBRARY_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
POWER_LIBERTY = $(foreach group,AO OA INVBUF SIMPLE SEQ,$(foreach flavour,RVT LVT SLVT,\
	$(wildcard $(POWER_LIBRARY_DIR)/asap7sc7p5t_$(group)_$(flavour)_TT_*.lib*))) \
	$(POWER_LIBRARY_DIR)/fakeregfile_128x64.lib $(POWER_LIBRARY_DIR)/fakeram7_128x64.lib
POWER_BLOCK_LIBERTY ?= $(TILE_VIEWS)/cpr_tile_tt.lib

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
	POWER_SPEF=$(@D)/cpr.spef POWER_LIBERTY="$(POWER_LIBERTY)" POWER_BLOCK_LIBERTY=$(POWER_BLOCK_LIBERTY) \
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
	$(call GATE_SIM,$<,power_tb) +test=$* +period_ns=$(BENCH_PERIOD) +window_start=$(POWER_WINDOW_START_$*) \
		+window_cycles=$(POWER_WINDOW_CYCLES) +activity=$(@D)/$*.vcd > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@grep "^POWER WINDOW" $@.new
	mv $@.new $@

# POWER
# $(1) workload, $(2) simulation log and dump, $(3) report, $(4) fault script
define power_session
	window=($$(awk '/^POWER WINDOW/ { print $$7, $$9 }' $(2).log)); \
	test $${#window[@]} -eq 2 || { echo "power: no window in $(2).log"; exit 1; }; \
	POWER_WORKLOAD=$(1) POWER_TOP=cpr POWER_BLOCK=cpr_tile POWER_THREADS=$(POWER_THREADS) \
	POWER_TOP_NETLIST=$(POWER_DIR)/top/cpr.v POWER_TOP_SPEF=$(POWER_DIR)/top/cpr.spef \
	POWER_BLOCK_NETLIST=$(POWER_DIR)/block/cpr_tile.v POWER_BLOCK_SPEF=$(POWER_DIR)/block/cpr_tile.spef \
	POWER_CLOCK_TREE_BUILT=$$(awk '/^clock tree built/ { print $$4 }' $(POWER_DIR)/top/source.txt) \
	POWER_SDC=constraints/cpr_func.sdc POWER_LIBERTY="$(POWER_LIBERTY)" POWER_SCOPE=power_tb/bench/dut \
	POWER_ACTIVITY=$(2).vcd POWER_BEGIN_PS=$${window[0]} POWER_END_PS=$${window[1]} POWER_FAULT=$(4) \
	$(DATABASE_RUN) scripts/power/power.tcl > $(3).new 2>&1 || { grep -v -e '^read ' -e 'STA-1[0-9]*]' $(3).new | tail -20; exit 1; }; \
	mv $(3).new $(3)
endef

$(POWER_WORKLOADS:%=$(POWER_DIR)/%.power.log): $(POWER_DIR)/%.power.log: $(POWER_DIR)/sim/%.log scripts/power/power.tcl constraints/cpr_func.sdc
	@$(call power_session,$*,$(POWER_DIR)/sim/$*,$@,)

POWER_LOGS = $(foreach workload,$(POWER_WORKLOADS),$(POWER_DIR)/sim/$(workload).log $(POWER_DIR)/$(workload).power.log)

# $(1) checked figures, $(2) idle power report
power_figures = python3 scripts/power/figures.py --check $(1) \
	--full-sim $(POWER_DIR)/sim/full.log --full-power $(POWER_DIR)/full.power.log \
	--half-sim $(POWER_DIR)/sim/half.log --half-power $(POWER_DIR)/half.power.log \
	--idle-sim $(POWER_DIR)/sim/idle.log --idle-power $(2) \
	--idle-max $(IDLE_POWER_MAX) --half-max $(HALF_LOAD_POWER_MAX) --cycles $(POWER_WINDOW_CYCLES) \
	--period-ps $(POWER_PERIOD_PS) --annotated-min $(POWER_ANNOTATED_MIN) --source $(POWER_DIR)/top/source.txt

power: $(POWER_LOGS)
	@$(call power_figures,idle half,$(POWER_DIR)/idle.power.log)
idle-power: $(POWER_LOGS)
	@$(call power_figures,idle,$(POWER_DIR)/idle.power.log)
half-load-power: $(POWER_LOGS)
	@$(call power_figures,half,$(POWER_DIR)/idle.power.log)

# FAULTS
# The idle figure must miss its target when the idle session reads the full-load activity, and
# when every clock pin is given its clock's own rate as if no gate closed.
power-fault: $(POWER_LOGS)
	@mkdir -p $(POWER_DIR)/fault
	@$(call power_session,idle,$(POWER_DIR)/sim/full,$(POWER_DIR)/fault/full_as_idle.power.log,)
	@! $(call power_figures,idle,$(POWER_DIR)/fault/full_as_idle.power.log) > $(POWER_DIR)/fault/full_as_idle.txt
	grep "the target is" $(POWER_DIR)/fault/full_as_idle.txt
	@$(call power_session,idle,$(POWER_DIR)/sim/idle,$(POWER_DIR)/fault/free_clocks.power.log,tests/faults/power_free_clocks.tcl)
	@! $(call power_figures,idle,$(POWER_DIR)/fault/free_clocks.power.log) > $(POWER_DIR)/fault/free_clocks.txt
	grep "behind a clock gate" $(POWER_DIR)/fault/free_clocks.txt
