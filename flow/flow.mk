CFM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
ifndef ROUTER_EXE
include $(CFM_ROOT)/tools/cfm.mk
endif

TOP = cfm_top
RTL_FILES ?= rtl/cfm_pkg.sv $(filter-out rtl/cfm_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC = constraints/cfm_top.func.sdc
SHIFT_SDC = constraints/cfm_top.shift.sdc
FLOW_ONLY_SDC = flow/scan_en_free.sdc

# The same stages build two layouts. CFM_VARIANT=base is release 1.0, from
# the frozen RTL in build/flow. CFM_VARIANT=compact is the compact
# derivative: the patched copy of release 1.1 and its netlist, laid out with
# the settings of flow/config_compact.mk in build/compact.
CFM_VARIANT ?= base
ifeq ($(CFM_VARIANT),compact)
FLOW_CONFIG = flow/config_compact.mk
FLOW_RTL = $(patsubst rtl/%,build/eco1/rtl/%,$(RTL_FILES))
FLOW_RTL_COPY = $(CFM_ROOT)/build/eco1/design.json
SYNTH_DIR = $(CFM_ROOT)/build/eco1/synth
FLOW_DIR ?= $(CFM_ROOT)/build/compact
FLOW_VARIANT_NAME = compact
FLOW_VARIANT_VARS = FLOW_VARIANT=compact
EARLY_CONFIG ?= signoff/cfm_top_compact.toml
EARLY_OUT = build/signoff/compact_early
EQUIV_DIR = $(CFM_ROOT)/build/compact/equivalence
# the tree's leaves aim at 50 ps at the registers, which takes a cell level
# off its longest paths (run record Clock tree of the compact derivative)
CTS_LEAF_SLEW = 50
else ifeq ($(CFM_VARIANT),base)
FLOW_CONFIG = flow/config.mk
FLOW_RTL = $(RTL_FILES)
FLOW_RTL_COPY =
SYNTH_DIR = $(CFM_ROOT)/build/synth
FLOW_DIR ?= $(CFM_ROOT)/build/flow
FLOW_VARIANT_NAME = base
FLOW_VARIANT_VARS =
EARLY_CONFIG ?= signoff/cfm_top.toml
EARLY_OUT = build/signoff/early
EQUIV_DIR = $(CFM_ROOT)/build/equivalence
CTS_LEAF_SLEW =
else
$(error CFM_VARIANT is base or compact, not $(CFM_VARIANT))
endif

FLOW_WORK = $(FLOW_DIR)/orfs
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/$(TOP)/$(FLOW_VARIANT_NAME)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/$(TOP)/$(FLOW_VARIANT_NAME)
FLOW_STAMPS = $(FLOW_DIR)/stamps

# DONT_USE_CELLS goes on the command line because the platform sets it
# after the design's own settings. The flow's goals depend on one another
# through files only, so they run one after another (-j1) even when the
# caller runs make with several jobs, as make signoff does.
FLOW_MAKE = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CFM_ROOT)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) CFM_SYNTH=$(SYNTH_DIR) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*' $(ROUTER_VARS)
ifneq ($(FLOW_VARIANT_VARS),)
FLOW_MAKE += $(FLOW_VARIANT_VARS)
endif

# release 1.0's pins by edge and in order, which the compact layout keeps;
# written by make pin-reference from release 1.0's final DEF
PIN_REFERENCE = flow/pins_release_1_0.txt

CONFIG_INPUTS = $(sort flow/config.mk $(FLOW_CONFIG))
FLOORPLAN_INPUTS = $(CONFIG_INPUTS) flow/floorplan.tcl flow/scan_swap.tcl flow/macro_place.tcl \
  flow/tapcell.tcl flow/pdn.tcl flow/pdn_check.tcl tools/cfm.mk
PLACE_INPUTS = $(CONFIG_INPUTS) $(if $(filter compact,$(CFM_VARIANT)),$(PIN_REFERENCE)) flow/pins.tcl flow/scan_stitch.tcl flow/place_check.tcl flow/placed.tcl tools/cfm.mk
CTS_INPUTS = $(CONFIG_INPUTS) flow/clock_tree_pre.tcl flow/clock_tree_post.tcl flow/shift_hold.tcl $(FUNC_SDC) \
  $(FLOW_ONLY_SDC) $(SHIFT_SDC) tools/cfm.mk
