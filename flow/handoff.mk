HANDOFF_DIR ?= $(CFM_ROOT)/build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_REPORTS = $(HANDOFF_DIR)/reports
HANDOFF_FROM ?= $(FLOW_RESULTS)/6_final
HANDOFF_MODES = func shift
HANDOFF_CORNERS = SS TT FF
HANDOFF_TOOL = $(VIEWS_TOOL)

# the sign-off run whose reports and parasitics go out with the views, and
# the clock arrival tables of the same layout
SIGNOFF_DIR ?= $(BUILD)/signoff
HANDOFF_SIGNOFF = $(abspath $(SIGNOFF_DIR))
HANDOFF_ARRIVALS ?= $(CFM_ROOT)/build/clock_checks/arrivals
# the log of the cell-share check on the same layout
HANDOFF_CELL_CHECK ?= $(HANDOFF_SIGNOFF)/cell-check.log
# the feed points of the level's drop analysis
HANDOFF_POWER ?= $(CFM_ROOT)/signoff/$(TOP).power.toml
# HANDOFF_OTHER_CONSTRAINTS=1 lets the manifest list committed constraints
# that differ from those of the sign-off run, where it would otherwise fail
HANDOFF_OTHER_CONSTRAINTS ?= 0

HANDOFF_PLATFORM = $(FLOW_HOME)/platforms/asap7
HANDOFF_MACROS = fakeregfile_128x64 fakeram_256x128 fakeram7_2048x39
HANDOFF_LEFS = $(HANDOFF_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(HANDOFF_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_PLATFORM)/lef/$(macro).lef)
HANDOFF_PHYSICAL_ONLY = 'FILLER*' 'DECAP*' 'TAPCELL*'

# cell libraries of one corner, LVT and SLVT; the macros have a typical
# view only, which stands in at every corner
HANDOFF_CELL_LIBS = AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz \
  SEQ_%_nldm_220123.lib SIMPLE_%_nldm_211120.lib.gz
handoff_libs = $(foreach vt,LVT SLVT,$(addprefix $(HANDOFF_PLATFORM)/lib/NLDM/asap7sc7p5t_,$(subst %,$(vt)_$(1),$(HANDOFF_CELL_LIBS)))) \
  $(foreach macro,$(HANDOFF_MACROS),$(HANDOFF_PLATFORM)/lib/NLDM/$(macro).lib)

# mode and corner of a stem such as func_SS
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))
HANDOFF_CASES = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(TOP),.gds .lef .v .physical.v .spef) \
  $(foreach case,$(HANDOFF_CASES),$(HANDOFF_DIR)/$(TOP)_$(case).lib $(HANDOFF_DIR)/$(TOP)_$(case).sdc) \
  $(HANDOFF_DIR)/skew_schedule.rst
HANDOFF_CHECKS = $(foreach case,$(HANDOFF_CASES),$(HANDOFF_REPORTS)/sdc_check_$(case).txt) \
  $(HANDOFF_REPORTS)/netlists.txt $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_REPORTS)/model_exceptions_$(mode).txt)
HANDOFF_REPORT_FILES = $(HANDOFF_REPORTS)/timing/summary.txt $(HANDOFF_REPORTS)/port_budgets.txt \
  $(HANDOFF_REPORTS)/clocks.txt $(HANDOFF_REPORTS)/ir_summary.txt $(HANDOFF_REPORTS)/hold_buffers.txt

# $(call handoff_session,script,log) runs a session of the views tool, and
# fails on an error and on a constraint that matched nothing
handoff_session = $(HANDOFF_TOOL) $(CFM_ROOT)/flow/$(1) > $(2) 2>&1 || { tail -n 20 $(2); exit 1; }; \
  if grep -E '^\[ERROR|^Error|^\[WARNING STA-[0-9]+\] .* not found' $(2); then \
    echo "$(notdir $(2)): the session reported the lines above" >&2; exit 1; fi

