# SYNTHESIS
GATESYN ?= gatesyn
SYNTHESIZE = $(GATESYN) tools/synth.tcl
SYNTH_SDC_DIR ?= /opt/signoff

# PLACE AND ROUTE
LAYPNR ?= laypnr
PNR_EXE := $(shell command -v $(LAYPNR))

# The router's own options, behind procedures that the layout's scripts source.
export ROUTER_HOOKS ?= $(abspath tools/router_hooks.tcl)

# SIMULATION AND EQUIVALENCE
POPPY ?= poppy
EQCHECK ?= eqcheck

# VERSIONS
.PHONY: tool-versions
tool-versions:
	@$(GATESYN) --version
	@$(PNR_EXE) --version
	@$(POPPY) --version
	@$(EQCHECK) --version

# FOUR-STATE BENCH
BENCH_SIM ?= $(POPPY) sim --threads 1 --timescale 1ns/1ps

# FOUR-STATE UNIT BENCHES
export UNIT_SIM ?= $(POPPY) sim --threads 1 --build-threads 2

# RANDOM START STATES
# $RANDOM_START_SIM START MODULE ARGUMENTS: UNIT_SIM with the registers of MODULE started at random
export RANDOM_START_SIM ?= bash $(abspath tools/random_start.sh)

# EQUIVALENCE
include tools/eqcheck.mk

# TOOLS PRESENT
.PHONY: tool-check
tool-check:
	@for tool in signoff $(GATESYN) $(LAYPNR) $(POPPY) $(EQCHECK) verilator openroad; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
