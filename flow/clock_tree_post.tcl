# memory clock pins onto early branches, then timing repair on the built tree

set block [ord::get_db_block]
set offsets $::env(CFM_MEMORY_CLOCK_OFFSETS)
set window $::env(CFM_MEMORY_CLOCK_WINDOW)
estimate_parasitics -placement

proc cfm_center_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cfm_pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# ungated, uninverted branches of the memory clock, with their arrival
#
# The walk starts at the clock's port, because the tree builder copies the
# clock mux and splits the tree among the copies. It passes through every
# cell but registers, latches, clock gates and macros.
set source_net [[$block findBTerm [get_full_name [get_property [get_clocks $::env(CFM_MEMORY_CLOCK)] sources]]] getNet]
set branches {}
set queue [list [list $source_net 0]]
set seen {}
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net inverted
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG|ASYNC)} [$master getName]]} {
      continue
    }
    set polarity [expr {[regexp {^INV} [$master getName]] ? !$inverted : $inverted}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $polarity]
      }
    }
  }
  if {$driver eq "NULL" || $inverted} {
    continue
  }
  lassign [cfm_center_of $driver] x y
  dict set branches [$net getName] [list [get_property [cfm_pin_of $driver] arrival_max_rise] $x $y]
}
utl::report "clock tree: [dict size $branches] ungated branches of $::env(CFM_MEMORY_CLOCK)"

# mean arrival at the flops of the memory clock
set sum 0.0
set count 0
foreach clock_pin [all_registers -clock [get_clocks $::env(CFM_MEMORY_CLOCK)] -edge_triggered -clock_pins] {
  set sum [expr {$sum + [get_property $clock_pin arrival_max_rise]}]
  incr count
}
if {$count == 0} {
  utl::error FLW 972 "clock tree: no flop on $::env(CFM_MEMORY_CLOCK)"
}
set flop_mean [expr {$sum / $count}]
utl::report [format "clock tree: mean clock arrival %.1f at %d flops of %s" $flop_mean $count $::env(CFM_MEMORY_CLOCK)]