# Every input is read where the sign-off run and the flow left it, and none
# is made here, so that the hand-off never starts a layout run.
HANDOFF_SPEF_FROM = $(HANDOFF_SIGNOFF)/$(TOP)/parasitics
HANDOFF_INPUTS = $(HANDOFF_FROM).gds $(HANDOFF_FROM).def $(HANDOFF_FROM).v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SPEF_FROM)/$(corner).spef) \
  $(HANDOFF_SIGNOFF)/$(TOP)/report.json $(HANDOFF_CELL_CHECK) \
  $(foreach case,$(HANDOFF_CASES),$(HANDOFF_ARRIVALS)/$(case).tsv) \
  $(CFM_ROOT)/$(FUNC_SDC) $(CFM_ROOT)/$(SHIFT_SDC) $(HANDOFF_POWER)

.PHONY: handoff handoff-bad integration-figures

handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS) $(HANDOFF_REPORT_FILES)
	python3 $(CFM_ROOT)/scripts/handoff_manifest.py --root $(CFM_ROOT) --handoff $(HANDOFF_DIR) \
	  --signoff $(HANDOFF_SIGNOFF) --layout $(HANDOFF_FROM) --constraints $(FUNC_SDC) $(SHIFT_SDC) \
	  --schedule $(patsubst $(CFM_ROOT)/%,%,$(HANDOFF_SCHEDULE)) --power $(patsubst $(CFM_ROOT)/%,%,$(HANDOFF_POWER)) \
	  $(if $(filter 1,$(HANDOFF_OTHER_CONSTRAINTS)),--accept-other-constraints) -o $(HANDOFF_DIR)/MANIFEST.txt

$(HANDOFF_WORK)/inputs.sha: FORCE
	$(call content_stamp,$(HANDOFF_INPUTS),$(HANDOFF_SIGNOFF) $(HANDOFF_FROM))

# layout and netlist as the flow wrote them
$(HANDOFF_DIR)/$(TOP).gds: $(HANDOFF_WORK)/inputs.sha
	cp $(HANDOFF_FROM).gds $@

$(HANDOFF_DIR)/$(TOP).v: $(HANDOFF_WORK)/inputs.sha
	cp $(HANDOFF_FROM).v $@

# The kit's extraction rules hold one RC corner, so the sign-off run times
# SS, TT and FF with one set of parasitics. That set goes out once, and the
# rule stops if the corners ever differ.
$(HANDOFF_DIR)/$(TOP).spef: $(HANDOFF_WORK)/inputs.sha
	@for corner in $(filter-out SS,$(HANDOFF_CORNERS)); do \
	  cmp -s $(HANDOFF_SPEF_FROM)/SS.spef $(HANDOFF_SPEF_FROM)/$$corner.spef || { \
	    echo "$(HANDOFF_SPEF_FROM): the parasitics of $$corner differ from those of SS; deliver one file a corner" >&2; \
	    exit 1; }; \
	done
	cp $(HANDOFF_SPEF_FROM)/SS.spef $@

# abstract, and the netlist with every cell
$(HANDOFF_DIR)/$(TOP).lef: $(HANDOFF_WORK)/inputs.sha $(CFM_ROOT)/flow/handoff.tcl
	@mkdir -p $(HANDOFF_WORK)
	rm -f $@ $@.new
	HANDOFF_VIEW=abstract HANDOFF_LEFS='$(HANDOFF_LEFS)' HANDOFF_DEF=$(HANDOFF_FROM).def HANDOFF_OUT=$@.new \
	  $(call handoff_session,handoff.tcl,$(HANDOFF_WORK)/$(TOP).lef.log)
	test -s $@.new
	mv $@.new $@

$(HANDOFF_DIR)/$(TOP).physical.v: $(HANDOFF_WORK)/inputs.sha $(CFM_ROOT)/flow/handoff.tcl
	rm -f $@ $@.new
	HANDOFF_VIEW=netlist HANDOFF_LEFS='$(HANDOFF_LEFS)' HANDOFF_DEF=$(HANDOFF_FROM).def HANDOFF_OUT=$@.new \
	  $(call handoff_session,handoff.tcl,$(HANDOFF_WORK)/$(TOP).physical.log)
	test -s $@.new
	mv $@.new $@

