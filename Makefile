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

# full sign-off: release 1.0 from the flow to GDS, the sign-off command in
# every group and the project's own checks, then the release 1.1 ECO on that
# layout with its own sign-off and the same own checks; every part runs, any
# failure fails the target, and own_checks.txt gives each part's wall time
SIGNOFF_OWN_CHECKS = equivalence-routed scan-chains scan-shift clock-check cell-check four-state

# The sign-off command reads the layout of FLOW_DIR, so that a flow run in
# another folder can be signed off beside the main one. One sign-off runs at
# a time, since each takes about 9 GB at 4 jobs.
SIGNOFF_DIR ?= $(BUILD)/signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_VARS = -D routed=$(FLOW_RESULTS) -D synthesized=$(SYNTH_DIR)
ECO1_SIGNOFF_VARS = -D routed=$(ECO1_RESULTS) -D synthesized=$(ECO1_SYNTH) -D start=$(ECO1_START)
# SIGNOFF_RECORD=--record writes the runs' figures to runs/signoff.csv,
# which is then committed, after a change that moves them
SIGNOFF_RECORD ?=

# $(call signoff_part,folder,configuration,variables,own checks) appends to
# the shell's status; the run goes to FOLDER/cfm_top, where the hand-off
# finds it, and the checks' logs and own_checks.txt beside it
define signoff_part
	mkdir -p $(1); rm -f $(1)/own_checks.txt; \
	start=$$(date +%s); \
	signoff run $(2) -j $(SIGNOFF_JOBS) $(3) $(SIGNOFF_RECORD) --out $(1)/$(TOP) > $(1)/$(TOP).log 2>&1; \
	code=$$?; echo "$(2): $$(tail -n 1 $(1)/$(TOP).log)"; \
	if [ $$code -ne 0 ]; then status=1; fi; \
	echo "signoff run: exit $$code, $$(( ($$(date +%s) - start) / 60 )) min" >> $(1)/own_checks.txt; \
	for check in $(4); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check FLOW_DIR=$(FLOW_DIR) > $(1)/$$check.log 2>&1; then \
	    result=pass; \
	  else \
	    result="FAIL, see $(1)/$$check.log"; status=1; \
	  fi; \
	  echo "$$check: $$result, $$(( ($$(date +%s) - start) / 60 )) min" | tee -a $(1)/own_checks.txt; \
	done;
endef

signoff: final
	@status=0; \
	$(call signoff_part,$(SIGNOFF_DIR),$(SIGNOFF_CONFIG),$(SIGNOFF_VARS),$(SIGNOFF_OWN_CHECKS)) \
	start=$$(date +%s); \
	if $(MAKE) --no-print-directory eco1-final > $(SIGNOFF_DIR)/eco1-final.log 2>&1; then \
	  echo "release 1.1 layout: built, $$(( ($$(date +%s) - start) / 60 )) min" | tee -a $(SIGNOFF_DIR)/own_checks.txt; \
	  $(call signoff_part,$(SIGNOFF_DIR)/eco1,signoff/cfm_top_eco1.toml,$(ECO1_SIGNOFF_VARS),$(ECO1_OWN_CHECKS)) \
	else \
	  echo "release 1.1 layout: FAIL, see $(SIGNOFF_DIR)/eco1-final.log" | tee -a $(SIGNOFF_DIR)/own_checks.txt; status=1; \
	fi; \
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
