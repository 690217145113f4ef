SHELL := /bin/bash
BUILD ?= build

.PHONY: all help test model-test cases unit-tests
all: help

test: model-test bench

model-test:
	python3 -m unittest discover -s model -t .

cases:
	python3 tests/gen_cases.py

unit-tests:
	bash tests/tile/run.sh
	bash tests/ctrl/run.sh
	bash tests/span/run.sh
	bash tests/top/run.sh

help:
	@echo "make test           model unit tests and the bench on RTL"
	@echo "make cases          regenerate tests/cases from the reference model"
	@echo "make synth-tile     synthesis of cpr_tile"
	@echo "make place-tile     cpr_tile through placement"
	@echo "make synth-top      synthesis of cpr with the tile as a hardened block"
	@echo "make place-top      cpr through placement"
	@echo "make checks         scan shift, four-state reset and figures of the placed levels"
	@echo "make final-top      cpr through routing, the ECO stage, fill and GDS"
	@echo "make power          idle and half-load power of the routed top, against full load"
	@echo "make flat-timing    timing of both routed levels as one hierarchy"
	@echo "make signoff        every level to GDS, the whole sign-off run of each, and our own scripts"

-include tools/tools.mk
-include tools/checks.mk
-include tb/bench.mk
-include flow/cpr_tile/cpr_tile.mk
-include flow/cpr/cpr.mk
-include scripts/checks.mk
-include scripts/power/power.mk
-include scripts/flat/flat.mk