$(HANDOFF_REPORTS)/netlists.txt: $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).physical.v \
    $(CFM_ROOT)/scripts/handoff_netlists.py
	@mkdir -p $(dir $@)
	python3 $(CFM_ROOT)/scripts/handoff_netlists.py --logical $(HANDOFF_DIR)/$(TOP).v \
	  --physical $(HANDOFF_DIR)/$(TOP).physical.v --physical-only $(HANDOFF_PHYSICAL_ONLY) -o $@.new
	mv $@.new $@

# The timing models read the constraints without set_driving_cell, because
# write_timing_model counts the port's driving cell into every arc and the
# top level would then see it twice. The lines are left out here so that
# the committed constraints stay the only copy.
$(HANDOFF_WORK)/$(TOP).%.views.sdc: $(CFM_ROOT)/constraints/$(TOP).%.sdc
	@mkdir -p $(dir $@)
	@if grep -qE '^[[:space:]]*set_driving_cell.*\\$$' $<; then \
	  echo "$<: a set_driving_cell line goes on to the next line" >&2; exit 1; fi
	{ echo '# generated by make handoff from constraints/$(notdir $<), its set_driving_cell lines left out'; \
	  grep -vE '^[[:space:]]*set_driving_cell' $<; } > $@.new
	@if grep -v '^[[:space:]]*#' $@.new | grep -q set_driving_cell; then \
	  echo "$(notdir $@): set_driving_cell is still in the constraints" >&2; exit 1; fi
	mv $@.new $@

# one timing model for each mode and corner, each in a session of its own;
# $(call handoff_model,mode,corner) is the recipe
define handoff_model
	rm -f $@ $@.new
	HANDOFF_VIEW=timing HANDOFF_LEFS='$(HANDOFF_LEFS)' HANDOFF_LIBS='$(call handoff_libs,$(2))' \
	  HANDOFF_DEF=$(HANDOFF_FROM).def HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP).spef \
	  HANDOFF_SDC=$(HANDOFF_WORK)/$(TOP).$(1).views.sdc HANDOFF_LIBRARY=$(TOP)_$(1)_$(2) HANDOFF_CELL=$(TOP) \
	  HANDOFF_OUT=$@.new $(call handoff_session,handoff.tcl,$(HANDOFF_WORK)/$(TOP)_$(1)_$(2).lib.log)
	grep -q 'cell *( *"\?$(TOP)"\? *)' $@.new
	mv $@.new $@
endef

HANDOFF_MODEL_INPUTS = $(HANDOFF_WORK)/inputs.sha $(HANDOFF_DIR)/$(TOP).spef $(CFM_ROOT)/flow/handoff.tcl

$(HANDOFF_DIR)/$(TOP)_func_%.lib: $(HANDOFF_MODEL_INPUTS) $(HANDOFF_WORK)/$(TOP).func.views.sdc
	$(call handoff_model,func,$*)

$(HANDOFF_DIR)/$(TOP)_shift_%.lib: $(HANDOFF_MODEL_INPUTS) $(HANDOFF_WORK)/$(TOP).shift.views.sdc
	$(call handoff_model,shift,$*)

.PRECIOUS: $(HANDOFF_WORK)/committed_%.tsv $(HANDOFF_WORK)/delivered_%.tsv $(HANDOFF_WORK)/$(TOP).%.views.sdc

# constraints that stand alone: the committed ones timed on the final
# layout, written out by the timer, then resolved to plain numbers
$(HANDOFF_WORK)/committed_%.tsv: $(HANDOFF_WORK)/inputs.sha $(HANDOFF_DIR)/$(TOP).spef $(CFM_ROOT)/flow/handoff_sdc.tcl
	rm -f $@
	HANDOFF_VIEW=resolve HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	  HANDOFF_LEFS='$(HANDOFF_LEFS)' HANDOFF_LIBS='$(call handoff_libs,$(call handoff_corner,$*))' \
	  HANDOFF_DEF=$(HANDOFF_FROM).def HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP).spef \
	  HANDOFF_SDC=$(CFM_ROOT)/constraints/$(TOP).$(call handoff_mode,$*).sdc \
	  HANDOFF_OUT=$(HANDOFF_WORK)/written_$*.sdc HANDOFF_TABLE=$@ \
	  $(call handoff_session,handoff_sdc.tcl,$(HANDOFF_WORK)/committed_$*.log)

