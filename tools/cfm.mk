# tool bindings of the flow: synthesis is gatesyn, the router laypnr and
# equivalence checking eqcheck; flow/flow.mk uses only the names below

TOOLS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOOL_THREADS = 8

ASAP7_DIR = $(FLOW_HOME)/platforms/asap7
ASAP7_LIB = $(ASAP7_DIR)/lib/NLDM
CELL_GROUPS = AO_%VT_SS_nldm_211120.lib.gz INVBUF_%VT_SS_nldm_220122.lib.gz OA_%VT_SS_nldm_211120.lib.gz \
  SEQ_%VT_SS_nldm_220123.lib SIMPLE_%VT_SS_nldm_211120.lib.gz
MACRO_NAMES = fakeregfile_128x64 fakeram_256x128 fakeram7_2048x39

# synthesis: SS, LVT first as the main flavor, SLVT allowed, macros last
SYNTH_LIBS = $(foreach vt,L SL,$(addprefix $(ASAP7_LIB)/asap7sc7p5t_,$(subst %,$(vt),$(CELL_GROUPS)))) \
  $(foreach macro,$(MACRO_NAMES),$(ASAP7_LIB)/$(macro).lib)
SYNTH_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $(foreach macro,$(MACRO_NAMES),$(ASAP7_DIR)/lef/$(macro).lef)

# DFFHQx4 has no scan twin
SYNTH_DONT_USE = DFFHQx4_ASAP7_75t_*

# $(call synth_run,top,rtl files,sdc,output folder)
SYNTH_TOOL_FILES = $(TOOLS_DIR)/synth.tcl $(TOOLS_DIR)/synth.sh $(TOOLS_DIR)/cfm.mk
synth_run = SYNTH_TOP='$(1)' SYNTH_RTL='$(2)' SYNTH_SDC='$(3)' SYNTH_OUT='$(4)' \
  SYNTH_SDC_DIR=/opt/signoff SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' \
  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS=$(TOOL_THREADS) \
  $(TOOLS_DIR)/synth.sh '$(4)'

# the router runs the stock flow's stages
ROUTER_EXE = /usr/local/bin/laypnr
# The tree builder would copy the clock muxes and split the tree among the
# copies, and scan_clk would then reach the copies unbalanced in shift mode;
# -no_gate_clones keeps one mux for each domain. The tree is built of SLVT
# buffers alone, whose leaves were 5 to 10 ps faster than the LVT ones that
# the builder picked otherwise.
CTS_BUFFERS = BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24
# Where a variant sets CTS_LEAF_SLEW (ps; flow/flow.mk sets it for the
# compact layout alone), the leaves aim at that slew at the registers in
# place of the builder's own 32.3 ps: they take larger clusters, the tree
# has fewer leaves and a level less on its longest paths. Unset, the
# arguments are those of releases 1.0 and 1.1, character for character.
CTS_SLEW_ARG = $(if $(CTS_LEAF_SLEW),-max_slew $(CTS_LEAF_SLEW) )
ROUTER_VARS = OPENROAD_EXE=$(ROUTER_EXE) NUM_CORES=$(TOOL_THREADS) \
  CTS_ARGS='-no_gate_clones $(CTS_SLEW_ARG)-buf_list {$(addsuffix _ASAP7_75t_SL,$(CTS_BUFFERS))}'

# hand-off views, one session a view, run by the router
VIEWS_TOOL = $(ROUTER_EXE) -exit -no_init -threads 1

# $(call router_sdc_check,log file) fails where the SDC named nothing
router_sdc_check = $(TOOLS_DIR)/sdc_check.sh '$(1)'

# $(call equivalence_run,top,rtl files,netlist,synthesis stages,work folder,outputs taken off both sides[,points file])
# with a points file, registers are paired by name and the points that differ are listed
EQUIVALENCE_TOOL_FILES = $(TOOLS_DIR)/eqcheck.sh $(TOOLS_DIR)/cfm.mk
equivalence_run = EQ_TOP='$(1)' EQ_RTL='$(2)' EQ_NETLIST='$(3)' EQ_HINTS='$(4)' EQ_LIBS='$(SYNTH_LIBS)' \
  EQ_REMOVE_PORTS='$(6)' EQ_POINTS='$(7)' EQ_THREADS=$(TOOL_THREADS) $(TOOLS_DIR)/eqcheck.sh '$(5)'

# $(call four_state_run,output folder,design files,bench files,tests) runs
# testbench runs in the simulator's four states
FOUR_STATE_TOOL_FILES = $(TOOLS_DIR)/four_state.sh $(TOOLS_DIR)/cfm.mk
four_state_run = $(TOOLS_DIR)/four_state.sh '$(1)' '$(2)' '$(3)' $(4)
include $(TOOLS_DIR)/scan_shift.mk
