# Hermon-CCP build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON ?= python3
BUILD := build
SIGNOFF_CONFIG := signoff/hermon_ccp.toml
THREADS ?= 8

.PHONY: help test model cases unit bench fourstate mutant-proofs select-mutants function early-check own-checks power-sources signoff clean

help:
	@echo "make test       CI checks: model, unit benches, signoff function group, flow to global placement, early sign-off"
	@echo "                (side by side within THREADS, a log for each part in $(BUILD)/test)"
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
# Every bench runs, and the target fails if any of them fails.
unit:
	rc=0; \
	bash tests/unit/run_solver.sh || rc=1; \
	bash tests/unit/run_s2.sh || rc=1; \
	bash tests/unit/run_filter.sh || rc=1; \
	bash tests/unit/run_top.sh || rc=1; \
	if [ $$rc -ne 0 ]; then echo "unit: FAIL"; else echo "unit: PASS"; fi; exit $$rc

# Top-level bench
bench:
	bash tb/run_bench.sh

# Sign-off function group
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# Proofs that the mutants which survive the bench change nothing at the ports
mutant-proofs:
	bash tests/mutants/run_proofs.sh

# Mutants of the hand-over select term, each of which the bench must fail (five bench builds, about
# 16 minutes; not part of make test)
select-mutants:
	bash tests/mutants/run_select_mutant.sh

# Four-state reset simulation of the RTL
fourstate:
	bash scripts/fourstate.sh rtl

include flow/flow.mk

# Logs of make test, one for each part
TEST_LOGS := $(BUILD)/test

# Thread shares of make test
# Synthesis and floorplan run on one thread, beside the source checks on one and sign-off's function
# group on all but three, since sign-off starts a compile of four jobs as soon as one of its cores is
# free. Placement follows on the flow's own NUM_CORES, beside the function group's tail (see test). The
# early sign-off takes all but two, one for the floorplan check beside it and one for sign-off's own
# process.
TEST_FUNCTION_THREADS = $(shell echo $$(( $(THREADS) > 3 ? $(THREADS) - 3 : 1 )))
TEST_EARLY_THREADS = $(shell echo $$(( $(THREADS) > 2 ? $(THREADS) - 2 : 1 )))

# Constraints and taps on the placed database, the floorplan check and the placement report
# The early sign-off runs beside the other two, each into a log of its own, and the logs are printed
# when all have finished. The other two run one after the other, since each sub-make writes the
# flow's stage hashes (run side by side, they met on the platform's).
early-check: place
	@mkdir -p $(TEST_LOGS)
	@echo "early-check: signoff --early and check_floorplan, logs $(TEST_LOGS)/early_signoff.log and early_floorplan.log"
	@rc=0; \
	signoff run $(SIGNOFF_CONFIG) --early $(PD_RESULTS)/3_place.odb -j $(TEST_EARLY_THREADS) --out $(BUILD)/signoff/early \
	  > $(TEST_LOGS)/early_signoff.log 2>&1 & early=$$!; \
	$(MAKE) --no-print-directory check_floorplan > $(TEST_LOGS)/early_floorplan.log 2>&1 || rc=1; \
	$(MAKE) --no-print-directory place-report > $(TEST_LOGS)/place_report.log 2>&1 || \
	  { rc=1; echo "early-check: place-report FAIL, $(TEST_LOGS)/place_report.log"; }; \
	wait $$early || rc=1; \
	cat $(TEST_LOGS)/early_signoff.log $(TEST_LOGS)/early_floorplan.log; \
	echo "early-check: $$(tail -n 1 $(TEST_LOGS)/early_signoff.log | cut -d: -f1), $$(grep -v '^make' $(TEST_LOGS)/early_floorplan.log | tail -n 1)"; \
	exit $$rc

# Run a part of make test into its own log, and echo its verdict with the last line of the log
# that is not make's own or a stamp copy
# $(1): part, $(2): make goals and settings
define test_part
( start=$$(date +%s); status=0; \
  $(MAKE) --no-print-directory $(2) > $(TEST_LOGS)/$(1).log 2>&1 || status=1; \
  verdict=PASS; [ $$status -eq 0 ] || verdict=FAIL; \
  echo "test: $(1) $$verdict after $$(( $$(date +%s) - start )) s, $(TEST_LOGS)/$(1).log: $$(grep -v -E '^(make|cp )' $(TEST_LOGS)/$(1).log | tail -n 1)"; \
  [ $$status -eq 0 ] )
