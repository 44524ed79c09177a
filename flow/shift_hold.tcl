# shift-mode hold on the built tree
#
# The flow's own constraints are those of functional mode, in which the
# ports are timed against their own clocks and the crossings have no hold
# check. In shift mode one clock times them all, so their hold is repaired
# here with the shift constraints alone, at the margin of functional mode.

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 4_1_cts.odb 4_shift.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
report_worst_slack -min

repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
