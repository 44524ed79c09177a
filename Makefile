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
-include flow/compact.mk

.PHONY: all ci function early-check signoff clean

all: place

# sign-off function groups, as CI runs them
function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*

# full sign-off of three levels: release 1.0 from the flow to GDS, the
# release 1.1 ECO on that layout and the compact derivative, release 2.0,
# each with the sign-off command and every own check. Each part is a make
# target of its own, so that a layout or an own check runs beside a sign-off
# run; the sign-off runs follow one another, since two of them side by side
# were not measured to fit. A layout is built with one make job, as the flow
# steps follow one another. Any failure fails the target, parts.tsv gives
# each part's result, wall time and peak memory, and own_checks.txt in each
# level's folder the results of its own checks.
SIGNOFF_DIR ?= $(BUILD)/signoff
SIGNOFF_JOBS ?= 8
SIGNOFF_PARALLEL ?= 3
SIGNOFF_PARTS = $(SIGNOFF_DIR)/parts
SIGNOFF_TABLE = $(SIGNOFF_DIR)/parts.tsv
# SIGNOFF_RECORD=--record writes the runs' figures to runs/signoff.csv,
# which is then committed, after a change that moves them
SIGNOFF_RECORD ?=
RUN_PART = python3 $(CFM_ROOT)/scripts/run_part.py --record $(SIGNOFF_TABLE)
# the timing sessions of a clock check run side by side
OWN_CHECK_JOBS = 3

# levels: results folder, configuration, variables, layout target, own checks
SIGNOFF_LEVELS = base compact eco1
SIGNOFF_OWN_CHECKS = equivalence-routed scan-chains scan-shift clock-check cell-check floorplan-check-routed four-state

base_FOLDER = $(SIGNOFF_DIR)
base_CONFIG = $(SIGNOFF_CONFIG)
base_VARS = -D routed=$(FLOW_RESULTS) -D synthesized=$(SYNTH_DIR)
base_LAYOUT = final
base_CHECKS = $(SIGNOFF_OWN_CHECKS)

compact_FOLDER = $(SIGNOFF_DIR)/compact
compact_CONFIG = signoff/cfm_top_compact.toml
compact_VARS = -D routed=$(COMPACT_RESULTS) -D synthesized=$(ECO1_SYNTH)
compact_LAYOUT = compact-final
compact_CHECKS = $(COMPACT_OWN_CHECKS)
compact_AFTER = base

eco1_FOLDER = $(SIGNOFF_DIR)/eco1
eco1_CONFIG = signoff/cfm_top_eco1.toml
eco1_VARS = -D routed=$(ECO1_RESULTS) -D synthesized=$(ECO1_SYNTH) -D start=$(ECO1_START)
eco1_LAYOUT = eco1-final
eco1_LAYOUT_NEEDS = base
eco1_CHECKS = $(ECO1_OWN_CHECKS)
eco1_AFTER = compact

# $(call signoff_level,level) writes the rules of one level's parts; a part
# that needs another records a failure without running when that one failed
define signoff_level
$(SIGNOFF_PARTS)/$(1)-layout: $(SIGNOFF_PARTS)/synthesis $(if $($(1)_LAYOUT_NEEDS),$(SIGNOFF_PARTS)/$($(1)_LAYOUT_NEEDS)-layout)
	@mkdir -p $($(1)_FOLDER)
	@$(RUN_PART) --name $(1)-layout --log $($(1)_FOLDER)/$(1)-layout.log --status $$@ \
	  --needs $$^ -- $(MAKE) -j1 --no-print-directory $($(1)_LAYOUT)

$(SIGNOFF_PARTS)/$(1)-signoff: $(SIGNOFF_PARTS)/$(1)-layout | $(if $($(1)_AFTER),$(SIGNOFF_PARTS)/$($(1)_AFTER)-signoff)
	@$(RUN_PART) --name $(1)-signoff --log $($(1)_FOLDER)/$(TOP).log --status $$@ --needs $$< -- \
	  signoff run $($(1)_CONFIG) -j $(SIGNOFF_JOBS) $($(1)_VARS) $(SIGNOFF_RECORD) --out $($(1)_FOLDER)/$(TOP)

$(foreach check,$($(1)_CHECKS),$(SIGNOFF_PARTS)/$(1)-check-$(check)): $(SIGNOFF_PARTS)/$(1)-check-%: $(SIGNOFF_PARTS)/$(1)-layout
	@$(RUN_PART) --name $$(if $$(filter $(1)-%,$$*),$$*,$(1)-$$*) --log $($(1)_FOLDER)/$$*.log --status $$@ --needs $$< \
	  --summary $($(1)_FOLDER)/own_checks.txt --check $$* -- \
	  $(MAKE) --no-print-directory -j $(OWN_CHECK_JOBS) $$*

SIGNOFF_PART_FILES += $(SIGNOFF_PARTS)/$(1)-layout $(SIGNOFF_PARTS)/$(1)-signoff $(foreach check,$($(1)_CHECKS),$(SIGNOFF_PARTS)/$(1)-check-$(check))
endef

$(SIGNOFF_PARTS)/synthesis:
	@mkdir -p $(SIGNOFF_PARTS)
	@$(RUN_PART) --name synthesis --log $(SIGNOFF_DIR)/synthesis.log --status $@ -- \
	  $(MAKE) --no-print-directory synth compact-synth

$(foreach level,$(SIGNOFF_LEVELS),$(eval $(call signoff_level,$(level))))

.PHONY: signoff-parts
signoff-parts: $(SIGNOFF_PART_FILES)

signoff:
	@rm -rf $(SIGNOFF_PARTS) $(SIGNOFF_TABLE) $(foreach level,$(SIGNOFF_LEVELS),$($(level)_FOLDER)/own_checks.txt)
	@mkdir -p $(SIGNOFF_PARTS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(SIGNOFF_PARALLEL) signoff-parts; \
	echo "make signoff: $$(( ($$(date +%s) - start) / 60 )) min" | tee -a $(SIGNOFF_TABLE); \
	for level in $(SIGNOFF_LEVELS); do tail -n 1 $(SIGNOFF_DIR)/$$([ $$level = base ] || echo $$level/)$(TOP).log 2>/dev/null; done; \
	status=0; for part in $(notdir $(SIGNOFF_PARTS)/synthesis $(SIGNOFF_PART_FILES)); do \
	  if ! grep -q "^pass" $(SIGNOFF_PARTS)/$$part 2>/dev/null; then echo "make signoff: $$part did not pass"; status=1; fi; \
	done; \
	grep FAIL $(SIGNOFF_TABLE); exit $$status

# the release run of one level, alone and after a recorded make signoff:
# make release-run RELEASE_LEVEL=compact (or base, eco1) builds the level's
# layout if it is missing and runs the sign-off command with --release
RELEASE_LEVEL ?= compact
.PHONY: release-run
release-run:
	$(MAKE) -j1 --no-print-directory $($(RELEASE_LEVEL)_LAYOUT)
	@mkdir -p $(SIGNOFF_DIR)/release
	signoff run $($(RELEASE_LEVEL)_CONFIG) -j $(SIGNOFF_JOBS) $($(RELEASE_LEVEL)_VARS) --release \
	  --out $(SIGNOFF_DIR)/release/$(RELEASE_LEVEL) 2>&1 | tee $(SIGNOFF_DIR)/release/$(RELEASE_LEVEL).log; \
	  exit $${PIPESTATUS[0]}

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
