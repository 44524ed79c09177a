source [file join [file dirname [info script]] timing_inputs.tcl]
set out_file $::env(CLOCK_OUT)

set out [open $out_file.part w]
puts $out "design\tcorner\t$corner"
puts $out "design\tmode\t$mode"
puts $out "design\tdef\t$def_file"
puts $out "design\tdef_stamp\t$def_stamp"
puts $out "design\tsdc\t$sdc_file"
puts $out "design\tparasitics\t$spef_file"
puts $out "design\tparasitics_stamp\t$spef_stamp"
puts $out "design\tunit\tps"

# clock-path transition limits, as the timer holds them after the SDC
set limit_count 0
write_sdc [file rootname $out_file].sdc
set sdc_in [open [file rootname $out_file].sdc]
while {[gets $sdc_in line] >= 0} {
  if {![regexp {^set_max_transition\M} $line] || ![regexp -- {-clock_path} $line]} {
    continue
  }
  if {![regexp {^set_max_transition\s+(.*?)\s*([0-9.eE+-]+)\s+\[get_clocks\s+\{([^\}]*)\}\]\s*$} $line -> options value clocks]} {
    error "clock arrivals: cannot read the limit '$line'"
  }
  set edges {rise fall}
  if {[regexp -- {-rise} $options]} {
    set edges rise
  } elseif {[regexp -- {-fall} $options]} {
    set edges fall
  }
  foreach clock_name $clocks {
    foreach edge $edges {
      puts $out "limit\t$clock_name\t$edge\t$value"
      incr limit_count
    }
  }
}
close $sdc_in
puts $out "design\tclock_path_limits\t$limit_count"

# registers on port paths, by instance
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
set port_role {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  if {![$pin is_top_level_port]} {
    dict set port_role [get_full_name [$pin instance]] input
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[$pin is_top_level_port]} {
    continue
  }
  set name [get_full_name [$pin instance]]
  if {[dict exists $port_role $name]} {
    dict set port_role $name both
  } else {
    dict set port_role $name output
  }
}

# In shift mode the SDC holds scan_en at 1, and the timer then passes no
# rising edge through a bank clock gate, whose SE pin it reaches. The case
# is moved from the port to the SE pins of the scan flops, so that the gates
# see a free test enable and the data paths stay as the SDC sets them. Port
# registers are found above, before the move, under the SDC's own cases.
if {$mode eq "shift"} {
  source [file join [file dirname [info script]] shift_test_enable.tcl]
  puts $out "design\tscan_enable_pins\t[llength $scan_enable_pins]"
}

set edge_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set edge_pins [get_full_name $pin] 1
}
set level_pins {}
foreach pin [all_registers -level_sensitive -clock_pins] {
  dict set level_pins [get_full_name $pin] 1
}

# Arrival of the rising transition at a pin, in ps from the clock edge that
# causes it, which is the falling edge below an odd number of inverters.
# The timer gives one arrival for each pin, so a pin on two clocks fails.
# A pin that the timer gives no rising edge, as where case analysis shuts
# an arc, is written as none, so that the checks can name it.
proc clock_arrival {pin clock inverted} {
  set clocks [lmap other [get_property $pin clocks] {get_name $other}]
  if {$clocks ne [list [get_name $clock]]} {
    error "clock arrivals: [get_full_name $pin] carries the clocks '$clocks', not [get_name $clock] alone"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e6 || abs($late) > 1e6} {
    return {none none}
  }
  set edge_time [expr {[$clock time [expr {$inverted ? "fall" : "rise"}]] * 1e12}]
  return [list [format %.3f [expr {$early - $edge_time}]] [format %.3f [expr {$late - $edge_time}]]]
}

proc cell_kind {pin} {
  set cell [[$pin instance] liberty_cell]
  if {[$cell is_buffer]} {
    return buffer
  }
  if {[$cell is_inverter]} {
    return inverter
  }
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  set kind logic
  while {[$edges has_next]} {
    if {[[$edges next] role] eq "setup"} {
      set kind gate
    }
  }
  $edges finish
  return $kind
}

