# release 1.1: a functional ECO on the routed release 1.0 layout
#
# The patches in eco/eco1 are applied to a copy of the sources under
# build/eco1, which is synthesized with the release 1.0 synthesis script.
# The frozen sources, constraints and flow scripts are never edited.

ECO1_DIR = $(CFM_ROOT)/build/eco1
ECO1_PATCHES = $(sort $(wildcard $(CFM_ROOT)/eco/eco1/*.patch))
ECO1_RTL = $(patsubst rtl/%,build/eco1/rtl/%,$(RTL_FILES))
ECO1_STAMPS = $(ECO1_DIR)/stamps

.PHONY: eco1-copy

# patched copy of the RTL, reference model, testbench and design.json
eco1-copy: $(ECO1_DIR)/design.json

$(ECO1_STAMPS)/copy.sha: FORCE
	$(call content_stamp,$(RTL_FILES) $(wildcard model/* tb/*.sv tb/models/*) design.json eco/eco1/*.patch,copy)

$(ECO1_DIR)/design.json: $(ECO1_STAMPS)/copy.sha
	rm -rf $(ECO1_DIR)/rtl $(ECO1_DIR)/model $(ECO1_DIR)/tb $@
	mkdir -p $(ECO1_DIR)
	cd $(CFM_ROOT) && cp -r rtl model tb $(ECO1_DIR)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_DIR) --no-backup-if-mismatch < $$patch || exit 1; done
	cd $(CFM_ROOT) && sed -E 's#"(rtl|model|tb)/#"build/eco1/\1/#' design.json > $@.new
	mv $@.new $@

# synthesis of the patched copy, with release 1.0's script and constraints
ECO1_SYNTH = $(ECO1_DIR)/synth

$(ECO1_STAMPS)/synth.sha: $(ECO1_DIR)/design.json FORCE
	$(call content_stamp,$(ECO1_RTL) $(FUNC_SDC) $(SYNTH_TOOL_FILES),$(ECO1_RTL) $(SYNTH_LIBS))

$(ECO1_SYNTH)/$(TOP).v: $(ECO1_STAMPS)/synth.sha
	rm -f $@
	@echo "synthesis of the patched $(TOP) into $(ECO1_SYNTH)"
	@cd $(CFM_ROOT) && $(call synth_run,$(TOP),$(ECO1_RTL),$(FUNC_SDC),$(ECO1_SYNTH))

# register-by-register comparison of the patched netlist with release 1.0's:
# the registers and outputs whose logic differs, every other point proved equal
ECO1_POINTS = $(ECO1_DIR)/points.txt

$(ECO1_POINTS): $(ECO1_SYNTH)/$(TOP).v $(SYNTH_DIR)/$(TOP).v
	rm -f $@
	cd $(CFM_ROOT) && $(call equivalence_run,$(TOP),$(SYNTH_DIR)/$(TOP).v,$(ECO1_SYNTH)/$(TOP).v,$(ECO1_SYNTH)/stages,$(ECO1_DIR)/compare,,$@.new)
	mv $@.new $@
	cat $@

# the cones of the points that differ, as data for the ECO stage
ECO1_CONES = $(ECO1_DIR)/cones.tcl

$(ECO1_CONES): $(ECO1_POINTS) $(ECO1_SYNTH)/$(TOP).v $(CFM_ROOT)/scripts/eco_cones.py
	cd $(CFM_ROOT) && python3 scripts/eco_cones.py --netlist $(ECO1_SYNTH)/$(TOP).v --points $(ECO1_POINTS) \
	  --lef $(filter-out %tech_1x_201209.lef,$(SYNTH_LEFS)) --prefix eco1 --tcl $@ --summary $(ECO1_DIR)/cones.json

# the ECO stage on the routed release 1.0 database, in a flow variant of its
# own; the final report and the GDS merge are the stock flow's
ECO1_START ?= $(FLOW_RESULTS)
ECO1_RESULTS = $(FLOW_WORK)/results/asap7/$(TOP)/eco1
ECO1_LOGS = $(FLOW_WORK)/logs/asap7/$(TOP)/eco1
ECO1_MAKE = CFM_ECO_CONES=$(ECO1_CONES) CFM_ECO_PROCS=$(CFM_ROOT)/flow/eco_procs.tcl CFM_ECO_PREFIX=eco1 \
  CFM_ECO_FILL_WINDOW=4 CFM_ECO_HOLD_MARGIN=10 $(FLOW_MAKE) FLOW_VARIANT=eco1

.PHONY: eco1 eco1-final

eco1: $(ECO1_RESULTS)/6_1_fill.odb

$(ECO1_STAMPS)/layout.sha: $(ECO1_CONES) $(ECO1_START)/6_final.odb FORCE
	$(call content_stamp,$(ECO1_CONES) $(ECO1_START)/6_final.odb $(ECO1_START)/6_final.sdc $(ECO1_START)/6_final.spef \
	  flow/eco_stage.tcl flow/eco_shift.tcl flow/eco_procs.tcl $(SHIFT_SDC) flow/config.mk tools/cfm.mk,$(ECO1_MAKE))

$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_STAMPS)/layout.sha
	rm -rf $(ECO1_RESULTS)
	mkdir -p $(ECO1_RESULTS)
	cp $(ECO1_START)/6_final.odb $(ECO1_RESULTS)/6_0_start.odb
	cp $(ECO1_START)/6_final.sdc $(ECO1_RESULTS)/6_0_start.sdc
	cp $(ECO1_START)/6_final.spef $(ECO1_RESULTS)/6_0_start.spef
	cp $(CFM_ROOT)/$(SHIFT_SDC) $(ECO1_RESULTS)/6_0_shift.sdc
	$(ECO1_MAKE) RUN_SCRIPT=$(CFM_ROOT)/flow/eco_stage.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -s $(ECO1_RESULTS)/6_0_eco.odb
	$(ECO1_MAKE) RUN_SCRIPT=$(CFM_ROOT)/flow/eco_shift.tcl RUN_LOG_NAME_STEM=6_0_shift run
	test -s $@
	cp $(ECO1_RESULTS)/6_0_start.sdc $(ECO1_RESULTS)/6_1_fill.sdc

eco1-final: $(ECO1_RESULTS)/6_final.gds

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_1_fill.odb
	rm -f $@ $(ECO1_RESULTS)/6_final.def
	$(ECO1_MAKE) do-6_report
	$(ECO1_MAKE) do-gds
	test -s $(ECO1_RESULTS)/6_final.def && test -s $@

# the project's own checks on the ECO layout, each in folders of its own
ECO1_DEF = $(ECO1_RESULTS)/6_final.def
ECO1_NETLIST = $(ECO1_RESULTS)/6_final.v
ECO1_FOUR_STATE_DESIGN = $(ECO1_RTL) $(addprefix build/eco1/,tb/models/fakeram_256x128.sv \
  tb/models/fakeregfile_128x64.sv tb/models/fakeram7_2048x39.sv) tests/throughput/kit_cells.sv
ECO1_FOUR_STATE_BENCH = build/eco1/model/cfm_ref_pkg.sv build/eco1/tb/cfm_tb.sv
ECO1_OWN_CHECKS = eco1-equivalence-routed eco1-scan-shift eco1-clock-check eco1-cell-check eco1-floorplan-check \
  eco1-four-state

.PHONY: eco1-equivalence-routed eco1-scan-shift eco1-clock-check eco1-cell-check eco1-floorplan-check eco1-four-state

# the routed ECO netlist against the patched RTL
eco1-equivalence-routed: $(ECO1_RESULTS)/6_final.gds
	@echo "equivalence of $(ECO1_NETLIST) against the patched RTL, in $(ECO1_DIR)/equivalence_routed"
	@cd $(CFM_ROOT) && $(call equivalence_run,$(TOP),$(ECO1_RTL),$(ECO1_NETLIST),$(ECO1_SYNTH)/stages,$(ECO1_DIR)/equivalence_routed,scan_out)

# chains traced and shifted through
eco1-scan-shift: $(ECO1_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(ECO1_NETLIST) SCAN_DIR=$(ECO1_DIR)/scan

# clock targets and the skew schedule on the ECO's parasitics
eco1-clock-check: $(ECO1_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory clock-check CLOCK_DEF=$(ECO1_DEF) CLOCK_SPEF=$(ECO1_RESULTS)/6_final.spef \
	  CLOCK_CHECKS_DIR=$(ECO1_DIR)/clock_checks

# cell shares; the outline is still the one sized from release 1.0's netlist
eco1-cell-check: $(ECO1_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory cell-check CELL_CHECK_DEF=$(ECO1_DEF) CELL_CHECK_NETLIST=$(FLOW_RESULTS)/1_2_yosys.v \
	  CHECKS_DIR=$(ECO1_DIR)/checks

# floorplan targets on the ECO layout, against the netlist that sized it
eco1-floorplan-check: $(ECO1_RESULTS)/6_final.gds
	$(FLOORPLAN_CHECK) --def $(ECO1_DEF) --netlist $(SYNTH_DIR)/$(TOP).v --scan-netlist $(ECO1_NETLIST)

# four-state runs of the patched RTL and testbench
eco1-four-state: $(ECO1_DIR)/design.json
	$(call four_state_run,$(ECO1_DIR)/four_state,$(ECO1_FOUR_STATE_DESIGN),$(ECO1_FOUR_STATE_BENCH),$(FOUR_STATE_TESTS))

# skew schedule of the ECO layout, committed beside release 1.0's
ECO1_CLOCKS = $(ECO1_DIR)/clock_checks
ECO1_CLOCK_VARS = CLOCK_DEF=$(ECO1_DEF) CLOCK_SPEF=$(ECO1_RESULTS)/6_final.spef CLOCK_CHECKS_DIR=$(ECO1_CLOCKS)
ECO1_SCHEDULE = $(CFM_ROOT)/doc/skew_schedule_1_1.rst

.PHONY: eco1-skew-schedule handoff-eco1

eco1-skew-schedule: $(ECO1_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory clock-arrivals clock-paths $(ECO1_CLOCK_VARS)
	$(CLOCK_SCHEDULE) --arrivals $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(ECO1_CLOCKS)/arrivals/$(mode)_$(corner).tsv)) \
	  --paths $(foreach mode,$(CLOCK_MODES),$(foreach corner,SS FF,$(ECO1_CLOCKS)/paths/$(mode)_$(corner).tsv)) --target eco1-skew-schedule \
	  --out $(ECO1_SCHEDULE)

# release 1.1 views from the ECO layout and its sign-off run, in a folder of
# their own; make handoff builds them after release 1.0's
ECO1_HANDOFF ?= 1
ECO1_HANDOFF_DIR = $(CFM_ROOT)/build/handoff_1_1
ifeq ($(ECO1_HANDOFF),1)
handoff: handoff-eco1
endif

handoff-eco1:
	$(MAKE) --no-print-directory handoff ECO1_HANDOFF=0 COMPACT_HANDOFF=0 HANDOFF_DIR=$(ECO1_HANDOFF_DIR) \
	  HANDOFF_FROM=$(ECO1_RESULTS)/6_final SIGNOFF_DIR=$(SIGNOFF_DIR)/eco1 HANDOFF_ARRIVALS=$(ECO1_CLOCKS)/arrivals \
	  HANDOFF_CELL_CHECK=$(abspath $(SIGNOFF_DIR))/eco1/eco1-cell-check.log \
	  HANDOFF_SCHEDULE=$(ECO1_SCHEDULE)

# layout figures of the integration notes for release 1.1, from the ECO
# layout, its sign-off run and the release 1.1 hand-off
.PHONY: eco1-integration-figures
eco1-integration-figures:
	$(MAKE) --no-print-directory integration-figures ECO1_HANDOFF=0 COMPACT_HANDOFF=0 HANDOFF_DIR=$(ECO1_HANDOFF_DIR) \
	  HANDOFF_FROM=$(ECO1_RESULTS)/6_final SIGNOFF_DIR=$(SIGNOFF_DIR)/eco1 HANDOFF_ARRIVALS=$(ECO1_CLOCKS)/arrivals \
	  HANDOFF_CELL_CHECK=$(abspath $(SIGNOFF_DIR))/eco1/eco1-cell-check.log \
	  HANDOFF_SCHEDULE=$(ECO1_SCHEDULE) INTEGRATION_FIGURES=$(CFM_ROOT)/doc/integration_figures_1_1.rst \
	  INTEGRATION_FIGURES_TARGET=eco1-integration-figures HANDOFF_SCAN_LOG=$(abspath $(SIGNOFF_DIR))/eco1/eco1-scan-shift.log

# sign-off function groups of the patched copy, as CI runs them
.PHONY: eco1-function
eco1-function: $(ECO1_DIR)/design.json
	cd $(CFM_ROOT) && signoff run signoff/cfm_top_eco1.toml -j $(THREADS) --only lock,design,bench,mutants,coverage \
	  --out build/signoff/eco1_function
