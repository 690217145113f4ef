# SPARE CELLS
# The spares of each level's final layout against the plan that the flow wrote when it placed them.
.PHONY: spares spares-tile spares-top spares-eco spares-fault spares-eco-fault spares-pictures
SPARES_DIR := $(CHECKS_DIR)/spares
SPARE_CELL_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef)
SPARE_MACRO_LEFS = $(TILE_LEF) $(REGFILE_LEF) $(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef
SPARE_TILE_DEF ?= $(TILE_BUILD)/final/cpr_tile.def
SPARE_TOP_DEF ?= $(TOP_BUILD)/final/cpr.def
SPARE_ECO_DEF ?= $(ECO_BUILD)/final/cpr.def
SPARE_TAKEN ?= $(ECO_BUILD)/reports/taken_spares.tsv
SPARE_START_DEF ?= $(TOP_BUILD)/final/cpr.def

# $(1) level, $(2) final DEF, $(3) plan, $(4) LEF files
spare_check = mkdir -p $(SPARES_DIR) && python3 scripts/spares/check.py --level $(1) --def $(2) --plan $(3) \
	--lef $(4) --report $(SPARES_DIR)/$(1).txt

spares: spares-tile spares-top

spares-tile:
	@$(call spare_check,tile,$(SPARE_TILE_DEF),$(TILE_RESULTS)/spares.tsv,$(SPARE_CELL_LEFS))

# Release 1.2's change (about 90 gates and 21 flops) must find its spares within 40 um of the
# pilot checker's cells.
spares-top:
	@$(call spare_check,top,$(SPARE_TOP_DEF),$(TOP_RESULTS)/spares.tsv,$(SPARE_CELL_LEFS) $(SPARE_MACRO_LEFS)) \
	  --near u_checker. 40 90 21

# METAL-ONLY ECO
# The ECO'd top against release 2.0's plan and final top, with the spares that the ECO took.
spare_eco_inputs = for file in $(SPARE_ECO_DEF) $(SPARE_TAKEN) $(SPARE_START_DEF); do \
	  test -f $$file || { echo "$(1): no $$file"; exit 1; }; done

spares-eco:
	@$(call spare_eco_inputs,spares-eco)
	@$(call spare_check,top-eco,$(SPARE_ECO_DEF),$(TOP_RESULTS)/spares.tsv,$(SPARE_CELL_LEFS) $(SPARE_MACRO_LEFS)) \
	  --near u_checker. 40 90 21 --taken $(SPARE_TAKEN) --start $(SPARE_START_DEF)

# The check must fail on a spare with a floating input, a spare removed and a spare moved out of
# its bound, each in a copy of the tile's final layout, and on the top when more spares are asked
# of the checker's surroundings than the top has.
spares-fault:
	@mkdir -p $(SPARES_DIR)/fault
	@for fault in floating removed moved; do \
	  python3 tests/faults/spoil_spares.py $(SPARE_TILE_DEF) $(SPARES_DIR)/fault/$$fault.def $$fault || exit 1; \
	  if python3 scripts/spares/check.py --level tile-$$fault --def $(SPARES_DIR)/fault/$$fault.def \
	      --plan $(TILE_RESULTS)/spares.tsv --lef $(SPARE_CELL_LEFS) --report $(SPARES_DIR)/fault/$$fault.txt \
	      > $(SPARES_DIR)/fault/$$fault.log 2>&1; then \
	    echo "spares-fault: the check passed a layout with a spare $$fault"; exit 1; \
	  fi; \
	  grep -m1 "^SPARE FAIL" $(SPARES_DIR)/fault/$$fault.log || { tail -5 $(SPARES_DIR)/fault/$$fault.log; exit 1; }; \
	done
	@if $(call spare_check,top-short,$(SPARE_TOP_DEF),$(TOP_RESULTS)/spares.tsv,$(SPARE_CELL_LEFS) $(SPARE_MACRO_LEFS)) \
	    --near u_checker. 40 2000 500 > $(SPARES_DIR)/fault/short.log 2>&1; then \
	  echo "spares-fault: the check passed with too few spares near the checker"; exit 1; \
	fi
	@grep -m1 "^SPARE FAIL only" $(SPARES_DIR)/fault/short.log

# On an ECO'd top the check must fail on a taken spare whose first listed input is back on the tie
# net, and on a taken spare moved by 20 sites, which stays within its group's bound.
spares-eco-fault:
	@mkdir -p $(SPARES_DIR)/fault
	@$(call spare_eco_inputs,spares-eco-fault)
	@for fault in eco-tied eco-moved; do \
	  case $$fault in eco-tied) expected="taken but still on its group's tie";; eco-moved) expected="moved from";; esac; \
	  python3 tests/faults/spoil_spares.py $(SPARE_ECO_DEF) $(SPARES_DIR)/fault/$$fault.def $$fault $(SPARE_TAKEN) || exit 1; \
	  if python3 scripts/spares/check.py --level top-$$fault --def $(SPARES_DIR)/fault/$$fault.def \
	      --plan $(TOP_RESULTS)/spares.tsv --lef $(SPARE_CELL_LEFS) $(SPARE_MACRO_LEFS) --report $(SPARES_DIR)/fault/$$fault.txt \
	      --taken $(SPARE_TAKEN) --start $(SPARE_START_DEF) > $(SPARES_DIR)/fault/$$fault.log 2>&1; then \
	    echo "spares-fault: the check passed an ECO'd top with $$fault"; exit 1; \
	  fi; \
	  grep -m1 "^SPARE FAIL .*$$expected" $(SPARES_DIR)/fault/$$fault.log || { tail -5 $(SPARES_DIR)/fault/$$fault.log; exit 1; }; \
	done

# PICTURES
# Each level's final layout with its spares in red, committed in doc/images.
spares-pictures:
	@mkdir -p $(SPARES_DIR)
	cut -f7 $(TILE_RESULTS)/spares.tsv | grep -v '^#' > $(SPARES_DIR)/tile_names.txt
	cut -f7 $(TOP_RESULTS)/spares.tsv | grep -v '^#' > $(SPARES_DIR)/top_names.txt
	$(PYTHON_EXE) flow/cpr_eco/picture.py $(SPARE_TILE_DEF) $(SPARES_DIR)/tile_names.txt --lef $(SPARE_CELL_LEFS) \
	  --window 0 0 37.152 82.89 --out doc/images/cpr_tile_spares.png
	$(PYTHON_EXE) flow/cpr_eco/picture.py $(SPARE_TOP_DEF) $(SPARES_DIR)/top_names.txt --lef $(SPARE_CELL_LEFS) $(SPARE_MACRO_LEFS) \
	  --window 0 0 300.24 228.96 --out doc/images/cpr_spares.png