ROUTE_INPUTS = $(CONFIG_INPUTS) flow/clock_eco.tcl $(SHIFT_SDC) tools/cfm.mk
FINAL_INPUTS = $(CONFIG_INPUTS) flow/final_rc.tcl tools/cfm.mk
FINAL_DEF = $(FLOW_RESULTS)/6_final.def
FINAL_GDS = $(FLOW_RESULTS)/6_final.gds

# $(call content_stamp,files,settings) rewrites the stamp only when the
# content of the files or the settings change, so make goes by content. The
# new stamp has the shell's process number in its name, because two make
# runs side by side can check the same stamp.
define content_stamp
	@mkdir -p $(dir $@)
	@{ cd $(CFM_ROOT) && sha256sum $(1) && echo '$(2)'; } > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv $@.$$$$.new $@; echo "$(notdir $@): inputs changed"; fi
endef

.PHONY: synth floorplan place picture picture-routed early equivalence equivalence-routed power-sources floorplan-check floorplan-check-bad cts route final FORCE
FORCE:

# synthesis; the compact layout takes the netlist of the patched copy,
# which flow/eco1.mk synthesizes, and gets the flow's constraints beside it
synth: $(SYNTH_DIR)/$(TOP).v

ifeq ($(CFM_VARIANT),base)
$(FLOW_STAMPS)/synth.sha: FORCE
	$(call content_stamp,$(RTL_FILES) $(FUNC_SDC) $(FLOW_ONLY_SDC) $(SYNTH_TOOL_FILES),$(RTL_FILES) $(SYNTH_LIBS))

$(SYNTH_DIR)/$(TOP).v: $(FLOW_STAMPS)/synth.sha
	rm -f $@ $(SYNTH_DIR)/$(TOP).sdc
	@echo "synthesis of $(TOP) into $(SYNTH_DIR)"
	@cd $(CFM_ROOT) && $(call synth_run,$(TOP),$(RTL_FILES),$(FUNC_SDC),$(SYNTH_DIR))
	cd $(CFM_ROOT) && cat $(FUNC_SDC) $(FLOW_ONLY_SDC) > $(SYNTH_DIR)/$(TOP).sdc
else
$(SYNTH_DIR)/$(TOP).sdc: $(SYNTH_DIR)/$(TOP).v $(CFM_ROOT)/$(FUNC_SDC) $(CFM_ROOT)/$(FLOW_ONLY_SDC)
	cd $(CFM_ROOT) && cat $(FUNC_SDC) $(FLOW_ONLY_SDC) > $@
endif

# floorplan, macros, taps, power grid and scan flops
floorplan: $(FLOW_RESULTS)/2_floorplan.odb

$(FLOW_STAMPS)/floorplan.sha: $(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/$(TOP).sdc FORCE
	$(call content_stamp,$(SYNTH_DIR)/$(TOP).v $(SYNTH_DIR)/$(TOP).sdc $(FLOORPLAN_INPUTS),$(FLOW_MAKE))

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha
	rm -f $@
	$(FLOW_MAKE) do-yosys do-1_synth
	$(call router_sdc_check,$(FLOW_LOGS)/1_synth.log)
	$(FLOW_MAKE) do-floorplan

# global placement, detailed placement, then timing repair on the placed cells
place: $(FLOW_DIR)/placed.def

$(FLOW_STAMPS)/place.sha: $(FLOW_RESULTS)/2_floorplan.odb FORCE
	$(call content_stamp,$(FLOW_RESULTS)/2_floorplan.odb $(FLOW_RESULTS)/2_floorplan.sdc $(PLACE_INPUTS),$(FLOW_MAKE))

$(FLOW_RESULTS)/3_6_place_repair_timing.odb: $(FLOW_STAMPS)/place.sha
	rm -f $@
	$(FLOW_MAKE) do-place do-3_6_place_repair_timing

$(FLOW_DIR)/placed.def: $(FLOW_RESULTS)/3_6_place_repair_timing.odb
	rm -f $@
	mkdir -p $(FLOW_DIR)/reports
	CFM_OUT=$(FLOW_DIR) $(FLOW_MAKE) RUN_SCRIPT=$(CFM_ROOT)/flow/placed.tcl run
	test -s $@

# a picture of the placed design, for review
picture: $(FLOW_DIR)/placed.png

$(FLOW_DIR)/placed.png: $(FLOW_DIR)/placed.def
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) CFM_DEF=$< CFM_IMAGE=$@ openroad -exit $(CFM_ROOT)/flow/picture.tcl

# constraints and taps on the placed design
early: $(FLOW_STAMPS)/early.pass

