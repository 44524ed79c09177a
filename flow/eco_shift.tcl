# shift-mode hold of the ECO's cones, then fill
#
# The flow's constraints leave scan_en free but keep functional clocking, so
# the cones' paths between the APB and core registers, which scan_clk times
# in shift mode, are repaired here in the shift constraints, on the ECO's
# own nets and cells alone.

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_0_eco.odb 6_0_shift.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
source $::env(CFM_ECO_PROCS)

set block [ord::get_db_block]
set report [open $::env(RESULTS_DIR)/6_0_shift.txt w]
set place_of {}
set touched [cfm_read_names $::env(RESULTS_DIR)/6_0_eco_nets.txt]
set cells [cfm_read_names $::env(RESULTS_DIR)/6_0_eco_cells.txt]

cfm_extract
report_worst_slack -min
set repair_cells [cfm_repair $touched $cells {}]
if {[llength $repair_cells] > 0} {
  set eco_cells $repair_cells
  foreach name [dict keys $cells] {
    lappend eco_cells [$block findInst $name]
  }
  cfm_route [cfm_touched $eco_cells]
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# timing after, on extracted parasitics
cfm_extract
report_worst_slack -max
report_worst_slack -min
close $report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
