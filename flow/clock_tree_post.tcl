# memory clock pins onto early branches, then timing repair on the built tree

set block [ord::get_db_block]
set offsets $::env(CFM_MEMORY_CLOCK_OFFSETS)
set window $::env(CFM_MEMORY_CLOCK_WINDOW)
estimate_parasitics -placement

proc cfm_center_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cfm_mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 973 "clock tree: no clock arrival at the registers of the shift balance"
  }
  return [expr {$sum / $count}]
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

# scan clock to the core clock mux
#
# In shift mode scan_clk reaches the core tree through the scan input of the
# core clock mux, at the centre of the core, from its pin at the southwest
# corner. It gets a chain of buffers of its own, evenly spaced on the line
# between them, so that its slew stays low and its delay does not depend on
# later repair.
set core_mux ""
set apb_mux ""
foreach inst [$block getInsts] {
  if {![string match AO22* [[$inst getMaster] getName]]} {
    continue
  }
  if {[string match *u_core_clock_mux* [$inst getName]]} {
    set core_mux $inst
  } elseif {[string match *u_apb_clock_mux* [$inst getName]]} {
    set apb_mux $inst
  }
}
if {$core_mux eq "" || $apb_mux eq ""} {
  utl::error FLW 974 "clock tree: the clock muxes are not found"
}

set scan_port [$block findBTerm scan_clk]
set scan_box [lindex [$scan_port getBPins] 0]
set scan_box [$scan_box getBBox]
set port_x [expr {([$scan_box xMin] + [$scan_box xMax]) / 2}]
set port_y [expr {([$scan_box yMin] + [$scan_box yMax]) / 2}]
set core_scan_pin [$core_mux findITerm $::env(CFM_SHIFT_MUX_SCAN_PIN)]
lassign [cfm_center_of $core_scan_pin] mux_x mux_y
set length [ord::dbu_to_microns [expr {abs($mux_x - $port_x) + abs($mux_y - $port_y)}]]
set stages [expr {int(ceil($length / $::env(CFM_SCAN_CLOCK_SPACING)))}]
set load [cfm_pin_of $core_scan_pin]
set scan_buffers {}
for {set stage $stages} {$stage > 0} {incr stage -1} {
  set share [expr {($stage - 0.5) / double($stages)}]
  set x [ord::dbu_to_microns [expr {round($port_x + $share * ($mux_x - $port_x))}]]
  set y [ord::dbu_to_microns [expr {round($port_y + $share * ($mux_y - $port_y))}]]
  set buffer [insert_buffer -buffer_cell $::env(CFM_SCAN_CLOCK_BUFFER) -load_pins $load -location [list $x $y] \
    -buffer_name scan_clock_$stage -net_name scan_clock_$stage]
  set buffer_inst [$block findInst [get_full_name $buffer]]
  lappend scan_buffers $buffer_inst
  set load [cfm_pin_of [$buffer_inst findITerm A]]
}

# APB tree in shift mode
#
# In shift mode the APB tree must arrive with the core tree, whose path from
# the scan_clk pin runs through the chain above, the core mux and the whole
# core tree. A second chain of strong buffers takes scan_clk from its pin to
# the APB clock mux, and delay buffers in front of the mux's scan input make
# up the rest, so that functional mode does not see them and no net of the
# core tree reaches the APB tree. Their count is found below by timing shift
# mode on the placed tree.
set apb_scan_pin [$apb_mux findITerm $::env(CFM_SHIFT_MUX_SCAN_PIN)]
lassign [cfm_center_of $apb_scan_pin] apb_x apb_y
set apb_length [ord::dbu_to_microns [expr {abs($apb_x - $port_x) + abs($apb_y - $port_y)}]]
set apb_stages [expr {int(ceil($apb_length / $::env(CFM_SHIFT_CLOCK_SPACING)))}]
set load [cfm_pin_of $apb_scan_pin]
for {set stage $apb_stages} {$stage > 0} {incr stage -1} {
  set share [expr {($stage - 0.5) / double($apb_stages)}]
  set x [ord::dbu_to_microns [expr {round($port_x + $share * ($apb_x - $port_x))}]]
  set y [ord::dbu_to_microns [expr {round($port_y + $share * ($apb_y - $port_y))}]]
  set buffer [insert_buffer -buffer_cell $::env(CFM_SHIFT_CLOCK_BUFFER) -load_pins $load -location [list $x $y] \
    -buffer_name shift_clock_$stage -net_name shift_clock_$stage]
  set buffer_inst [$block findInst [get_full_name $buffer]]
  lappend scan_buffers $buffer_inst
  set load [cfm_pin_of [$buffer_inst findITerm A]]
}
utl::report [format "clock tree: scan_clk reaches the APB clock mux through %d buffers over %.1f um" $apb_stages $apb_length]

# the chains are kept from here on, since a later repair would size them for
# functional mode, where scan_clk is held low
foreach buffer_inst $scan_buffers {
  $buffer_inst setDoNotTouch 1
  [[$buffer_inst findITerm Y] getNet] setDoNotTouch 1
}
[$scan_port getNet] setDoNotTouch 1
utl::report [format "clock tree: scan_clk reaches the core clock mux through %d buffers over %.1f um" $stages $length]