$(HANDOFF_DIR)/$(TOP)_%.sdc: $(HANDOFF_WORK)/committed_%.tsv $(CFM_ROOT)/scripts/handoff_sdc.py
	@mkdir -p $(HANDOFF_REPORTS)
	python3 $(CFM_ROOT)/scripts/handoff_sdc.py resolve --raw $(HANDOFF_WORK)/written_$*.sdc --table $< \
	  --source constraints/$(TOP).$(call handoff_mode,$*).sdc --mode $(call handoff_mode,$*) \
	  --corner $(call handoff_corner,$*) --ports $(HANDOFF_REPORTS)/ports_$*.tsv -o $@.new
	mv $@.new $@

# each delivered file is read beside the delivered netlist and parasitics
# and the cell libraries, and must time as the committed one does
HANDOFF_HELD_func = --case scan_mode=0 --case scan_en=0
HANDOFF_HELD_shift = --case scan_mode=1 --case scan_en=1

$(HANDOFF_WORK)/delivered_%.tsv: $(HANDOFF_DIR)/$(TOP)_%.sdc $(HANDOFF_DIR)/$(TOP).v $(HANDOFF_DIR)/$(TOP).spef \
    $(CFM_ROOT)/flow/handoff_sdc.tcl
	rm -f $@
	HANDOFF_VIEW=check HANDOFF_MODE=$(call handoff_mode,$*) HANDOFF_CORNER=$(call handoff_corner,$*) \
	  HANDOFF_LIBS='$(call handoff_libs,$(call handoff_corner,$*))' HANDOFF_NETLIST=$(HANDOFF_DIR)/$(TOP).v \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP).spef HANDOFF_SDC=$< HANDOFF_TABLE=$@ \
	  $(call handoff_session,handoff_sdc.tcl,$(HANDOFF_WORK)/delivered_$*.log)

$(HANDOFF_REPORTS)/sdc_check_%.txt: $(HANDOFF_WORK)/delivered_%.tsv $(HANDOFF_WORK)/committed_%.tsv
	python3 $(CFM_ROOT)/scripts/handoff_sdc.py compare --reference $(HANDOFF_WORK)/committed_$*.tsv --delivered $< \
	  --sdc $(HANDOFF_DIR)/$(TOP)_$*.sdc --log $(HANDOFF_WORK)/delivered_$*.log \
	  $(HANDOFF_HELD_$(call handoff_mode,$*)) -o $@.new
	mv $@.new $@

# exceptions that each mode's model leaves out
$(HANDOFF_REPORTS)/model_exceptions_%.txt: $(HANDOFF_DIR)/$(TOP)_%_SS.sdc $(HANDOFF_DIR)/$(TOP)_%_SS.lib \
    $(CFM_ROOT)/scripts/handoff_exceptions.py
	python3 $(CFM_ROOT)/scripts/handoff_exceptions.py --sdc $(HANDOFF_DIR)/$(TOP)_$*_SS.sdc \
	  --model $(HANDOFF_DIR)/$(TOP)_$*_SS.lib -o $@.new
	mv $@.new $@

# reports of the sign-off run, the clock arrival tables and the cell check
HANDOFF_REPORT = python3 $(CFM_ROOT)/scripts/handoff_reports.py
HANDOFF_ARRIVAL_TABLES = $(foreach case,$(HANDOFF_CASES),$(HANDOFF_ARRIVALS)/$(case).tsv)

$(HANDOFF_REPORTS)/timing/summary.txt: $(HANDOFF_WORK)/inputs.sha $(CFM_ROOT)/scripts/handoff_reports.py
	$(HANDOFF_REPORT) timing --signoff $(HANDOFF_SIGNOFF) --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) \
	  --out-dir $(dir $@) > /dev/null