endef

# CI checks
# The flow runs floorplan, placement and the early sign-off one after the other, beside the checks that
# read only the sources and the function group. Placement starts as soon as the floorplan exists: its
# placement steps used under two cores on average in run full20a (global placement at 160% CPU), so it
# shares the machine with the function group. A failed part fails the test, and every other part still
# runs unless it needs that part's result.
test:
	@rm -rf $(TEST_LOGS) && mkdir -p $(TEST_LOGS)
	@start=$$(date +%s); rc=0; \
	{ if ! $(call test_part,floorplan,floorplan); then \
	    echo "test: place FAIL, not run without a floorplan"; echo "test: early-check FAIL, not run without a placement"; exit 1; \
	  elif ! $(call test_part,place,place); then \
	    echo "test: early-check FAIL, not run without a placement"; exit 1; \
	  else \
	    $(call test_part,early-check,early-check); \
	  fi; } & flow=$$!; \
	$(call test_part,function,function THREADS=$(TEST_FUNCTION_THREADS)) & function=$$!; \
	{ sources_rc=0; \
	  for part in model unit bench fourstate mutant-proofs; do $(call test_part,$$part,$$part THREADS=1) || sources_rc=1; done; \
	  exit $$sources_rc; } & sources=$$!; \
	wait $$sources || rc=1; \
	wait $$function || rc=1; \
	wait $$flow || rc=1; \
	verdict=PASS; [ $$rc -eq 0 ] || verdict=FAIL; \
	echo "test: $$verdict after $$(( $$(date +%s) - start )) s"; \
	exit $$rc

# The project's own checks on the routed design
# Every check runs, and the target fails if any of them fails.
own-checks: final
	rc=0; \
	bash scripts/scan_flush.sh $(PD_FINAL)/6_final.v $(PD_FINAL)/scan_chains.txt || rc=1; \
	bash scripts/fourstate.sh $(PD_FINAL)/6_final.v || rc=1; \
	python3 scripts/check_layers.py $(PD_FINAL)/6_final.gds $(PD_FINAL)/6_final.def || rc=1; \
	CHECK_ODB=$(PD_FINAL)/6_final.odb openroad -no_init -no_splash -exit scripts/check_vt_share.tcl || rc=1; \
	CHECK_ODB=$(PD_FINAL)/6_final.odb openroad -no_init -no_splash -exit scripts/check_reset_flags.tcl || rc=1; \
	$(PD_ORFS_FINAL) run RUN_SCRIPT=$(PD_REPOSITORY)/scripts/final_figures.tcl RUN_LOG_NAME_STEM=6_figures || rc=1; \
	CHECK_ROUTED=$(PD_FINAL)/6_final.odb $(MAKE) --no-print-directory check_floorplan || rc=1; \
	if [ $$rc -ne 0 ]; then echo "own-checks: FAIL"; else echo "own-checks: PASS"; fi; exit $$rc

# Feed points of the static drop analysis, written from the routed database's M7 straps
# The committed signoff/power_sources.toml must equal what the routed database gives.
power-sources: final
	POWER_ODB=$(PD_FINAL)/6_final.odb openroad -no_init -no_splash -exit scripts/power_sources.tcl > $(BUILD)/power_sources.toml
	@cmp -s $(BUILD)/power_sources.toml signoff/power_sources.toml || { \
	  echo "power-sources: FAIL, signoff/power_sources.toml differs from $(BUILD)/power_sources.toml"; exit 1; }
	@echo "power-sources: PASS, signoff/power_sources.toml matches the routed straps"

# Full rebuild and sign-off
# The views and their comparison run first but do not stop sign-off when they fail. The clock-path
# slew check reads the extracted parasitics that sign-off writes, so it runs after it.
PD_SIGNOFF_OUT = $(BUILD)/signoff/hermon_ccp
signoff: final power-sources
	rc=0; $(MAKE) --no-print-directory place-report || rc=1; \
	$(MAKE) --no-print-directory views || rc=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --out $(PD_SIGNOFF_OUT) --record || rc=$$?; \
	CHECK_ODB=$(PD_FINAL)/6_final.odb CHECK_PARASITICS=$(PD_SIGNOFF_OUT)/parasitics \
	  CHECK_REPORT=$(BUILD)/clock_slew.txt bash scripts/check_clock_slew.sh || rc=1; \
	$(MAKE) --no-print-directory own-checks || rc=1; exit $$rc

clean:
	rm -rf $(BUILD)/*
