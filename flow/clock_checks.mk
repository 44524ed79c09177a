CLOCK_CHECKS_DIR = $(CFM_ROOT)/build/clock_checks
CLOCK_DEF ?= $(FINAL_DEF)
# CLOCK_SPEF=estimate times an earlier stage with wires estimated from placement
CLOCK_SPEF ?= $(FLOW_RESULTS)/6_final.spef
CLOCK_FUNC_SDC ?= $(CFM_ROOT)/$(FUNC_SDC)
CLOCK_SHIFT_SDC ?= $(CFM_ROOT)/$(SHIFT_SDC)
CLOCK_CORNERS ?= SS FF TT
CLOCK_MODES = func shift
CLOCK_THREADS = 1

CLOCK_ARRIVALS_TCL = $(CFM_ROOT)/scripts/clock_arrivals.tcl
CLOCK_CHECK = python3 $(CFM_ROOT)/scripts/check_clocks.py --config $(CFM_ROOT)/flow/config.mk
CLOCK_TABLES = $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(CLOCK_CHECKS_DIR)/arrivals/$(mode)_$(corner).tsv))

.PHONY: clock-arrivals clock-check clock-check-bad skew-schedule

# $(call clock_arrivals_run,mode,corner,sdc,spef or estimate,table) runs one
# timing session. The flow's scan_en setting is dropped, so that the SDC
# holds scan_en as it does at sign-off.
clock_arrivals_run = cd $(CFM_ROOT) && env -u CFM_FLOW_SCAN_EN_FREE FLOW_HOME=$(FLOW_HOME) \
  CLOCK_MODE=$(1) CLOCK_CORNER=$(2) CLOCK_SDC=$(3) CLOCK_SPEF=$(4) CLOCK_DEF=$(CLOCK_DEF) CLOCK_OUT=$(5) \
  openroad -no_splash -threads $(CLOCK_THREADS) -exit $(CLOCK_ARRIVALS_TCL) > $(5:.tsv=.log) 2>&1 \
  || { tail -n 5 $(5:.tsv=.log); echo "clock arrivals of mode $(1) at $(2) failed, see $(5:.tsv=.log)" >&2; exit 1; }

# the layout, parasitics and constraints, by content
$(CLOCK_CHECKS_DIR)/inputs.sha: FORCE
	$(call content_stamp,$(CLOCK_DEF) $(filter-out estimate,$(CLOCK_SPEF)) $(CLOCK_FUNC_SDC) $(CLOCK_SHIFT_SDC) \
	  $(CLOCK_ARRIVALS_TCL),$(CLOCK_DEF) $(CLOCK_SPEF))

# one session for each mode and corner, so that no corner's delays reach another
$(CLOCK_CHECKS_DIR)/arrivals/func_%.tsv: $(CLOCK_CHECKS_DIR)/inputs.sha
	@mkdir -p $(dir $@)
	rm -f $@
	$(call clock_arrivals_run,func,$*,$(CLOCK_FUNC_SDC),$(CLOCK_SPEF),$@)

$(CLOCK_CHECKS_DIR)/arrivals/shift_%.tsv: $(CLOCK_CHECKS_DIR)/inputs.sha
	@mkdir -p $(dir $@)
	rm -f $@
	$(call clock_arrivals_run,shift,$*,$(CLOCK_SHIFT_SDC),$(CLOCK_SPEF),$@)

clock-arrivals: $(CLOCK_TABLES)

# insertion delay, port skew, skew schedule and clock-path slew
clock-check: $(CLOCK_TABLES)
	$(CLOCK_CHECK) --modes $(CLOCK_MODES) --corners $(CLOCK_CORNERS) --arrivals $(CLOCK_TABLES)

# the generator imports the checker, and leaves no byte code in scripts/
skew-schedule: $(CLOCK_TABLES)
	PYTHONDONTWRITEBYTECODE=1 python3 $(CFM_ROOT)/scripts/skew_schedule.py --config $(CFM_ROOT)/flow/config.mk --root $(CFM_ROOT) \
	  --arrivals $(CLOCK_TABLES) --out $(CFM_ROOT)/doc/skew_schedule.rst