# memory clock pins, which every tree walk must reach
foreach instance [get_cells -hierarchical *] {
  set cell [get_property $instance ref_name]
  if {$cell ni $macros} {
    continue
  }
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_property $pin lib_pin_name] in {clk wclk rclk}} {
      puts $out "macro_pin\t$cell\t[get_full_name $pin]"
    }
  }
  $pins finish
}

# every pin of each tree, from its source to the sinks
set pin_count 0
set tree_drivers {}
foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  set clock_name [get_name $clock]
  set registers 0
  # all_registers -clock follows the netlist past gates that case analysis
  # holds shut, so the clock pin's own clocks decide
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [$pin instance] ref_name] ni $macros
        && $clock_name in [lmap other [get_property $pin clocks] {get_name $other}]} {
      incr registers
    }
  }
  puts $out "count\t$clock_name\tregisters\t$registers"

  set queue {}
  foreach source [$clock sources] {
    lappend queue [list $source port 0]
  }
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry pin kind inverted
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    set instance_name -
    set cell -
    if {![$pin is_top_level_port]} {
      set instance_name [get_full_name [$pin instance]]
      set cell [get_property [$pin instance] ref_name]
    }
    set direction [expr {[$pin is_driver] ? "out" : "in"}]
    set role -
    if {[dict exists $port_role $instance_name]} {
      set role [dict get $port_role $instance_name]
    }
    lassign [clock_arrival $pin $clock $inverted] early late
    set vertex [lindex [$pin vertices] 0]
    set slew_rise [expr {[$vertex slew rise max] * 1e12}]
    set slew_fall [expr {[$vertex slew fall max] * 1e12}]
    puts $out [format "pin\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%.3f\t%.3f\t%s" \
      $clock_name $kind $direction $cell $role $early $late $slew_rise $slew_fall $name]
    incr pin_count

    if {[$pin is_driver]} {
      dict set tree_drivers $name 1
      if {[$pin is_top_level_port]} {
        set net [[$pin term] net]
      } else {
        set net [$pin net]
      }
      set loads [$net connected_pin_iterator]
      while {[$loads has_next]} {
        set load [$loads next]
        if {![$load is_load] || [$load is_hierarchical]} {
          continue
        }
        if {[$load is_top_level_port]} {
          lappend queue [list $load port $inverted]
        } elseif {[get_property [$load instance] ref_name] in $macros} {
          lappend queue [list $load macro $inverted]
        } elseif {[dict exists $edge_pins [get_full_name $load]]} {
          lappend queue [list $load flop $inverted]
        } elseif {[dict exists $level_pins [get_full_name $load]]} {
          lappend queue [list $load latch $inverted]
        } else {
          lappend queue [list $load [cell_kind $load] $inverted]
        }
      }
      $loads finish
    } elseif {$kind in {buffer inverter gate logic}} {
      set outputs [[$pin instance] pin_iterator]
      while {[$outputs has_next]} {
        set output [$outputs next]
        # a gate held shut by case analysis, as the APB mux's scan gate in
        # functional mode, passes no clock, and the walk ends at its input
        if {[$output is_driver] && [sta::is_clock $output] && [$output net] ne "NULL"
            && $clock_name in [lmap other [get_property $output clocks] {get_name $other}]} {
          lappend queue [list $output $kind [expr {$kind eq "inverter" ? !$inverted : $inverted}]]
        }
      }
      $outputs finish
    }
  }
}

# A tree net without parasitics would be timed as a bare pin, so it fails
# here rather than give early arrivals.
if {$spef_file ne "estimate"} {
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]} {
    error "clock arrivals: cannot read the parasitic annotation report"
  }
  foreach line [split $report "\n"] {
    set name [string map {\\ {}} [string trim $line]]
    if {[dict exists $tree_drivers $name]} {
      error "clock arrivals: clock net driven by $name has no parasitics in $spef_file"
    }
  }
  puts $out "design\tunannotated_drivers\t$unannotated"
}

puts $out "end\t$pin_count"
close $out
file rename -force $out_file.part $out_file
puts "clock arrivals: $pin_count clock pins at $corner in mode $mode written to $out_file"
