SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD := build
SIGNOFF_CONFIG := signoff/cfm_top.toml
THREADS ?= 8

-include tools/cfm.mk
-include flow/flow.mk
-include flow/clock_checks.mk
include flow/scan_checks.mk
-include flow/handoff.mk
-include flow/checks.mk
-include model/model.mk
-include flow/eco1.mk

.PHONY: all ci function early-check signoff clean

all: place

# sign-off function groups, as CI runs them
function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*

# full sign-off: the flow to GDS, the sign-off command in every group, then
# the project's own checks; every one runs, and any failure fails the target
SIGNOFF_OWN_CHECKS = equivalence-routed scan-chains scan-shift clock-check cell-check four-state

# The sign-off command reads the layout of FLOW_DIR, so that a flow run in
# another folder can be signed off beside the main one.
SIGNOFF_DIR ?= $(BUILD)/signoff
SIGNOFF_VARS = -D routed=$(FLOW_RESULTS) -D synthesized=$(SYNTH_DIR)
# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv,
# which is then committed, after a change that moves them
SIGNOFF_RECORD ?=

signoff: final
	@mkdir -p $(SIGNOFF_DIR)
	@rm -f $(SIGNOFF_DIR)/own_checks.txt
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 4 $(SIGNOFF_VARS) $(SIGNOFF_RECORD) --out $(SIGNOFF_DIR)/cfm_top > $(SIGNOFF_DIR)/cfm_top.log 2>&1; \
	code=$$?; tail -n 1 $(SIGNOFF_DIR)/cfm_top.log; \
	if [ $$code -ne 0 ]; then status=1; fi; \
	echo "signoff run: exit $$code" >> $(SIGNOFF_DIR)/own_checks.txt; \
	for check in $(SIGNOFF_OWN_CHECKS); do \
	  if $(MAKE) --no-print-directory $$check FLOW_DIR=$(FLOW_DIR) > $(SIGNOFF_DIR)/$$check.log 2>&1; then \
	    echo "$$check: pass" | tee -a $(SIGNOFF_DIR)/own_checks.txt; \
	  else \
	    echo "$$check: FAIL, see $(SIGNOFF_DIR)/$$check.log" | tee -a $(SIGNOFF_DIR)/own_checks.txt; status=1; \
	  fi; \
	done; \
	exit $$status

# four-state simulation: no control output unknown after reset
FOUR_STATE_DESIGN = rtl/cfm_pkg.sv $(filter-out rtl/cfm_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
  tb/models/fakeram_256x128.sv tb/models/fakeregfile_128x64.sv tb/models/fakeram7_2048x39.sv \
  tests/throughput/kit_cells.sv
FOUR_STATE_BENCH = model/cfm_ref_pkg.sv tb/cfm_tb.sv
FOUR_STATE_TESTS = registers resets

.PHONY: four-state four-state-bad

four-state:
	$(call four_state_run,$(BUILD)/four_state,$(FOUR_STATE_DESIGN),$(FOUR_STATE_BENCH),$(FOUR_STATE_TESTS))

# the check must report the unreset stand-in
four-state-bad:
	@if $(call four_state_run,$(BUILD)/four_state_bad,tests/cases/four_state_unreset_top.sv,$(FOUR_STATE_BENCH),registers) \
	  > $(BUILD)/four_state_bad.log 2>&1; then \
	  echo "four-state-bad: the unreset stand-in passed" >&2; exit 1; fi
	@grep -q 'unknown value reported' $(BUILD)/four_state_bad.log
	@echo "four-state-bad: the unreset stand-in was reported, as it must be"
