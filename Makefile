SHELL := /bin/bash
BUILD ?= build

.PHONY: all help test model-test cases
all: help

test: model-test bench

model-test:
	python3 -m unittest discover -s model -t .

cases:
	python3 tests/gen_cases.py

help:
	@echo "make test           model unit tests and the bench on RTL"
	@echo "make cases          regenerate tests/cases from the reference model"
	@echo "make synth-tile     synthesis of cpr_tile"
	@echo "make place-tile     cpr_tile through placement"
	@echo "make synth-top      synthesis of cpr with the tile as a hardened block"
	@echo "make place-top      cpr through placement"

-include tools/tools.mk
-include tools/eqcheck.mk
-include tb/bench.mk
-include flow/cpr_tile/cpr_tile.mk
-include flow/cpr/cpr.mk
