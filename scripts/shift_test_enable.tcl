unset_case_analysis [get_ports scan_en]

set scan_enable_pins {}
foreach cell [all_registers -edge_triggered -cells] {
  set pin [get_pins -quiet [get_full_name $cell]/SE]
  if {[llength $pin] == 1} {
    lappend scan_enable_pins $pin
  }
}
if {[llength $scan_enable_pins] == 0} {
  error "shift test enable: no scan flop with an SE pin"
}
set_case_analysis 1 $scan_enable_pins

# every load of scan_en must now be a held SE pin or a clock gate
foreach pin [get_fanout -from [get_ports scan_en] -flat -endpoints_only] {
  if {[$pin is_top_level_port] || [$pin is_driver]} {
    continue
  }
  if {![string match ICG* [get_property [$pin instance] ref_name]] || [get_property $pin lib_pin_name] ne "SE"} {
    error "shift test enable: scan_en reaches [get_full_name $pin], which is neither a scan flop nor a clock gate"
  }
}
