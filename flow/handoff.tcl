# hand-off views: the abstract, the netlist with every cell, or the timing
# model of one mode and corner

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}

if {$::env(HANDOFF_VIEW) eq "abstract"} {
  read_def $::env(HANDOFF_DEF)
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_OUT)
  exit
}

# Fill, decap and tap cells have only supply pins, so this netlist carries
# the supply connections of every cell.
if {$::env(HANDOFF_VIEW) eq "netlist"} {
  read_def $::env(HANDOFF_DEF)
  write_verilog -include_pwr_gnd $::env(HANDOFF_OUT)
  exit
}

if {$::env(HANDOFF_VIEW) ne "timing"} {
  error "handoff: unknown view '$::env(HANDOFF_VIEW)'"
}

# Only one corner is loaded, because with several in one session the fast
# model gets the slow corner's clock-to-output.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_def $::env(HANDOFF_DEF)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(HANDOFF_CELL) $::env(HANDOFF_OUT)
