# HAND-OFF
# The files that chip integration receives for the top and for the tile, which the top holds as
# its macro, copied into one folder with a manifest of their sizes and checksums.
.PHONY: handoff handoff-compare handoff-compare-fault handoff-supply-fault handoff-sdc-fault
HANDOFF_DIR ?= $(BUILD)/handoff
# The layouts are brought up to date first. With HANDOFF_LAYOUTS empty they are taken as they stand.
# The top is the ECO'd one wherever a change is given (ECO_PATCH, release 2.1's by default).
ifneq ($(strip $(ECO_PATCH)),)
HANDOFF_LAYOUTS ?= final-tile views-tile final-eco views-eco
HANDOFF_TOP_RESULTS = $(ECO_RESULTS)
HANDOFF_TOP_VIEWS = $(ECO_VIEWS)
HANDOFF_TOP_FINAL = $(ECO_BUILD)/final
HANDOFF_TOP_TARGETS = final-eco views-eco
else
HANDOFF_LAYOUTS ?= final-tile views-tile final-top views-top
HANDOFF_TOP_RESULTS = $(TOP_RESULTS)
HANDOFF_TOP_VIEWS = $(TOP_VIEWS)
HANDOFF_TOP_FINAL = $(TOP_BUILD)/final
HANDOFF_TOP_TARGETS = final-top views-top
endif
HANDOFF_CORNERS := ss tt ff
HANDOFF_GRADES := 1400 1350

# $(1) source, $(2) copy in the hand-off folder, $(3) what made the source
define handoff_copy
	cp $(1) $(HANDOFF_DIR)/$(2)
	printf '%s\t%s\t%s\n' '$(2)' '$(1)' '$(3)' >> $(HANDOFF_DIR)/files.txt
endef

# FUNCTIONAL CONSTRAINTS BY GRADE
# The grade's period is written over the read of CORE_PERIOD, rather than set in the environment
# ahead of it, so that each file stands alone and reading it leaves the integrator's own
# environment as it was.
# $(1) committed constraints, $(2) copy in the hand-off folder, $(3) period in ps
define handoff_grade_sdc
	python3 flow/handoff/grade_sdc.py $(1) $(3) $(HANDOFF_DIR)/$(2)
	printf '%s\t%s\t%s\n' '$(2)' '$(1)' 'committed, core period $(3) ps' >> $(HANDOFF_DIR)/files.txt
endef

# $(1) level, $(2) flow results, $(3) views, $(4) final folder, $(5) supply pin layer,
# $(6) layout target, $(7) views target, $(8) functional constraints, $(9) shift constraints
define handoff_level
	mkdir -p $(HANDOFF_DIR)/$(1)
	python3 scripts/handoff/supply_pins.py $(3)/$(1).lef $(5)
	$(call handoff_copy,$(4)/$(1).gds,$(1)/$(1).gds,make $(6))
	$(call handoff_copy,$(3)/$(1).lef,$(1)/$(1).lef,make $(7))
	$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_copy,$(3)/$(1)_$(corner).lib,$(1)/$(1)_$(corner).lib,make $(7) corner $(corner))
	)
	$(call handoff_copy,$(2)/6_final.spef,$(1)/$(1).spef,make $(6))
	$(foreach grade,$(HANDOFF_GRADES),$(call handoff_grade_sdc,$(8),$(1)/$(basename $(notdir $(8)))_$(grade).sdc,$(GRADE_PERIOD_$(grade)))
	)
	$(call handoff_copy,$(9),$(1)/$(notdir $(9)),committed)
	HANDOFF_DATABASE=$(2)/6_final.odb HANDOFF_NETLIST=$(HANDOFF_DIR)/$(1)/$(1).v HANDOFF_SUPPLY_NETLIST=$(HANDOFF_DIR)/$(1)/$(1)_supply.v \
	$(DATABASE_RUN) flow/handoff/netlist.tcl > $(HANDOFF_DIR)/netlist_$(1).log 2>&1 || { tail -20 $(HANDOFF_DIR)/netlist_$(1).log; exit 1; }
	printf '%s\t%s\t%s\n' '$(1)/$(1).v' '$(2)/6_final.odb' 'make handoff from 6_final.odb' '$(1)/$(1)_supply.v' '$(2)/6_final.odb' 'make handoff from 6_final.odb' >> $(HANDOFF_DIR)/files.txt