$(HANDOFF_REPORTS)/port_budgets.txt: $(foreach case,$(HANDOFF_CASES),$(HANDOFF_DIR)/$(TOP)_$(case).sdc)
	$(HANDOFF_REPORT) ports --tables $(foreach case,$(HANDOFF_CASES),$(HANDOFF_REPORTS)/ports_$(case).tsv) -o $@ > /dev/null

$(HANDOFF_REPORTS)/clocks.txt: $(HANDOFF_WORK)/inputs.sha $(CFM_ROOT)/scripts/handoff_reports.py
	@mkdir -p $(dir $@)
	$(HANDOFF_REPORT) clocks --arrivals $(HANDOFF_ARRIVAL_TABLES) --def $(HANDOFF_FROM).def -o $@ > /dev/null

$(HANDOFF_REPORTS)/ir_summary.txt: $(HANDOFF_WORK)/inputs.sha $(CFM_ROOT)/scripts/handoff_reports.py
	$(HANDOFF_REPORT) ir --signoff $(HANDOFF_SIGNOFF) --power $(HANDOFF_POWER) \
	  --out-dir $(dir $@) > /dev/null
	cp $(HANDOFF_POWER) $(dir $@)ir_feed_points.toml

$(HANDOFF_REPORTS)/hold_buffers.txt: $(HANDOFF_WORK)/inputs.sha $(CFM_ROOT)/scripts/handoff_reports.py
	@mkdir -p $(dir $@)
	$(HANDOFF_REPORT) cells --log $(HANDOFF_CELL_CHECK) -o $@ > /dev/null

# The schedule is generated from a layout and names its DEF by SHA-256, so
# a schedule of another layout is refused.
HANDOFF_SCHEDULE ?= $(CFM_ROOT)/doc/skew_schedule.rst

$(HANDOFF_DIR)/skew_schedule.rst: $(HANDOFF_SCHEDULE) $(HANDOFF_WORK)/inputs.sha
	@digest=$$(sha256sum $(HANDOFF_FROM).def | cut -c1-16); grep -q "$$digest" $< || { \
	  echo "$<: the schedule names no DEF with SHA-256 $$digest, so it comes from another layout" >&2; exit 1; }
	cp $< $@

# layout figures of the integration notes, written again from the final run
INTEGRATION_FIGURES = $(CFM_ROOT)/doc/integration_figures.rst
INTEGRATION_FIGURES_TARGET = integration-figures
# the log of the scan-chain trace on the same layout
HANDOFF_SCAN_LOG ?= $(HANDOFF_SIGNOFF)/scan-chains.log

integration-figures: $(foreach case,$(HANDOFF_CASES),$(HANDOFF_DIR)/$(TOP)_$(case).sdc)
	PYTHONDONTWRITEBYTECODE=1 python3 $(CFM_ROOT)/scripts/handoff_figures.py --root $(CFM_ROOT) \
	  --arrivals $(HANDOFF_ARRIVAL_TABLES) --def $(HANDOFF_FROM).def \
	  --ports $(foreach case,$(HANDOFF_CASES),$(HANDOFF_REPORTS)/ports_$(case).tsv) \
	  --signoff $(HANDOFF_SIGNOFF) --power $(HANDOFF_POWER) --target $(INTEGRATION_FIGURES_TARGET) \
	  --scan-log $(HANDOFF_SCAN_LOG) -o $(INTEGRATION_FIGURES).new
	mv $(INTEGRATION_FIGURES).new $(INTEGRATION_FIGURES)

# Every check of the hand-off must reject a bad input: each case below is
# derived from the built hand-off, and must fail with the line named.
HANDOFF_BAD = $(HANDOFF_WORK)/bad
HANDOFF_SDC_TOOL = python3 $(CFM_ROOT)/scripts/handoff_sdc.py

