# timing sessions of the delivered constraints, on the layout (resolve) or
# on the delivered netlist alone (check)

set view $::env(HANDOFF_VIEW)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set sdc_file $::env(HANDOFF_SDC)
set spef_file $::env(HANDOFF_SPEF)
set table_file $::env(HANDOFF_TABLE)

if {$view ni {resolve check}} {
  error "handoff timing: unknown view '$view', expected resolve or check"
}
set inputs [list $sdc_file $spef_file {*}$::env(HANDOFF_LIBS)]
if {$view eq "resolve"} {
  lappend inputs $::env(HANDOFF_DEF) {*}$::env(HANDOFF_LEFS)
} else {
  lappend inputs $::env(HANDOFF_NETLIST)
}
foreach file $inputs {
  if {![file readable $file]} {
    error "handoff timing: cannot read $file"
  }
}

# design
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
if {$view eq "resolve"} {
  foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
  }
  read_def $::env(HANDOFF_DEF)
} else {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design cfm_top
}
read_spef $spef_file

# Drivers of unread nets (unread inputs, unused memory outputs, tie cells)
# have no wire and so no parasitics. Any other driver without them fails.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  error "handoff timing: cannot read the parasitic annotation report"
}
foreach line [lrange [split $annotation "\n"] 1 end] {
  set name [string map {\\ {}} [string trim $line]]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_ports -quiet $name]
  if {$driver eq ""} {
    set driver [get_pins $name]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net in {"" NULL}} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] > 0} {
    error "handoff timing: $name drives [llength $loads] pins and has no parasitics in $spef_file"
  }
}

# The delivered constraints carry set_propagated_clock and must read on
# their own, so the session only marks where reading starts and ends.
puts "handoff timing: reading $sdc_file"
if {$view eq "resolve"} {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
} else {
  read_sdc $sdc_file
}
puts "handoff timing: read $sdc_file"

# worst slack of a side in ps, from the worst path of every group
proc worst_slack {side} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "handoff timing: no $side path is timed"
  }
  return $worst
}

# the worst path of a port, with the clock delay at its check and the
# reconvergence credit that the check took
proc port_record {port side} {
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set path_ends [find_timing_paths -from $port -path_delay $side]
  } else {
    set path_ends [find_timing_paths -to $port -path_delay $side]
  }
  set name [get_full_name $port]
  if {[llength $path_ends] == 0} {
    return [format "port\t%s\t%s\t%s\tnone\tnone\tnone\tnone" $name $direction $side]
  }
  set path_end [lindex $path_ends 0]
  set clock [get_name [get_property $path_end endpoint_clock]]
  if {$direction eq "input"} {
    set clock [get_name [get_property $path_end startpoint_clock]]
  }
  return [format "port\t%s\t%s\t%s\t%s\t%.4f\t%.4f\t%.4f" $name $direction $side $clock \
    [expr {[$path_end slack] * 1e12}] [expr {[$path_end target_clk_delay] * 1e12}] \
    [expr {[$path_end check_crpr] * 1e12}]]
}

set out [open $table_file.part w]
puts $out "design\tview\t$view"
puts $out "design\tcorner\t$corner"
puts $out "design\tmode\t$mode"
puts $out "design\tsdc\t$sdc_file"
puts $out "design\tunit\tps"
puts $out [format "worst\tmax\t%.4f" [worst_slack max]]
puts $out [format "worst\tmin\t%.4f" [worst_slack min]]

# constraints as the timer holds them, and the clock arrival at every
# reference pin that they name
if {$view eq "resolve"} {
  write_sdc -digits 6 $::env(HANDOFF_OUT)
  set written [open $::env(HANDOFF_OUT)]
  set references {}
  while {[gets $written line] >= 0} {
    foreach {match pin_name} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line] {
      dict set references $pin_name 1
    }
  }
  close $written
  foreach pin_name [dict keys $references] {
    set pin [get_pins $pin_name]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] != 1} {
      error "handoff timing: reference pin $pin_name carries the clocks '$clocks', not one"
    }
    puts $out [format "reference\t%s\t%s\t%.4f\t%.4f" [lindex $clocks 0] $pin_name \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}

# every data port, with the clock ports left out
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    dict set clock_ports [get_full_name $source] 1
  }
}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[dict exists $clock_ports [get_full_name $port]]} {
    continue
  }
  puts $out [port_record $port max]
  puts $out [port_record $port min]
}

puts $out "end"
close $out
file rename -force $table_file.part $table_file
puts "handoff timing: $view of mode $mode at $corner written to $table_file"