endef

handoff:
	$(if $(strip $(HANDOFF_LAYOUTS)),$(MAKE) --no-print-directory $(HANDOFF_LAYOUTS))
	rm -rf $(HANDOFF_DIR)/cpr $(HANDOFF_DIR)/cpr_tile $(HANDOFF_DIR)/files.txt $(HANDOFF_DIR)/manifest.rst
	mkdir -p $(HANDOFF_DIR)
	$(call handoff_level,cpr_tile,$(TILE_RESULTS),$(TILE_VIEWS),$(TILE_BUILD)/final,M6,final-tile,views-tile,constraints/cpr_tile_func.sdc,constraints/cpr_tile_shift.sdc)
	$(call handoff_level,cpr,$(HANDOFF_TOP_RESULTS),$(HANDOFF_TOP_VIEWS),$(HANDOFF_TOP_FINAL),M9,$(word 1,$(HANDOFF_TOP_TARGETS)),$(word 2,$(HANDOFF_TOP_TARGETS)),constraints/cpr_func.sdc,constraints/cpr_shift.sdc)
	python3 flow/handoff/manifest.py $(HANDOFF_DIR) flow/handoff/notes.rst $(BUILD) \
		$(foreach grade,$(HANDOFF_GRADES),$(grade)=$(GRADE_PERIOD_$(grade)))
	@cat $(HANDOFF_DIR)/manifest.rst

$(HANDOFF_DIR)/manifest.rst:
	@echo "handoff: no hand-off in $(HANDOFF_DIR), run make handoff first"
	@exit 1

# An abstract of the tile read as the top's must fail the supply pin check.
handoff-supply-fault: $(HANDOFF_DIR)/manifest.rst
	! python3 scripts/handoff/supply_pins.py $(HANDOFF_DIR)/cpr_tile/cpr_tile.lef M9 > $(HANDOFF_DIR)/supply_fault.txt
	grep "is not on M9 alone" $(HANDOFF_DIR)/supply_fault.txt

# Constraints that never read the period, or that read another setting, must stop the copy.
HANDOFF_SDC_FAULT = $(HANDOFF_DIR)/sdc_fault

handoff-sdc-fault:
	@mkdir -p $(HANDOFF_SDC_FAULT)
	! python3 flow/handoff/grade_sdc.py constraints/cpr_shift.sdc $(GRADE_PERIOD) $(HANDOFF_SDC_FAULT)/cpr_shift.sdc \
		> $(HANDOFF_SDC_FAULT)/no_period.txt 2>&1
	grep "reads the core period 0 times" $(HANDOFF_SDC_FAULT)/no_period.txt
	sed 's/-max 300 /-max $$::env(STREAM_BUDGET) /' constraints/cpr_func.sdc > $(HANDOFF_SDC_FAULT)/cpr_func.sdc
	! python3 flow/handoff/grade_sdc.py $(HANDOFF_SDC_FAULT)/cpr_func.sdc $(GRADE_PERIOD) $(HANDOFF_SDC_FAULT)/cpr_func_$(GRADE).sdc \
		> $(HANDOFF_SDC_FAULT)/setting.txt 2>&1
	grep "still reads STREAM_BUDGET" $(HANDOFF_SDC_FAULT)/setting.txt

# LIBERTY AGAINST FLAT TIMING
# The top's Liberty at its ports against the hand-off netlists and SPEF of both levels timed as
# one, at SS and FF, for a sample of every port group, with the hand-off constraints of GRADE.
HANDOFF_COMPARE = $(HANDOFF_DIR)/compare/$(GRADE)
HANDOFF_SAMPLE := clk {in_data[0] in_data[767] in_data[768] in_data[1535] in_valid \
	out_data[0] out_data[767] out_data[768] out_data[1535] out_valid} \
	pclk {paddr[0] paddr[11] psel penable pwrite pwdata[0] pwdata[31] prdata[0] prdata[31] pready pslverr}

