CLOCK_CHECKS_DIR ?= $(CFM_ROOT)/build/clock_checks
CLOCK_DEF ?= $(FINAL_DEF)
# CLOCK_SPEF=estimate times an earlier stage with wires estimated from placement
CLOCK_SPEF ?= $(FLOW_RESULTS)/6_final.spef
CLOCK_FUNC_SDC ?= $(CFM_ROOT)/$(FUNC_SDC)
CLOCK_SHIFT_SDC ?= $(CFM_ROOT)/$(SHIFT_SDC)
CLOCK_CORNERS ?= SS FF TT
CLOCK_MODES = func shift
CLOCK_THREADS = 1

CLOCK_ARRIVALS_TCL = $(CFM_ROOT)/scripts/clock_arrivals.tcl
CLOCK_PATHS_TCL = $(CFM_ROOT)/scripts/clock_paths.tcl
CLOCK_SESSION_TCL = $(CFM_ROOT)/scripts/timing_inputs.tcl $(CFM_ROOT)/scripts/shift_test_enable.tcl
CLOCK_CHECK = python3 $(CFM_ROOT)/scripts/check_clocks.py --config $(CFM_ROOT)/flow/config.mk
# the generator imports the checker, and leaves no byte code in scripts/
CLOCK_SCHEDULE = PYTHONDONTWRITEBYTECODE=1 python3 $(CFM_ROOT)/scripts/skew_schedule.py \
  --config $(CFM_ROOT)/flow/config.mk --root $(CFM_ROOT)
CLOCK_TABLES = $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(CLOCK_CHECKS_DIR)/arrivals/$(mode)_$(corner).tsv))
CLOCK_PATH_TABLES = $(foreach mode,$(CLOCK_MODES),$(foreach corner,SS FF,$(CLOCK_CHECKS_DIR)/paths/$(mode)_$(corner).tsv))

.PHONY: clock-arrivals clock-paths clock-check clock-check-bad skew-schedule

# $(call clock_session,script,mode,corner,sdc,spef or estimate,table) runs
# one timing session
clock_session = cd $(CFM_ROOT) && env FLOW_HOME=$(FLOW_HOME) \
  CLOCK_MODE=$(2) CLOCK_CORNER=$(3) CLOCK_SDC=$(4) CLOCK_SPEF=$(5) CLOCK_DEF=$(CLOCK_DEF) CLOCK_OUT=$(6) \
  openroad -no_splash -threads $(CLOCK_THREADS) -exit $(1) > $(6:.tsv=.log) 2>&1 \
  || { tail -n 5 $(6:.tsv=.log); echo "$(notdir $(1)) of mode $(2) at $(3) failed, see $(6:.tsv=.log)" >&2; exit 1; }
clock_arrivals_run = $(call clock_session,$(CLOCK_ARRIVALS_TCL),$(1),$(2),$(3),$(4),$(5))

# the layout, parasitics and constraints, by content
$(CLOCK_CHECKS_DIR)/inputs.sha: FORCE
	$(call content_stamp,$(CLOCK_DEF) $(filter-out estimate,$(CLOCK_SPEF)) $(CLOCK_FUNC_SDC) $(CLOCK_SHIFT_SDC) \
	  $(CLOCK_ARRIVALS_TCL) $(CLOCK_PATHS_TCL) $(CLOCK_SESSION_TCL),$(CLOCK_DEF) $(CLOCK_SPEF))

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

# worst paths through each offset group, at the two corners that the
# schedule lists
$(CLOCK_CHECKS_DIR)/paths/func_%.tsv: $(CLOCK_CHECKS_DIR)/inputs.sha
	@mkdir -p $(dir $@)
	rm -f $@
	$(call clock_session,$(CLOCK_PATHS_TCL),func,$*,$(CLOCK_FUNC_SDC),$(CLOCK_SPEF),$@)

$(CLOCK_CHECKS_DIR)/paths/shift_%.tsv: $(CLOCK_CHECKS_DIR)/inputs.sha
	@mkdir -p $(dir $@)
	rm -f $@
	$(call clock_session,$(CLOCK_PATHS_TCL),shift,$*,$(CLOCK_SHIFT_SDC),$(CLOCK_SPEF),$@)

clock-paths: $(CLOCK_PATH_TABLES)

# timed sinks, insertion delay, port skew, skew schedule and clock-path slew
clock-check: $(CLOCK_TABLES)
	$(CLOCK_CHECK) --modes $(CLOCK_MODES) --corners $(CLOCK_CORNERS) --arrivals $(CLOCK_TABLES)

skew-schedule: $(CLOCK_TABLES) $(CLOCK_PATH_TABLES)
	$(CLOCK_SCHEDULE) --arrivals $(CLOCK_TABLES) --paths $(CLOCK_PATH_TABLES) --out $(CFM_ROOT)/doc/skew_schedule.rst

# Every check must fail on the bad tables, each naming the planted pin, and
# on a table that is cut short, holds a line it cannot read, has no clock
# pin, comes from another layout than its companion or is missing. A shift
# table whose gated flops have no timed edge must fail, and so must a path
# table that lacks a group and a netlist where scan_en drives logic. The SDC
# with a clock-path transition limit that no tree meets is timed on the
# layout, so that the limit is seen to reach the check.
CLOCK_BAD_CASES = $(CFM_ROOT)/tests/cases/clock_arrivals
CLOCK_BAD_DIR = $(CLOCK_CHECKS_DIR)/bad
CLOCK_UNTIMED_CASE = $(addprefix $(CLOCK_BAD_CASES)/,bad_func_SS.tsv bad_func_FF.tsv bad_shift_FF.tsv untimed_shift_SS.tsv)

define clock_must_fail
	@if $(or $(4),$(CLOCK_CHECK)) $(1) > $(CLOCK_BAD_DIR)/$(2).log 2>&1; then \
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
	$(call clock_must_fail,--modes func shift --corners SS FF --arrivals $(CLOCK_BAD_CASES)/bad_*.tsv,planted,\
	  '^FAIL schedule: shift balance at SS. mean')
	$(call clock_must_fail,--modes func shift --corners SS FF --arrivals $(CLOCK_UNTIMED_CASE),untimed,\
	  '^FAIL timed sinks: mode shift at SS. scan_clk. .*held_update')
	$(call clock_must_fail,--modes func shift --corners SS FF --arrivals $(CLOCK_UNTIMED_CASE),untimed,\
	  '^FAIL port skew: scan_clk in mode shift at SS. .*drain_hold_data')
	$(call clock_must_fail,--modes func shift --corners SS FF --arrivals $(CLOCK_UNTIMED_CASE),untimed,\
	  '^FAIL schedule: shift balance at SS. .*no timed rising edge')
	$(call clock_must_fail,--arrivals $(CLOCK_BAD_CASES)/bad_*.tsv --paths $(CLOCK_BAD_CASES)/paths_missing.tsv \
	  --out $(CLOCK_BAD_DIR)/schedule.rst,paths_missing,'^FAIL skew schedule: .*no hold path on the capture side',\
	  $(CLOCK_SCHEDULE))
	$(call clock_must_fail,$(CLOCK_BAD_CASES)/scan_enable_leak.tcl,scan_enable_leak,\
	  '^Error: .*scan_en reaches u_flop/D',env FLOW_HOME=$(FLOW_HOME) CFM_ROOT=$(CFM_ROOT) sta -no_splash -exit)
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
