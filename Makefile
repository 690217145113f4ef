SHELL := /bin/bash
BUILD ?= build

# CORE PERIOD
# Both levels are laid out once, at the 1.4 GHz grade's period, and signed off at both grades.
# GRADE picks the period at which our own scripts judge the layouts (1400 or 1350).
export LAYOUT_PERIOD := 714.3
GRADE ?= 1400
GRADE_PERIOD_1400 := 714.3
GRADE_PERIOD_1350 := 740.7
GRADE_PERIOD = $(or $(GRADE_PERIOD_$(GRADE)),$(error GRADE is 1400 or 1350, not $(GRADE)))
export CORE_PERIOD = $(GRADE_PERIOD)

.PHONY: all help test model-test cases unit-tests
all: help

test: model-test bench

model-test:
	python3 -m unittest discover -s model -t .

cases:
	python3 tests/gen_cases.py

# Every bench runs, and a failing one is named at the end.
UNIT_BENCHES := tile ctrl span checker top reset_sync tile_hold settings status tile_shell tile_clear lanes

# The benches that kill the surviving mutants of sign-off's draw, which CI runs.
MUTANT_BENCHES := reset_sync settings tile_hold tile_shell tile_clear checker

# The core_reset and pilots runs of the top bench on a copy of the RTL with one lane a tile, at
# both grades' periods, and with three at the 1.4 GHz grade's, which the bench's own runs leave out.
.PHONY: lanes
lanes:
	bash tests/lanes/run.sh
	LANES=3 PERIODS=0.7143 bash tests/lanes/run.sh

.PHONY: mutant-benches
mutant-benches:
	@$(MAKE) --no-print-directory unit-tests UNIT_BENCHES="$(MUTANT_BENCHES)"

unit-tests:
	@failed=""; \
	for bench in $(UNIT_BENCHES); do \
	  bash tests/$$bench/run.sh || failed="$$failed $$bench"; \
	done; \
	if [ -n "$$failed" ]; then echo "unit-tests: failed:$$failed"; exit 1; fi

help:
	@echo "make test           model unit tests and the bench on RTL"
	@echo "make cases          regenerate tests/cases from the reference model"
	@echo "make lanes          the core_reset and pilots runs at LANES = 1 and both grades' periods"
	@echo "make synth-tile     synthesis of cpr_tile"
	@echo "make place-tile     cpr_tile through placement"
	@echo "make synth-top      synthesis of cpr with the tile as a hardened block"
	@echo "make place-top      cpr through placement"
	@echo "make checks         scan shift, four-state reset and figures of the placed levels"
	@echo "make spares         the spare cells of both final layouts against their plan (spares-fault)"
	@echo "make spares-eco     the spares that a metal-only ECO took, on the ECO'd top against the base's (spares-eco-fault)"
	@echo "make final-top      cpr through routing, the repair stage, fill and GDS"
	@echo "make area-table     the top's cell area by origin at every stage of the layout, into build/cpr/area"
	@echo "make power          idle and half-load power of the routed top, against full load"
	@echo "make flat-timing    timing of both routed levels as one hierarchy"
	@echo "make handoff        GDS, abstracts, Liberty, netlists, SPEF and SDC of both levels, with a manifest"
	@echo "make handoff-compare the top's Liberty at its ports against flat timing, at SS and FF"
	@echo "GRADE=1350          flat timing, power and handoff-compare at 1.35 GHz (1.4 GHz by default)"
	@echo "make final-eco      a metal-only ECO on the final top (ECO_PATCH=FILE; views-eco, eco-checks)"
	@echo "make signoff        every level to GDS, the whole sign-off run of each, and our own scripts"

-include tools/tools.mk
-include tools/checks.mk
-include tb/bench.mk
-include flow/cpr_tile/cpr_tile.mk
-include flow/cpr/cpr.mk
-include flow/cpr_eco/eco.mk
-include scripts/checks.mk
-include scripts/spares/spares.mk
-include scripts/area/area.mk
-include scripts/power/power.mk
-include scripts/flat/flat.mk
-include flow/handoff.mk

# DOCUMENT PICTURES
# doc/images is written by this target from the routed layouts of both levels, and committed.
.PHONY: doc-images
doc-images:
	PICTURE_DEF=$(abspath $(TOP_BUILD)/final/cpr.def) PICTURE_FILE=$(abspath doc/images/cpr_route.png) PICTURE_RESOLUTION=0.455 \
	QT_QPA_PLATFORM=offscreen $(TOP_ORFS_MAKE) OPENROAD_EXE=$(shell command -v openroad) RUN_SCRIPT=$(abspath flow/cpr/picture.tcl) run \
	> $(BUILD)/doc-images.log 2>&1 || { tail -20 $(BUILD)/doc-images.log; exit 1; }
	RESOLUTION=0.124 LEF_LIST=$(TILE_BUILD)/stages/lefs.txt DEF=$(TILE_BUILD)/stages/6_final.def OUT=doc/images/cpr_tile $(TILE_PICTURE) \
	>> $(BUILD)/doc-images.log 2>&1 || { tail -20 $(BUILD)/doc-images.log; exit 1; }

# SIGN-OFF
# Every level from the committed files to GDS and views, built once at the layout period, then the
# whole sign-off run of each level at each grade, one at a time, then our own scripts: those that
# read the core period at each grade, the rest once. A failing step is reported and the rest still
# run, so that the list of misses is whole.
SIGNOFF_LEVELS := cpr_tile cpr_tile_1400 cpr cpr_1400
SIGNOFF_OWN := checks checks-top reset-4state-final spares spares-fault loop-latency loop-latency-fault eq-tile eq-top eq-top-fault \
	handoff-sdc-fault
SIGNOFF_OWN_BY_GRADE := flat-timing flat-clock flat-budgets flat-fault power power-fault

.PHONY: signoff
signoff:
	@failed=0; \
	$(MAKE) --no-print-directory place-tile final-tile views-tile || failed=1; \
	$(MAKE) --no-print-directory place-top final-top views-top || failed=1; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml --out $(BUILD)/signoff/$$level || failed=1; \
	done; \
	for target in $(SIGNOFF_OWN); do \
	  $(MAKE) --no-print-directory $$target || { echo "signoff: $$target failed"; failed=1; }; \
	done; \
	for grade in 1350 1400; do \
	  for target in $(SIGNOFF_OWN_BY_GRADE); do \
	    $(MAKE) --no-print-directory $$target GRADE=$$grade || { echo "signoff: $$target at grade $$grade failed"; failed=1; }; \
	  done; \
	done; \
	exit $$failed
