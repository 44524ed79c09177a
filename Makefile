SHELL := /bin/bash
.DEFAULT_GOAL := all

BUILD := build
SIGNOFF_CONFIG := signoff/cfm_top.toml
THREADS ?= 8

-include tools/cfm.mk
-include flow/flow.mk
-include model/model.mk

.PHONY: all ci function early-check signoff clean

all: place

# sign-off function groups, as CI runs them
function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*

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