# The views are written from the constraints without their drivers, so the ports are timed the same way.
# The session runs without CORE_PERIOD, so that a read of it left in the hand-off file stops it.
$(HANDOFF_COMPARE)/flat_%.log: $(HANDOFF_DIR)/manifest.rst scripts/handoff/port_timing.tcl scripts/flat/load.tcl
	@mkdir -p $(@D)
	grep -v '^\s*set_driving_cell' $(HANDOFF_DIR)/cpr/cpr_func_$(GRADE).sdc > $(@D)/cpr_func.sdc
	env -u CORE_PERIOD FLAT_MODE=func FLAT_CORNER=$(if $(filter ss,$*),slow,fast) FLAT_OUT=$(@D) FLAT_SOURCE="the hand-off of $$(date -r $< '+%F %H:%M')" \
	FLAT_LIBERTY="$(if $(filter ss,$*),$(FLAT_SLOW_LIBERTY),$(FLAT_FAST_LIBERTY))" FLAT_MACRO_LIBERTY="$(FLAT_MACRO_LIBERTY)" \
	FLAT_TILE_NETLIST=$(HANDOFF_DIR)/cpr_tile/cpr_tile.v FLAT_TILE_SPEF=$(HANDOFF_DIR)/cpr_tile/cpr_tile.spef \
	FLAT_TOP_NETLIST=$(HANDOFF_DIR)/cpr/cpr.v FLAT_TOP_SPEF=$(HANDOFF_DIR)/cpr/cpr.spef FLAT_SDC=$(@D)/cpr_func.sdc \
	HANDOFF_SAMPLE="$(HANDOFF_SAMPLE)" $(DATABASE_RUN) scripts/handoff/port_timing.tcl > $@.new 2>&1 || { tail -20 $@.new; exit 1; }
	@awk -v period=$(GRADE_PERIOD) '$$1 == "CLOCK" && $$2 == "clk" { found = 1; off = ($$4 - period) ^ 2 > 0.0025; print } \
		END { exit !found || off }' $@.new || { echo "handoff compare: clk is not timed at $(GRADE_PERIOD) ps"; exit 1; }
	mv $@.new $@

HANDOFF_COMPARE_RUN = python3 scripts/handoff/compare.py

handoff-compare: $(HANDOFF_COMPARE)/flat_ss.log $(HANDOFF_COMPARE)/flat_ff.log
	$(HANDOFF_COMPARE_RUN) --corner ss $(HANDOFF_DIR)/cpr/cpr_ss.lib $(HANDOFF_COMPARE)/flat_ss.log \
		--corner ff $(HANDOFF_DIR)/cpr/cpr_ff.lib $(HANDOFF_COMPARE)/flat_ff.log > $(HANDOFF_COMPARE)/compare.txt 2>&1; \
	status=$$?; cat $(HANDOFF_COMPARE)/compare.txt; exit $$status

# The comparison must stop on a Liberty without out_valid, on a flat run without in_data and
# on a flat line that it cannot read.
HANDOFF_FAULT = $(HANDOFF_COMPARE)/fault

handoff-compare-fault: $(HANDOFF_COMPARE)/flat_ss.log
	@mkdir -p $(HANDOFF_FAULT)
	python3 tests/faults/liberty_drop_pin.py $(HANDOFF_DIR)/cpr/cpr_ss.lib $(HANDOFF_FAULT)/cpr_ss.lib out_valid
	! $(HANDOFF_COMPARE_RUN) --corner ss $(HANDOFF_FAULT)/cpr_ss.lib $< > $(HANDOFF_FAULT)/liberty.txt 2>&1
	grep "no pin out_valid" $(HANDOFF_FAULT)/liberty.txt
	grep -v '^PORT in_data' $< > $(HANDOFF_FAULT)/flat_without_in_data.log
	! $(HANDOFF_COMPARE_RUN) --corner ss $(HANDOFF_DIR)/cpr/cpr_ss.lib $(HANDOFF_FAULT)/flat_without_in_data.log > $(HANDOFF_FAULT)/group.txt 2>&1
	grep "no sampled port of in_data" $(HANDOFF_FAULT)/group.txt
	sed '0,/^PORT in_valid clk setup /s//PORT in_valid clk setup n\/a /' $< > $(HANDOFF_FAULT)/flat_unreadable.log
	! $(HANDOFF_COMPARE_RUN) --corner ss $(HANDOFF_DIR)/cpr/cpr_ss.lib $(HANDOFF_FAULT)/flat_unreadable.log > $(HANDOFF_FAULT)/line.txt 2>&1
	grep "cannot read line" $(HANDOFF_FAULT)/line.txt
