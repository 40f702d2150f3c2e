# Hermon-CCP build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
BUILD := build
SIGNOFF_CONFIG := signoff/hermon_ccp.toml
THREADS ?= 8

.PHONY: help test ci model cases unit bench function early-check signoff own-checks clean

help:
	@echo "make test       CI checks: model, unit benches, signoff function group, flow to global placement, early sign-off"
	@echo "make cases      regenerate tests/cases from the reference model"
	@echo "make bench      top-level testbench, every run"
	@echo "make place      flow through global and detailed placement"
	@echo "make final      flow to the routed database and GDS"
	@echo "make views      hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC)"
	@echo "make signoff    full rebuild and sign-off"

# Model and vectors
model:
	$(PYTHON) -m pytest -q model/test_model.py
	$(PYTHON) model/solver_program.py --out $(BUILD)/solver

cases:
	$(PYTHON) model/gen_cases.py

# Unit benches
unit:
	bash tests/unit/run_solver.sh
	bash tests/unit/run_s2.sh
	bash tests/unit/run_filter.sh
	bash tests/unit/run_top.sh

# Top-level bench
bench:
	bash tb/run_bench.sh

# Sign-off function group
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/function

include flow/flow.mk

test: model unit function place early-check

clean:
	rm -rf $(BUILD)/*
