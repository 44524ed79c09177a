source [file join [file dirname [info script]] timing_inputs.tcl]
set out_file $::env(CLOCK_OUT)

if {$mode eq "shift"} {
  source [file join [file dirname [info script]] shift_test_enable.tcl]
}

# Writes the worst path of one check and side of a group. The side names the
# end of the path that the group's clock times: launch where the group
# launches it, capture where the group captures it, both where it does both.
proc worst_path {out report group side check through} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set ends [find_timing_paths {*}$through -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {[llength $ends] == 0} {
    error "clock paths: no $check path on the $side side of $group"
  }
  set end [lindex $ends 0]
  set slack [get_property $end slack]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    error "clock paths: the $check path on the $side side of $group has no slack"
  }
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  puts $out [format "path\t%s\t%s\t%s\t%.3f\t%s\t%s" $group $side $check $slack $start $finish]
  # the report runs in a scope of its own, so it is given as a list of values
  with_output_to_variable text \
    [list report_checks {*}$through -path_delay $delay -format full_clock_expanded -fields {slew cap}]
  if {![string match "*Startpoint:*" $text]} {
    error "clock paths: no report of the $check path on the $side side of $group"
  }
  puts $report "$group, $side side, $check\n$text"
  return 1
}

set out [open $out_file.part w]
set report [open [file rootname $out_file].rpt w]
puts $out "design\tcorner\t$corner"
puts $out "design\tmode\t$mode"
puts $out "design\tdef\t$def_file"
puts $out "design\tdef_stamp\t$def_stamp"
puts $out "design\tsdc\t$sdc_file"
puts $out "design\tparasitics\t$spef_file"
puts $out "design\tparasitics_stamp\t$spef_stamp"
puts $out "design\tunit\tps"
set path_count 0

# memory groups, by cell
if {$mode eq "func"} {
  set clock_pins {}
  set input_pins {}
  foreach instance [get_cells -hierarchical *] {
    set macro [get_property $instance ref_name]
    if {$macro ni $macros} {
      continue
    }
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
      if {[get_property $pin lib_pin_name] in {clk wclk rclk}} {
        dict lappend clock_pins $macro $pin
      } else {
        dict lappend input_pins $macro $pin
      }
    }
  }
  foreach macro $macros {
    if {![dict exists $clock_pins $macro] || ![dict exists $input_pins $macro]} {
      error "clock paths: no clock or input pin of $macro"
    }
    foreach check {setup hold} {
      incr path_count [worst_path $out $report $macro launch $check [list -from [dict get $clock_pins $macro]]]
      incr path_count [worst_path $out $report $macro capture $check [list -to [dict get $input_pins $macro]]]
    }
  }
}

# port registers and the flops of the balanced tree
if {$mode eq "func"} {
  set core [get_clocks core_clk]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      dict set clock_ports [get_full_name $source] 1
    }
  }
  set data_inputs {}
  foreach port [all_inputs] {
    if {![dict exists $clock_ports [get_full_name $port]]} {
      lappend data_inputs $port
    }
  }
  set flops {}
  foreach cell [all_registers -clock $core -edge_triggered -cells] {
    if {[get_property $cell ref_name] ni $macros} {
      lappend flops $cell
    }
  }
  foreach check {setup hold} {
    incr path_count [worst_path $out $report ports capture $check [list -from $data_inputs -to $core]]
    incr path_count [worst_path $out $report ports launch $check [list -from $core -to [all_outputs]]]
    incr path_count [worst_path $out $report flops both $check [list -from $flops -to $flops]]
  }
}

# In shift mode scan_clk reaches the APB tree through its clock mux, whose
# scan input waits behind the shift delay buffers. The registers below that
# mux make up the APB side of the shift balance.
if {$mode eq "shift"} {
  set muxes [get_cells -hierarchical -filter "ref_name =~ AO22*" *u_apb_clock_mux*]
  if {[llength $muxes] != 1} {
    error "clock paths: [llength $muxes] APB clock muxes found, expected one"
  }
  set register_clock_pins {}
  foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [get_full_name $pin] 1
  }
  set queue [get_pins -of_objects $muxes -filter "direction == output"]
  set apb_cells {}
  set apb_names {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue driver]
    foreach load [get_pins -of_objects [get_nets -of_objects $driver] -filter "direction == input"] {
      set cell [[$load instance] liberty_cell]
      if {[$cell is_buffer] || [$cell is_inverter]} {
        lappend queue {*}[get_pins -of_objects [$load instance] -filter "direction == output"]
      } elseif {[dict exists $register_clock_pins [get_full_name $load]]} {
        lappend apb_cells [$load instance]
        dict set apb_names [get_full_name [$load instance]] 1
      } else {
        error "clock paths: the APB tree reaches [get_full_name $load], which is neither a buffer nor a register"
      }
    }
  }
  set other_cells {}
  foreach cell [all_registers -cells] {
    if {![dict exists $apb_names [get_full_name $cell]]} {
      lappend other_cells $cell
    }
  }
  puts $out "count\tshift_balance\tapb_registers\t[llength $apb_cells]"
  foreach check {setup hold} {
    incr path_count [worst_path $out $report shift_balance launch $check [list -from $apb_cells -to $other_cells]]
    incr path_count [worst_path $out $report shift_balance capture $check [list -from $other_cells -to $apb_cells]]
  }
}

puts $out "end\t$path_count"
close $out
close $report
file rename -force $out_file.part $out_file
puts "clock paths: $path_count paths at $corner in mode $mode written to $out_file"