# Every check must fail on the bad tables, each naming the planted pin, and
# on a table that is cut short, holds a line it cannot read, has no clock
# pin, comes from another layout than its companion or is missing. The SDC with a clock-path transition limit that no tree
# meets is timed on the layout, so that the limit is seen to reach the check.
CLOCK_BAD_CASES = $(CFM_ROOT)/tests/cases/clock_arrivals
CLOCK_BAD_DIR = $(CLOCK_CHECKS_DIR)/bad

define clock_must_fail
	@if $(CLOCK_CHECK) $(1) > $(CLOCK_BAD_DIR)/$(2).log 2>&1; then \
	  cat $(CLOCK_BAD_DIR)/$(2).log; echo "clock-check-bad: the case $(2) passed" >&2; exit 1; fi
	@grep -q -- $(3) $(CLOCK_BAD_DIR)/$(2).log || { cat $(CLOCK_BAD_DIR)/$(2).log; \
	  echo "clock-check-bad: the case $(2) failed without $(3)" >&2; exit 1; }
	@grep -- $(3) $(CLOCK_BAD_DIR)/$(2).log | head -n 1

endef

clock-check-bad: $(CLOCK_CHECKS_DIR)/inputs.sha
	@mkdir -p $(CLOCK_BAD_DIR)
	$(call clock_must_fail,--modes func shift --corners SS FF --arrivals $(CLOCK_BAD_CASES)/bad_*.tsv,planted,\
	  '^FAIL insertion: .*late_sink')
	$(call clock_must_fail,--modes func shift --corners SS FF --arrivals $(CLOCK_BAD_CASES)/bad_*.tsv,planted,\
	  '^FAIL port skew: core_clk at SS.*skewed_port')
	$(call clock_must_fail,--modes func shift --corners SS FF --arrivals $(CLOCK_BAD_CASES)/bad_*.tsv,planted,\
	  '^FAIL schedule: slot SRAM clock pins at SS. every pin.*u_sram_lo')
	$(call clock_must_fail,--modes func shift --corners SS FF --arrivals $(CLOCK_BAD_CASES)/bad_*.tsv,planted,\
	  '^FAIL clock slew: mode shift at SS.*slow_edge')
	$(call clock_must_fail,--modes func --corners SS --arrivals $(CLOCK_BAD_CASES)/cut_short.tsv,cut_short,\
	  '^FAIL clock checks: .*no end record')
	$(call clock_must_fail,--modes func --corners SS --arrivals $(CLOCK_BAD_CASES)/unreadable.tsv,unreadable,\
	  '^FAIL clock checks: .*unreadable.tsv:[0-9]*: ')
	$(call clock_must_fail,--modes func --corners SS FF \
	  --arrivals $(CLOCK_BAD_CASES)/bad_func_SS.tsv $(CLOCK_BAD_CASES)/other_layout.tsv,other_layout,\
	  '^FAIL clock checks: .*different layouts')
	$(call clock_must_fail,--modes func --corners SS --arrivals $(CLOCK_BAD_CASES)/no_pins.tsv,no_pins,\
	  '^FAIL clock checks: .*no clock pin')
	$(call clock_must_fail,--modes func --corners SS --arrivals $(CLOCK_BAD_DIR)/absent.tsv,absent,\
	  '^FAIL clock checks: .*no such file')
	rm -f $(CLOCK_BAD_DIR)/limit_SS.tsv
	$(call clock_arrivals_run,func,SS,$(CLOCK_BAD_CASES)/clock_path_limit.sdc,$(CLOCK_SPEF),$(CLOCK_BAD_DIR)/limit_SS.tsv)
	$(call clock_must_fail,--check slew --modes func --corners SS --arrivals $(CLOCK_BAD_DIR)/limit_SS.tsv,limit,\
	  '^FAIL clock slew: mode func at SS')
	@echo "clock-check-bad: every clock check rejected its bad input, as it must"