# memory clock pins hung on early branches, each at its intended offset and
# a little early, since the post-route ECO trims by adding delay
set bias $::env(CFM_MEMORY_CLOCK_BIAS)
set hung {}
foreach entry $::cfm_memory_clocks {
  lassign $entry inst_name pin_name root
  set inst [$block findInst $inst_name]
  lappend hung [list [$inst findITerm $pin_name] [expr {$flop_mean - [dict get $offsets [[$inst getMaster] getName]] - $bias}]]
}

# each pin goes to the branch that best joins nearness and arrival: a
# micron of wire counts as much as CFM_MEMORY_CLOCK_PS_PER_UM of arrival
# away from the intended one, within the window around it
set weight $::env(CFM_MEMORY_CLOCK_PS_PER_UM)
set buffer_delay $::env(CFM_MEMORY_CLOCK_BUFFER_DELAY)
set hung_pins {}
foreach entry $hung {
  lassign $entry iterm intent
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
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
    utl::error FLW 971 "clock tree: no branch arrives within $window of $target for $name"
  }
  # A buffer beside the pin drives it, so that the branch sees a small load
  # in place of the pin, and the buffer's own delay stays the same wherever
  # its branch lies.
  set index [llength $hung_pins]
  $iterm connect [$block findNet $best]
  set buffer [insert_buffer -buffer_cell $::env(CFM_MEMORY_CLOCK_BUFFER) -load_pins [cfm_pin_of $iterm] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name memory_clock_$index -net_name memory_clock_$index]
  set_dont_touch $buffer
  lassign [dict get $branches $best] arrival x y
  lappend hung_pins [list $iterm [cfm_pin_of $iterm] $intent]
  utl::report [format "clock tree: %s behind a buffer on %s, which arrives %.1f before the flop mean, %.1f um away" \
    $name $best [expr {$flop_mean - $arrival}] $best_distance]
}

# The buffer and the wire to it take longer than the estimate. Each buffer
# moves to the branch that makes up for the delay measured behind it, in a
# few rounds, since the move changes that delay too.
for {set round 0} {$round < $::env(CFM_MEMORY_CLOCK_ROUNDS)} {incr round} {
  estimate_parasitics -placement
  foreach entry $hung_pins {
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

# arrival at each hung pin against its intent
estimate_parasitics -placement
foreach entry $hung_pins {
  lassign $entry iterm pin intent
  utl::report [format "clock tree: %s arrives %.1f from its intent, %.1f before the flop mean" [get_full_name $pin] \
    [expr {[get_property $pin arrival_max_rise] - $intent}] [expr {$flop_mean - [get_property $pin arrival_max_rise]}]]
}

# shift balance
#
# Delay buffers go in front of the APB mux's scan input, beside it, one at a
# time, until the APB flops arrive CFM_MEMORY_CLOCK_BIAS ahead of the core
# flops, with scan_clk let through the muxes for the time. The post-route
# ECO trims the last of them.
set apb_clock_pins [all_registers -clock [get_clocks apb_clk] -edge_triggered -clock_pins]
set core_clock_pins [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins]
set_case_analysis 1 [get_ports scan_mode]
unset_case_analysis [get_ports scan_clk]
create_clock -name shift_balance -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks shift_balance]
set delay_cells {}
[$apb_scan_pin getNet] setDoNotTouch 0
lassign [cfm_center_of $apb_scan_pin] apb_x apb_y
estimate_parasitics -placement
set error [expr {[cfm_mean_arrival $apb_clock_pins] - [cfm_mean_arrival $core_clock_pins] + $bias}]
utl::report [format "clock tree: in shift mode the APB flops arrive %.1f from %.0f ahead of the core flops" $error $bias]
while {$error < 0 && [llength $delay_cells] < $::env(CFM_SHIFT_DELAY_STEPS)} {
  set buffer [insert_buffer -buffer_cell $::env(CFM_SHIFT_DELAY_CELL) -load_pins [cfm_pin_of $apb_scan_pin] \
    -location [list [ord::dbu_to_microns $apb_x] [ord::dbu_to_microns $apb_y]] \
    -buffer_name shift_delay_[llength $delay_cells] -net_name shift_delay_[llength $delay_cells]]
  set_dont_touch $buffer
  lappend delay_cells $buffer
  estimate_parasitics -placement
  set error [expr {[cfm_mean_arrival $apb_clock_pins] - [cfm_mean_arrival $core_clock_pins] + $bias}]
}
if {$error < -$window} {
  utl::error FLW 975 "clock tree: the APB tree is still [format %.1f [expr {-$error}]] ps early in shift mode"
}
set net [$apb_scan_pin getNet]
while {[$net getFirstOutput] ne "NULL"} {
  $net setDoNotTouch 1
  set driver [[$net getFirstOutput] getInst]
  $driver setDoNotTouch 1
  set net [[$driver findITerm A] getNet]
}
utl::report [format "clock tree: %d delay buffers before the APB clock mux, the APB flops %.1f from %.0f ahead of the core flops" \
  [llength $delay_cells] $error $bias]
delete_clock [get_clocks shift_balance]
set_case_analysis 0 [get_ports {scan_clk scan_mode}]
global_connect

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
