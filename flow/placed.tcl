# placed design for sign-off, and its timing at SS

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc
set out $::env(CFM_OUT)
set reports $out/reports

estimate_parasitics -placement

report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 1 > $reports/setup_endpoints.rpt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -format end -digits 1 > $reports/hold_endpoints.rpt

# Until the chains are stitched each scan input reads its flop's data net,
# so SI endpoints repeat the D endpoints and are left out of the path report.
set endpoints {}
set report [open $reports/setup_endpoints.rpt]
foreach line [split [read $report] "\n"] {
  if {[llength $endpoints] < 20 && [regexp {^(\S+) \(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+} $line -> endpoint]
      && ![string match */SI $endpoint]} {
    lappend endpoints $endpoint
  }
}
close $report
set paths [open $reports/setup_paths.rpt w]
close $paths
foreach endpoint $endpoints {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    set pin [get_ports $endpoint]
  }
  report_checks -path_delay max -to $pin -format full_clock_expanded -fields {slew capacitance fanout} \
    -digits 1 >> $reports/setup_paths.rpt
}

# memory reads, slot and FIFO macros first, then the register files
report_checks -path_delay max -through [get_pins {*/rd_out*}] -group_path_count 5 -endpoint_path_count 1 \
  -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 > $reports/memory_read_paths.rpt
report_checks -path_delay max -through [get_pins {*/rdata_out*}] -group_path_count 5 -endpoint_path_count 1 \
  -sort_by_slack -format full_clock_expanded -fields {slew capacitance fanout} -digits 1 >> $reports/memory_read_paths.rpt

set block [ord::get_db_block]
set cells 0
set slvt 0
set scan 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  set name [$master getName]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
  if {[string match SDF* $name]} {
    incr scan
  }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
report_worst_slack -max -digits 1 > $reports/placed_summary.txt
report_tns -digits 1 >> $reports/placed_summary.txt
report_worst_slack -min -digits 1 >> $reports/placed_summary.txt
set summary [open $reports/placed_summary.txt a]
puts $summary [format "cells %d, area %.1f um2, scan flops %d, SLVT %d (%.1f%%)" \
  $cells $area $scan $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
close $summary

write_def $out/placed.def
write_verilog -remove_cells {TAPCELL*} $out/placed.v
