# Hermon-CCP build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
BUILD := build
SIGNOFF_CONFIG := signoff/hermon_ccp.toml
THREADS ?= 8

.PHONY: help test model cases unit bench fourstate mutant-proofs function early-check own-checks power-sources signoff clean

help:
	@echo "make test       CI checks: model, unit benches, signoff function group, flow to global placement, early sign-off"
	@echo "make cases      regenerate tests/cases from the reference model"
	@echo "make bench      top-level testbench, every run"
	@echo "make place      flow through global and detailed placement"
	@echo "make final      flow to the routed database and GDS"
	@echo "make views      hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) and their comparison with the block"
	@echo "make signoff    full rebuild and sign-off"

# Model and vectors
model:
	$(PYTHON) -m pytest -q model/test_model.py
	$(PYTHON) model/solver_program.py --cases tests/cases --out $(BUILD)/solver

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
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# Proofs that the mutants which survive the bench change nothing at the ports
mutant-proofs:
	bash tests/mutants/run_proofs.sh

# Four-state reset simulation of the RTL
fourstate:
	bash scripts/fourstate.sh rtl

include flow/flow.mk

# Constraints and taps on the placed database, and the floorplan check
early-check: place
	signoff run $(SIGNOFF_CONFIG) --early $(PD_RESULTS)/3_place.odb -j $(THREADS) --out $(BUILD)/signoff/early
	$(MAKE) --no-print-directory check_floorplan

test: model unit bench fourstate function early-check

# The project's own checks on the routed design
# Every check runs, and the target fails if any of them fails.
own-checks: final
	rc=0; \
	bash scripts/scan_flush.sh $(PD_RESULTS)/6_final.v $(PD_RESULTS)/scan_chains.txt || rc=1; \
	bash scripts/fourstate.sh $(PD_RESULTS)/6_final.v || rc=1; \
	python3 scripts/check_layers.py $(PD_RESULTS)/6_final.gds $(PD_RESULTS)/6_final.def || rc=1; \
	CHECK_ODB=$(PD_RESULTS)/6_final.odb openroad -no_init -no_splash -exit scripts/check_vt_share.tcl || rc=1; \
	$(PD_ORFS) run RUN_SCRIPT=$(PD_REPOSITORY)/scripts/final_figures.tcl RUN_LOG_NAME_STEM=6_figures || rc=1; \
	$(MAKE) --no-print-directory check_floorplan || rc=1; \
	if [ $$rc -ne 0 ]; then echo "own-checks: FAIL"; else echo "own-checks: PASS"; fi; exit $$rc

# Feed points of the static drop analysis, written from the routed database's M7 straps
# The committed signoff/power_sources.toml must equal what the routed database gives.
power-sources: final
	POWER_ODB=$(PD_RESULTS)/6_final.odb openroad -no_init -no_splash -exit scripts/power_sources.tcl > $(BUILD)/power_sources.toml
	@cmp -s $(BUILD)/power_sources.toml signoff/power_sources.toml || { \
	  echo "power-sources: FAIL, signoff/power_sources.toml differs from $(BUILD)/power_sources.toml"; exit 1; }
	@echo "power-sources: PASS, signoff/power_sources.toml matches the routed straps"

# Full rebuild and sign-off
# The views and their comparison run first but do not stop sign-off when they fail. The clock-path
# slew check reads the extracted parasitics that sign-off writes, so it runs after it.
signoff: final power-sources
	rc=0; $(MAKE) --no-print-directory views || rc=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(BUILD)/signoff/hermon_ccp --record || rc=$$?; \
	CHECK_ODB=$(PD_RESULTS)/6_final.odb CHECK_PARASITICS=$(BUILD)/signoff/hermon_ccp/parasitics \
	  CHECK_REPORT=$(BUILD)/clock_slew.txt bash scripts/check_clock_slew.sh || rc=1; \
	$(MAKE) --no-print-directory own-checks || rc=1; exit $$rc

clean:
	rm -rf $(BUILD)/*
