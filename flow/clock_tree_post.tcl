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

# the APB clock mux leaves scan_clk, see below
[$apb_mux findITerm $::env(CFM_SHIFT_MUX_SCAN_PIN)] disconnect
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

# the chain is kept from here on, since a later repair would size it for
# functional mode, where scan_clk is held low
foreach buffer_inst $scan_buffers {
  $buffer_inst setDoNotTouch 1
  [[$buffer_inst findITerm Y] getNet] setDoNotTouch 1
}
[$scan_port getNet] setDoNotTouch 1
utl::report [format "clock tree: scan_clk reaches the core clock mux through %d buffers over %.1f um" $stages $length]

# APB tree in shift mode
#
# In shift mode the APB tree must arrive with the core tree. Its clock mux
# takes its scan input from a core tree branch, which carries scan_clk in
# shift mode, at the arrival that makes up for the APB tree's own delay. In
# functional mode the mux shuts that input out.
set apb_scan_pin [$apb_mux findITerm $::env(CFM_SHIFT_MUX_SCAN_PIN)]
set apb_sum 0.0
set apb_count 0
foreach clock_pin [all_registers -clock [get_clocks apb_clk] -edge_triggered -clock_pins] {
  set apb_sum [expr {$apb_sum + [get_property $clock_pin arrival_max_rise]}]
  incr apb_count
}
set apb_tree_delay [expr {$apb_sum / $apb_count - [get_property [cfm_pin_of [$apb_mux findITerm A1]] arrival_max_rise]}]
utl::report [format "clock tree: the APB tree takes %.1f from its clock mux to the mean of %d flops" $apb_tree_delay $apb_count]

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

# APB tree in shift mode
#
# An AND gate with scan_mode drives the APB mux's scan input, so that
# core_clk stays off the APB tree in functional mode. The gate stands beside
# the mux, and a chain of buffers brings it a core tree branch from the
# centre, where the early branches are, since the APB tree must start about
# its own delay before the core flops. The chain carries core_clk in
# functional mode, so it is routed as a clock, and scan_clk in shift mode.
# Its head takes the branch near the core clock mux that brings the APB
# flops closest to CFM_MEMORY_CLOCK_BIAS ahead of the core flops, timed in
# shift mode itself, with scan_clk let through the muxes for the time. The
# head is small, so that an early branch keeps its pace.
set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CFM_SHIFT_CLOCK_GATE)] shift_clock_gate]
set gate_net [odb::dbNet_create $block shift_clock]
[$gate findITerm Y] connect $gate_net
$apb_scan_pin connect $gate_net
[$gate findITerm B] connect [[$block findBTerm scan_mode] getNet]
[$gate findITerm A] connect [[$core_mux findITerm Y] getNet]
lassign [cfm_center_of $apb_scan_pin] gate_x gate_y
$gate setLocation $gate_x $gate_y
$gate setPlacementStatus PLACED

lassign [cfm_center_of [$core_mux findITerm Y]] start_x start_y
set length [ord::dbu_to_microns [expr {abs($gate_x - $start_x) + abs($gate_y - $start_y)}]]
set stages [expr {int(ceil($length / $::env(CFM_SHIFT_CLOCK_SPACING)))}]
set load [cfm_pin_of [$gate findITerm A]]
set chain {}
for {set stage $stages} {$stage > 0} {incr stage -1} {
  set share [expr {($stage - 1) / double($stages)}]
  set x [ord::dbu_to_microns [expr {round($start_x + $share * ($gate_x - $start_x))}]]
  set y [ord::dbu_to_microns [expr {round($start_y + $share * ($gate_y - $start_y))}]]
  set cell [expr {$stage == 1 ? $::env(CFM_SHIFT_CLOCK_HEAD) : $::env(CFM_SHIFT_CLOCK_BUFFER)}]
  set buffer [insert_buffer -buffer_cell $cell -load_pins $load -location [list $x $y] \
    -buffer_name shift_clock_$stage -net_name shift_clock_$stage]
  set head [$block findInst [get_full_name $buffer]]
  lappend chain $head
  set load [cfm_pin_of [$head findITerm A]]
}
utl::report [format "clock tree: the APB clock mux's gate is fed by %d buffers over %.1f um" $stages $length]

set below_mux {}
set queue [list [[$core_mux findITerm Y] getNet]]
while {[llength $queue] > 0} {
  set queue [lassign $queue net]
  if {[dict exists $below_mux [$net getName]]} {
    continue
  }
  dict set below_mux [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]] && [lsearch -exact $chain $inst] < 0} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

set apb_clock_pins [all_registers -clock [get_clocks apb_clk] -edge_triggered -clock_pins]
set core_clock_pins {}
foreach clock_pin [all_registers -clock [get_clocks core_clk] -edge_triggered -clock_pins] {
  if {[lsearch -exact $apb_clock_pins $clock_pin] < 0} {
    lappend core_clock_pins $clock_pin
  }
}
set candidates {}
dict for {net_name branch} $branches {
  lassign $branch arrival x y
  set distance [ord::dbu_to_microns [expr {abs($x - $start_x) + abs($y - $start_y)}]]
  if {[dict exists $below_mux $net_name] && $distance <= $::env(CFM_SHIFT_CLOCK_REACH)} {
    lappend candidates $net_name
  }
}
if {[llength $candidates] == 0} {
  utl::error FLW 975 "clock tree: no branch below the core clock mux within reach of its centre"
}

set_case_analysis 1 [get_ports scan_mode]
unset_case_analysis [get_ports scan_clk]
create_clock -name shift_balance -period 10000 [get_ports scan_clk]
set_propagated_clock [get_clocks shift_balance]
set best ""
set best_error 1e30
foreach net_name $candidates {
  [$head findITerm A] disconnect
  [$head findITerm A] connect [$block findNet $net_name]
  estimate_parasitics -placement
  set error [expr {[cfm_mean_arrival $apb_clock_pins] - [cfm_mean_arrival $core_clock_pins] + $bias}]
  utl::report [format "clock tree: APB clock mux on %s, %.1f from its aim" $net_name $error]
  if {abs($error) < abs($best_error)} {
    set best $net_name
    set best_error $error
  }
}
[$head findITerm A] disconnect
[$head findITerm A] connect [$block findNet $best]
$gate setDoNotTouch 1
foreach buffer_inst $chain {
  $buffer_inst setDoNotTouch 1
}
utl::report [format "clock tree: in shift mode the APB flops arrive %.1f from %.0f ahead of the core flops, \
  through %s of %d branches tried" $best_error $bias $best [llength $candidates]]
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
