export DESIGN_NAME = cfm_top
export DESIGN_NICKNAME = cfm_top
export PLATFORM = asap7

CFM_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CFM_ROOT := $(abspath $(CFM_FLOW)/..)
CFM_SYNTH ?= $(CFM_ROOT)/build/synth

# libraries
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
CFM_MACROS = fakeregfile_128x64 fakeram_256x128 fakeram7_2048x39
export ADDITIONAL_LEFS = $(foreach macro,$(CFM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(CFM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export SYNTH_NETLIST_FILES = $(CFM_SYNTH)/cfm_top.v
export SDC_FILE = $(CFM_SYNTH)/cfm_top.sdc

# floorplan
export CFM_UTILIZATION = 54
export CFM_ASPECT_RATIO = 1.3
# outline fixed at RTL freeze, from 13,308.4 um2 of synthesized cells and
# 26,982.2 um2 of macros at 54% and 1.3:1
export CFM_CORE_WIDTH = 311.472
export CFM_CORE_HEIGHT = 239.760
export CFM_CORE_MARGIN = 1.08
export CFM_MACRO_HALO = 2
export CFM_MIN_ROW_WIDTH = 14
export CFM_CHANNEL_ROWS = 14
export PRE_FLOORPLAN_TCL = $(CFM_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(CFM_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(CFM_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO = $(CFM_MACRO_HALO) $(CFM_MACRO_HALO)
export MACRO_ROWS_HALO_X = $(CFM_MACRO_HALO)
export MACRO_ROWS_HALO_Y = $(CFM_MACRO_HALO)
export TAPCELL_TCL = $(CFM_FLOW)/tapcell.tcl
export PDN_TCL = $(CFM_FLOW)/pdn.tcl
export POST_PDN_TCL = $(CFM_FLOW)/pdn_check.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(CFM_FLOW)/pins.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export PLACE_DENSITY = 0.56
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

export POST_DETAIL_PLACE_TCL = $(CFM_FLOW)/place_check.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(CFM_FLOW)/place_check.tcl

# routing layers, signals on M2 to M7 and power above
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# scan chains, stitched after global placement
export POST_GLOBAL_PLACE_TCL = $(CFM_FLOW)/scan_stitch.tcl
export CFM_SCAN_CHAINS = 16
export CFM_SCAN_BANDS = 32
export CFM_SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export CFM_SCAN_OUTPUT_GATE = AND2x2_ASAP7_75t_L
export CFM_SCAN_LOCKUP = DLLx1_ASAP7_75t_L

# corners for repair, slow and fast, with the macros' single view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# clock tree: memories on early branches, repair after the SDC is read again
export PRE_CTS_TCL = $(CFM_FLOW)/clock_tree_pre.tcl
export POST_CTS_TCL = $(CFM_FLOW)/clock_tree_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CFM_FLOW_SDC = $(CFM_SYNTH)/cfm_top.sdc
export CFM_MEMORY_CLOCK = core_clk
# intended clock offset of each memory, in ps before the flop mean
export CFM_MEMORY_CLOCK_OFFSETS = fakeram_256x128 40 fakeregfile_128x64 0 fakeram7_2048x39 0
export CFM_MEMORY_CLOCK_WINDOW = 40
export CFM_MEMORY_CLOCK_PS_PER_UM = 0.5
export CFM_MEMORY_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L
export CFM_MEMORY_CLOCK_BUFFER_DELAY = 25
# the hook aims this many ps early, which the post-route ECO trims away
export CFM_MEMORY_CLOCK_BIAS = 12
export CFM_MEMORY_CLOCK_ROUNDS = 3

# post-route clock ECO: hung clock pins within this many ps of intent
export CFM_ECO_CLOCK_TOLERANCE = 4
export CFM_ECO_CLOCK_STEPS = 4
export CFM_ECO_CLOCK_ROUNDS = 3
export CFM_ECO_CLOCK_BUFFERS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
  BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
  BUFx16f_ASAP7_75t_L

# tree nets above the leaves on M6 and M7
export MIN_CLK_ROUTING_LAYER = M6

# final report: the straps on M8 and M9 get the resistance of the extraction rules
export PRE_FINAL_REPORT_TCL = $(CFM_FLOW)/final_rc.tcl

# scan clock: a buffer chain from its pin to each clock mux, and delay
# buffers in front of the APB mux that balance the trees in shift mode
export CFM_SHIFT_MUX_SCAN_PIN = B1
export CFM_SCAN_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L
export CFM_SCAN_CLOCK_SPACING = 60
export CFM_SHIFT_CLOCK_BUFFER = BUFx16f_ASAP7_75t_SL
export CFM_SHIFT_CLOCK_SPACING = 90
export CFM_SHIFT_DELAY_CELL = BUFx2_ASAP7_75t_L
export CFM_SHIFT_DELAY_STEPS = 30