# each memory clock pin goes to the branch that best joins nearness and
# arrival: a micron of wire counts as much as CFM_MEMORY_CLOCK_PS_PER_UM of
# arrival away from the intended one, within the window around it
set weight $::env(CFM_MEMORY_CLOCK_PS_PER_UM)
set buffer_delay $::env(CFM_MEMORY_CLOCK_BUFFER_DELAY)
set memory_buffers {}
set memory_pins {}
foreach entry $::cfm_memory_clocks {
  lassign $entry inst_name pin_name root
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set intent [expr {$flop_mean - [dict get $offsets [[$inst getMaster] getName]]}]
  set target [expr {$intent - $buffer_delay}]
  lassign [cfm_center_of $iterm] pin_x pin_y
  set best ""
  set best_cost 1e30
  dict for {net_name branch} $branches {
    lassign $branch arrival x y
    if {abs($arrival - $target) > $window} {
      continue
    }
    set distance [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
    set cost [expr {$weight * $distance + abs($arrival - $target)}]
    if {$cost < $best_cost} {
      set best $net_name
      set best_cost $cost
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 971 "clock tree: no branch arrives within $window of $target for $inst_name/$pin_name"
  }
  # A buffer beside the memory pin drives it, so that the branch sees a
  # small load in place of the macro's clock pin, and the buffer's own delay
  # stays the same wherever its branch lies.
  $iterm connect [$block findNet $best]
  lassign [dict get $branches $best] arrival x y
  set buffer [insert_buffer -buffer_cell $::env(CFM_MEMORY_CLOCK_BUFFER) -load_pins [cfm_pin_of $iterm] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name memory_clock_[llength $memory_buffers] -net_name memory_clock_[llength $memory_buffers]]
  set_dont_touch $buffer
  lappend memory_buffers $buffer
  lappend memory_pins [list $iterm [cfm_pin_of $iterm] $intent]
  utl::report [format "clock tree: %s/%s behind a buffer on %s, which arrives %.1f before the flop mean, %.1f um away" \
    $inst_name $pin_name $best [expr {$flop_mean - $arrival}] $best_distance]
}

# The buffer and the wire to it take longer than the estimate. Each buffer
# moves to the branch that makes up for the delay measured behind it, in a
# few rounds, since the move changes that delay too.
for {set round 0} {$round < $::env(CFM_MEMORY_CLOCK_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  foreach entry $memory_pins {
    lassign $entry iterm pin intent
    set buffer [[[$iterm getNet] getFirstOutput] getInst]
    set input [$buffer findITerm A]
    set branch [dict get $branches [[$input getNet] getName]]
    set behind [expr {[get_property $pin arrival_max_rise] - [lindex $branch 0]}]
    lassign [cfm_center_of $iterm] pin_x pin_y
    set best ""
    set best_cost 1e30
    dict for {net_name candidate} $branches {
      lassign $candidate arrival x y
      if {abs($arrival + $behind - $intent) > $window} {
        continue
      }
      set cost [expr {$weight * [ord::dbu_to_microns [expr {abs($x - $pin_x) + abs($y - $pin_y)}]] + abs($arrival + $behind - $intent)}]
      if {$cost < $best_cost} {
        set best $net_name
        set best_cost $cost
      }
    }
    if {$best ne "" && $best ne [[$input getNet] getName]} {
      $buffer setDoNotTouch 0
      $input disconnect
      $input connect [$block findNet $best]
      $buffer setDoNotTouch 1
    }
  }
}

# arrival at each memory clock pin against its intent
estimate_parasitics -placement
foreach entry $memory_pins {
  lassign $entry iterm pin intent
  utl::report [format "clock tree: %s arrives %.1f from its intent, %.1f before the flop mean" [get_full_name $pin] \
    [expr {[get_property $pin arrival_max_rise] - $intent}] [expr {$flop_mean - [get_property $pin arrival_max_rise]}]]
}

# shift mode: the APB tree waits for the core tree
#
# In shift mode scan_clk reaches both trees through their clock muxes, and
# the shift paths between the domains and the APB ports need both trees to
# arrive together. Delay buffers go in front of the scan inputs of the APB
# clock mux and its copies, so that functional mode does not see them. The
# arrivals are measured with scan_clk let through the muxes for the time.
proc cfm_mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 973 "clock tree: no clock arrival at the registers of the shift balance"
  }
  return [expr {$sum / $count}]
}

set apb_clock_pins [all_registers -clock [get_clocks apb_clk] -edge_triggered -clock_pins]
set core_clock_pins [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins]
set mux_scan_pins {}
foreach inst [$block getInsts] {
  if {[string match AO22* [[$inst getMaster] getName]] && [string match *apb_clock_mux* [$inst getName]]} {
    lappend mux_scan_pins "[$inst getName]/$::env(CFM_SHIFT_MUX_SCAN_PIN)"
  }
}
if {[llength $mux_scan_pins] == 0} {
  utl::error FLW 974 "clock tree: no APB clock mux found"
}

set_case_analysis 1 [get_ports scan_mode]
unset_case_analysis [get_ports scan_clk]
create_clock -name shift_balance -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks shift_balance]
set step 0
set gap [expr {[cfm_mean_arrival $core_clock_pins] - [cfm_mean_arrival $apb_clock_pins]}]
utl::report [format "clock tree: in shift mode the APB tree arrives %.1f before the core tree" $gap]
while {$gap > $::env(CFM_SHIFT_BALANCE_TOLERANCE) && $step < $::env(CFM_SHIFT_BALANCE_STEPS)} {
  set delay [insert_buffer -buffer_cell $::env(CFM_SHIFT_DELAY_CELL) -load_pins [get_pins $mux_scan_pins] \
    -load_pins_on_diff_nets -buffer_name shift_delay_$step -net_name shift_delay_$step]
  set_dont_touch $delay
  incr step
  estimate_parasitics -placement
  set gap [expr {[cfm_mean_arrival $core_clock_pins] - [cfm_mean_arrival $apb_clock_pins]}]
}
utl::report [format "clock tree: %d delay buffers before the APB clock mux, %.1f left between the trees in shift mode" $step $gap]
delete_clock [get_clocks shift_balance]
set_case_analysis 0 [get_ports {scan_clk scan_mode}]
global_connect

# scan_clk keeps its buffers and wires from here on, up to the clock muxes,
# because a later repair would buffer it again without the balance above
set queue [list [[$block findBTerm scan_clk] getNet]]
set kept 0
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
      incr kept
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
utl::report "clock tree: scan_clk keeps $kept buffers up to the clock muxes"

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(CFM_FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