define handoff_must_fail
	@if $(1) > $(HANDOFF_BAD)/$(strip $(2)).log 2>&1; then \
	  cat $(HANDOFF_BAD)/$(strip $(2)).log; echo "handoff-bad: the case $(strip $(2)) passed" >&2; exit 1; fi
	@grep -q -- $(3) $(HANDOFF_BAD)/$(strip $(2)).log || { cat $(HANDOFF_BAD)/$(strip $(2)).log; \
	  echo "handoff-bad: the case $(strip $(2)) failed without $(3)" >&2; exit 1; }
	@echo "handoff-bad: $(strip $(2)): $$(grep -m 1 -- $(3) $(HANDOFF_BAD)/$(strip $(2)).log)"

endef

handoff-bad: handoff
	@rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	@sed '$$d' $(HANDOFF_WORK)/committed_func_SS.tsv > $(HANDOFF_BAD)/cut_short.tsv
	@sed 's/ -max -add_delay -reference_pin/ -max -rise -add_delay -reference_pin/' \
	  $(HANDOFF_WORK)/written_func_SS.sdc > $(HANDOFF_BAD)/written_rise.sdc
	@{ cat $(HANDOFF_DIR)/$(TOP)_func_SS.sdc; \
	  echo 'set_input_delay 376.4 -clock [get_clocks {core_clk}] -max [get_ports {scan_en}]'; \
	  echo 'set_false_path -setup -from [get_ports {scan_en}]'; } > $(HANDOFF_BAD)/scan_en_free.sdc
	@{ echo 'source /opt/signoff/sdc.tcl'; cat $(HANDOFF_DIR)/$(TOP)_func_SS.sdc; } > $(HANDOFF_BAD)/sourced.sdc
	@{ cat $(HANDOFF_DIR)/$(TOP)_func_SS.sdc; \
	  echo 'set_false_path -hold -to [get_pins {u_no_such_cell/D}]'; } > $(HANDOFF_BAD)/unmatched.sdc
	@sed 's/^worst\tmax\t/worst\tmax\t9/' $(HANDOFF_WORK)/delivered_func_SS.tsv > $(HANDOFF_BAD)/delivered_moved.tsv
	@grep -v 'hold buffers' $(HANDOFF_CELL_CHECK) > $(HANDOFF_BAD)/no_hold_line.log
	@sed '$$d' $(HANDOFF_ARRIVALS)/func_SS.tsv > $(HANDOFF_BAD)/func_SS.tsv
	@sed '0,/^ *FILLER_ASAP7_75t_L /s//  BUFx2_ASAP7_75t_L /' $(HANDOFF_DIR)/$(TOP).physical.v > $(HANDOFF_BAD)/physical.v
	@mkdir -p $(HANDOFF_BAD)/signoff/$(TOP)/parasitics
	@ln -s $(HANDOFF_SIGNOFF)/$(TOP)/report.json $(HANDOFF_BAD)/signoff/$(TOP)/report.json
	@ln -s $(HANDOFF_CELL_CHECK) $(HANDOFF_BAD)/signoff/cell-check.log
	@for corner in $(HANDOFF_CORNERS); do echo "*SPEF corner $$corner" > $(HANDOFF_BAD)/signoff/$(TOP)/parasitics/$$corner.spef; done
	$(call handoff_must_fail,$(HANDOFF_SDC_TOOL) resolve --raw $(HANDOFF_WORK)/written_func_SS.sdc \
	  --table $(HANDOFF_BAD)/cut_short.tsv --source x --mode func --corner SS --ports $(HANDOFF_BAD)/p.tsv \
	  -o $(HANDOFF_BAD)/out.sdc,cut_short,'no end record')
	$(call handoff_must_fail,$(HANDOFF_SDC_TOOL) resolve --raw $(HANDOFF_BAD)/written_rise.sdc \
	  --table $(HANDOFF_WORK)/committed_func_SS.tsv --source x --mode func --corner SS --ports $(HANDOFF_BAD)/p.tsv \
	  -o $(HANDOFF_BAD)/out.sdc,unread_delay,'cannot read the port delay')
	$(call handoff_must_fail,$(HANDOFF_SDC_TOOL) resolve --raw $(HANDOFF_BAD)/absent.sdc \
	  --table $(HANDOFF_WORK)/committed_func_SS.tsv --source x --mode func --corner SS --ports $(HANDOFF_BAD)/p.tsv \
	  -o $(HANDOFF_BAD)/out.sdc,absent_sdc,'cannot read')
	$(call handoff_must_fail,$(HANDOFF_SDC_TOOL) compare --reference $(HANDOFF_WORK)/committed_func_SS.tsv \
	  --delivered $(HANDOFF_WORK)/delivered_func_SS.tsv --sdc $(HANDOFF_BAD)/scan_en_free.sdc \
	  --log $(HANDOFF_WORK)/delivered_func_SS.log $(HANDOFF_HELD_func) -o $(HANDOFF_BAD)/c.txt,scan_en_free,\
	  'scan_en is also named by')
	$(call handoff_must_fail,$(HANDOFF_SDC_TOOL) compare --reference $(HANDOFF_WORK)/committed_func_SS.tsv \
	  --delivered $(HANDOFF_WORK)/delivered_func_SS.tsv --sdc $(HANDOFF_BAD)/sourced.sdc \
	  --log $(HANDOFF_WORK)/delivered_func_SS.log $(HANDOFF_HELD_func) -o $(HANDOFF_BAD)/c.txt,sourced,'runs Tcl')
	$(call handoff_must_fail,$(HANDOFF_SDC_TOOL) compare --reference $(HANDOFF_WORK)/committed_func_SS.tsv \
	  --delivered $(HANDOFF_BAD)/delivered_moved.tsv --sdc $(HANDOFF_DIR)/$(TOP)_func_SS.sdc \
	  --log $(HANDOFF_WORK)/delivered_func_SS.log $(HANDOFF_HELD_func) -o $(HANDOFF_BAD)/c.txt,moved,'FAIL worst setup')
	$(call handoff_must_fail,HANDOFF_VIEW=check HANDOFF_MODE=func HANDOFF_CORNER=SS \
	  HANDOFF_LIBS='$(call handoff_libs,SS)' HANDOFF_NETLIST=$(HANDOFF_DIR)/$(TOP).v HANDOFF_SPEF=$(HANDOFF_DIR)/$(TOP).spef \
	  HANDOFF_SDC=$(HANDOFF_BAD)/unmatched.sdc HANDOFF_TABLE=$(HANDOFF_BAD)/unmatched.tsv \
	  $(HANDOFF_TOOL) $(CFM_ROOT)/flow/handoff_sdc.tcl > $(HANDOFF_BAD)/unmatched_session.log 2>&1; \
	  $(HANDOFF_SDC_TOOL) compare --reference $(HANDOFF_WORK)/committed_func_SS.tsv \
	  --delivered $(HANDOFF_BAD)/unmatched.tsv --sdc $(HANDOFF_BAD)/unmatched.sdc \
	  --log $(HANDOFF_BAD)/unmatched_session.log $(HANDOFF_HELD_func) -o $(HANDOFF_BAD)/c.txt,unmatched,\
	  'reading the constraints gave')
	$(call handoff_must_fail,HANDOFF_VIEW=abstract HANDOFF_LEFS='$(HANDOFF_LEFS)' HANDOFF_DEF=$(HANDOFF_BAD)/absent.def \
	  HANDOFF_OUT=$(HANDOFF_BAD)/absent.lef $(HANDOFF_TOOL) $(CFM_ROOT)/flow/handoff.tcl,absent_def,'^Error: handoff.tcl')
	$(call handoff_must_fail,HANDOFF_VIEW=resolve HANDOFF_MODE=func HANDOFF_CORNER=SS HANDOFF_LEFS='$(HANDOFF_LEFS)' \
	  HANDOFF_LIBS='$(call handoff_libs,SS)' HANDOFF_DEF=$(HANDOFF_FROM).def HANDOFF_SPEF=$(HANDOFF_BAD)/absent.spef \
	  HANDOFF_SDC=$(CFM_ROOT)/$(FUNC_SDC) HANDOFF_OUT=$(HANDOFF_BAD)/w.sdc HANDOFF_TABLE=$(HANDOFF_BAD)/w.tsv \
	  $(HANDOFF_TOOL) $(CFM_ROOT)/flow/handoff_sdc.tcl,absent_spef,'cannot read .*absent.spef')
	$(call handoff_must_fail,python3 $(CFM_ROOT)/scripts/handoff_exceptions.py --sdc $(HANDOFF_DIR)/$(TOP)_func_SS.sdc \
	  --model $(HANDOFF_BAD)/absent.lib -o $(HANDOFF_BAD)/e.txt,absent_model,'cannot read')
	$(call handoff_must_fail,$(HANDOFF_REPORT) clocks --arrivals $(HANDOFF_BAD)/func_SS.tsv --def $(HANDOFF_FROM).def \
	  -o $(HANDOFF_BAD)/k.txt,arrivals_cut,'no end record')
	$(call handoff_must_fail,$(HANDOFF_REPORT) clocks --arrivals $(HANDOFF_ARRIVALS)/func_SS.tsv \
	  --def $(HANDOFF_BAD)/physical.v -o $(HANDOFF_BAD)/k.txt,arrivals_layout,'was timed on')
	$(call handoff_must_fail,$(HANDOFF_REPORT) cells --log $(HANDOFF_BAD)/no_hold_line.log -o $(HANDOFF_BAD)/h.txt,\
	  cell_check,'no result for hold buffers')
	$(call handoff_must_fail,$(HANDOFF_REPORT) timing --signoff $(HANDOFF_BAD)/signoff --modes func --corners SS \
	  --out-dir $(HANDOFF_BAD)/timing,timing_reports,'is missing')
	$(call handoff_must_fail,python3 $(CFM_ROOT)/scripts/handoff_netlists.py --logical $(HANDOFF_DIR)/$(TOP).v \
	  --physical $(HANDOFF_BAD)/physical.v --physical-only $(HANDOFF_PHYSICAL_ONLY) -o $(HANDOFF_BAD)/n.txt,\
	  netlist_cell,'no physical-only cell')
	$(call handoff_must_fail,python3 $(CFM_ROOT)/scripts/handoff_manifest.py --root $(CFM_ROOT) \
	  --handoff $(HANDOFF_DIR) --signoff $(HANDOFF_BAD)/absent --layout $(HANDOFF_FROM) \
	  --constraints $(FUNC_SDC) -o $(HANDOFF_BAD)/m.txt,manifest,'cannot read')
	$(call handoff_must_fail,PYTHONDONTWRITEBYTECODE=1 python3 $(CFM_ROOT)/scripts/handoff_figures.py --root $(CFM_ROOT) \
	  --arrivals $(HANDOFF_ARRIVAL_TABLES) --def $(HANDOFF_FROM).def \
	  --ports $(foreach case,$(HANDOFF_CASES),$(HANDOFF_REPORTS)/ports_$(case).tsv) \
	  --signoff $(HANDOFF_BAD)/signoff --power $(HANDOFF_POWER) -o $(HANDOFF_BAD)/f.rst,figures,\
	  'own_checks.txt')
	$(call handoff_must_fail,$(MAKE) --no-print-directory $(HANDOFF_BAD)/out/$(TOP).spef \
	  SIGNOFF_DIR=$(HANDOFF_BAD)/signoff HANDOFF_DIR=$(HANDOFF_BAD)/out,spef_corners,'differ from those of SS')
	@digest=$$(sha256sum $(HANDOFF_FROM).def | cut -c1-16); \
	  sed "s/$$digest/0123456789abcdef/g" $(HANDOFF_SCHEDULE) > $(HANDOFF_BAD)/skew_schedule.rst; \
	  if grep -q "$$digest" $(HANDOFF_BAD)/skew_schedule.rst; then \
	    echo "handoff-bad: the schedule still names $$digest" >&2; exit 1; fi
	$(call handoff_must_fail,$(MAKE) --no-print-directory $(HANDOFF_BAD)/out/skew_schedule.rst \
	  HANDOFF_SCHEDULE=$(HANDOFF_BAD)/skew_schedule.rst HANDOFF_DIR=$(HANDOFF_BAD)/out,schedule,'from another layout')
	@echo "handoff-bad: every check of the hand-off rejected its bad input, as it must"
