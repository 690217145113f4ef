# SYNTHESIS
GATESYN ?= gatesyn
SYNTHESIZE = $(GATESYN) tools/synth.tcl
SYNTH_SDC_DIR ?= /opt/signoff

# PLACE AND ROUTE
LAYPNR ?= laypnr
PNR_EXE := $(shell command -v $(LAYPNR))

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
