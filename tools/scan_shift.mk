# $(call scan_shift_run,output folder,chain include,files) runs the scan
# shift testbench in the simulator on a gate-level netlist
SCAN_SHIFT_TOOL_FILES = $(TOOLS_DIR)/scan_shift.sh $(TOOLS_DIR)/scan_shift.mk
scan_shift_run = SCAN_SHIFT_THREADS=4 $(TOOLS_DIR)/scan_shift.sh "$(1)" "$(2)" $(3)