$(FLOW_STAMPS)/early.sha: $(FLOW_DIR)/placed.def FORCE
	$(call content_stamp,$(FLOW_DIR)/placed.def $(FUNC_SDC) $(SHIFT_SDC) $(EARLY_CONFIG) \
	  $(wildcard $(CFM_ROOT)/signoff/*.toml $(CFM_ROOT)/design.json),$(EARLY_CONFIG))

$(FLOW_STAMPS)/early.pass: $(FLOW_STAMPS)/early.sha
	rm -f $@
	cd $(CFM_ROOT) && signoff run $(EARLY_CONFIG) --early $(FLOW_DIR)/placed.def --out $(EARLY_OUT)
	cp $< $@

# the placed netlist against the RTL
equivalence: $(FLOW_STAMPS)/equivalence.pass

$(FLOW_STAMPS)/equivalence.sha: $(FLOW_DIR)/placed.def $(FLOW_RTL_COPY) FORCE
	$(call content_stamp,$(FLOW_DIR)/placed.v $(FLOW_RTL) $(EQUIVALENCE_TOOL_FILES),$(FLOW_RTL))

$(FLOW_STAMPS)/equivalence.pass: $(FLOW_STAMPS)/equivalence.sha
	rm -f $@
	@echo "equivalence of $(FLOW_DIR)/placed.v against the RTL, in $(EQUIV_DIR)"
	@cd $(CFM_ROOT) && $(call equivalence_run,$(TOP),$(FLOW_RTL),$(FLOW_DIR)/placed.v,$(SYNTH_DIR)/stages,$(EQUIV_DIR),scan_out)
	cp $< $@

# the placed design against the floorplan and scan targets
FLOORPLAN_CHECK = python3 $(CFM_ROOT)/scripts/check_floorplan.py --config $(CFM_ROOT)/$(FLOW_CONFIG) \
  --platform $(FLOW_HOME)/platforms/asap7
FLOORPLAN_PIN_CHECK = --pin-reference $(CFM_ROOT)/$(PIN_REFERENCE)

floorplan-check: $(FLOW_DIR)/placed.def
	$(FLOORPLAN_CHECK) --def $(FLOW_DIR)/placed.def --netlist $(SYNTH_DIR)/$(TOP).v --scan-netlist $(FLOW_DIR)/placed.v \
	  $(FLOORPLAN_PIN_CHECK)

# the routed layout against the same targets
.PHONY: floorplan-check-routed
floorplan-check-routed: $(FINAL_GDS)
	$(FLOORPLAN_CHECK) --def $(FINAL_DEF) --netlist $(SYNTH_DIR)/$(TOP).v --scan-netlist $(FLOW_RESULTS)/6_final.v \
	  $(FLOORPLAN_PIN_CHECK)

# the check must reject a small floorplan that breaks its rules, and pins
# that leave the order or the edges of a reference
floorplan-check-bad:
	@if $(FLOORPLAN_CHECK) --def $(CFM_ROOT)/tests/cases/bad_floorplan.def \
	    --netlist $(CFM_ROOT)/tests/cases/bad_floorplan.v; then \
	  echo "floorplan-check-bad: the bad floorplan passed" >&2; exit 1; \
	else echo "floorplan-check-bad: the bad floorplan was rejected, as it must be"; fi
	@$(FLOORPLAN_CHECK) --def $(CFM_ROOT)/tests/cases/bad_floorplan.def --netlist $(CFM_ROOT)/tests/cases/bad_floorplan.v \
	  --pin-reference $(CFM_ROOT)/tests/cases/bad_floorplan_pins.txt > $(BUILD)/floorplan_check_bad_pins.txt; \
	  for line in 'FAIL pin order on the east edge' 'FAIL pin core_clk is on the south edge, the reference has it'; do \
	    grep -q "^$$line" $(BUILD)/floorplan_check_bad_pins.txt || \
	      { echo "floorplan-check-bad: the pin reference case did not report: $$line" >&2; exit 1; }; \
	  done; echo "floorplan-check-bad: the pins out of the reference's order and edges were rejected, as they must be"

# the pin reference, written again by hand when release 1.0's pins change
.PHONY: pin-reference
pin-reference:
	python3 $(CFM_ROOT)/scripts/pin_reference.py --def $(CFM_ROOT)/build/flow/orfs/results/asap7/$(TOP)/base/6_final.def \
	  -o $(CFM_ROOT)/$(PIN_REFERENCE)

# clock tree, from the placement after its timing repair
cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_STAMPS)/cts.sha: $(FLOW_RESULTS)/3_6_place_repair_timing.odb FORCE
	$(call content_stamp,$(FLOW_RESULTS)/3_6_place_repair_timing.odb $(CTS_INPUTS),$(FLOW_MAKE))

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_STAMPS)/cts.sha
	rm -f $@ $(FLOW_RESULTS)/4_2_shift_hold.odb
	cp $(FLOW_RESULTS)/3_6_place_repair_timing.odb $(FLOW_RESULTS)/3_place.odb
	$(FLOW_MAKE) do-cts
	cp $(CFM_ROOT)/$(SHIFT_SDC) $(FLOW_RESULTS)/4_shift.sdc
	$(FLOW_MAKE) RUN_SCRIPT=$(CFM_ROOT)/flow/shift_hold.tcl RUN_LOG_NAME_STEM=4_2_shift_hold run
	test -s $(FLOW_RESULTS)/4_2_shift_hold.odb
	cp $(FLOW_RESULTS)/4_2_shift_hold.odb $@

route: $(FLOW_RESULTS)/5_route.odb

$(FLOW_STAMPS)/route.sha: $(FLOW_RESULTS)/4_cts.odb FORCE
	$(call content_stamp,$(FLOW_RESULTS)/4_cts.odb $(ROUTE_INPUTS),$(FLOW_MAKE))

# global and detailed routing, the clock ECO on the routed design, then fillers
$(FLOW_RESULTS)/5_route.odb: $(FLOW_STAMPS)/route.sha
	rm -f $@ $(FLOW_RESULTS)/5_2_clock_eco.odb
	$(FLOW_MAKE) do-5_1_grt do-5_2_route
	cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_before_eco.odb
	cp $(CFM_ROOT)/$(SHIFT_SDC) $(FLOW_RESULTS)/4_shift.sdc
	$(FLOW_MAKE) RUN_SCRIPT=$(CFM_ROOT)/flow/clock_eco.tcl RUN_LOG_NAME_STEM=5_2_clock_eco run
	test -s $(FLOW_RESULTS)/5_2_clock_eco.odb
	cp $(FLOW_RESULTS)/5_2_clock_eco.odb $(FLOW_RESULTS)/5_2_route.odb
	$(FLOW_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc

# final database, netlist, parasitics and the merged GDS
final: $(FINAL_GDS)

$(FLOW_STAMPS)/final.sha: $(FLOW_RESULTS)/5_route.odb FORCE
	$(call content_stamp,$(FLOW_RESULTS)/5_route.odb $(FINAL_INPUTS),$(FLOW_MAKE))

$(FINAL_GDS): $(FLOW_STAMPS)/final.sha
	rm -f $@ $(FINAL_DEF)
	$(FLOW_MAKE) do-finish
	$(FLOW_MAKE) do-gds
	test -s $(FINAL_DEF) && test -s $@

# the routed netlist against the RTL
equivalence-routed: $(FLOW_STAMPS)/equivalence_routed.pass

$(FLOW_STAMPS)/equivalence_routed.sha: $(FINAL_GDS) $(FLOW_RTL_COPY) FORCE
	$(call content_stamp,$(FLOW_RESULTS)/6_final.v $(FLOW_RTL) $(EQUIVALENCE_TOOL_FILES),$(FLOW_RTL))

$(FLOW_STAMPS)/equivalence_routed.pass: $(FLOW_STAMPS)/equivalence_routed.sha
	rm -f $@
	@echo "equivalence of $(FLOW_RESULTS)/6_final.v against the RTL, in $(EQUIV_DIR)_routed"
	@cd $(CFM_ROOT) && $(call equivalence_run,$(TOP),$(FLOW_RTL),$(FLOW_RESULTS)/6_final.v,$(SYNTH_DIR)/stages,$(EQUIV_DIR)_routed,scan_out)
	cp $< $@

# supply feed points for sign-off's drop analysis, regenerated by hand when
# the power grid changes; the file is committed
power-sources: $(FINAL_GDS)
	python3 $(CFM_ROOT)/scripts/power_sources.py --def $(FINAL_DEF) -o $(CFM_ROOT)/signoff/cfm_top.power.toml

# a picture of the routed design, for review: cells, macros and the clock
# tree's wires
picture-routed: $(FLOW_DIR)/routed.png

$(FLOW_DIR)/routed.png: $(FINAL_GDS) $(CFM_ROOT)/flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) CFM_DEF=$(FINAL_DEF) CFM_IMAGE=$@ CFM_IMAGE_RESOLUTION=0.25 \
	  CFM_CLOCK_NETS=1 openroad -exit $(CFM_ROOT)/flow/picture.tcl
