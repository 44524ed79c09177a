# post-route clock ECO on the routed design
#
# The clock hook hangs the memory clock pins and the APB mux's scan input
# on branches chosen by placement estimates, which routing moves by tens of
# ps. Here each of them is measured on extracted parasitics and its own
# cell is trimmed until it is within CFM_ECO_CLOCK_TOLERANCE of its intent,
# and the changed nets are routed again. Shift mode serves for the measure,
# since one clock then drives both trees, and the memory offsets are those
# of functional mode on the same tree. Shift-mode hold is repaired last, on
# the final clocks.

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_2_route.odb 4_shift.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set offsets $::env(CFM_MEMORY_CLOCK_OFFSETS)
set spef $::env(RESULTS_DIR)/5_2_clock_eco.spef

proc cfm_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_clock_eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_clock_eco.spef
  }
}

proc cfm_pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc cfm_center_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc cfm_mean {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || abs($arrival) > 1e6} {
      utl::error FLW 980 "clock ECO: [get_full_name $pin] has no clock arrival"
    }
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / $count}]
}

# placement of every cell, to find those that an edit adds, resizes or moves
proc cfm_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

proc cfm_touched_nets {before} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Only new and resized cells may move, so that the tree and the routed
# cells around them keep their places and wires.
proc cfm_legalize {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]
        || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# routes the nets whose pins the edits changed
proc cfm_route {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_clock_eco_drc.rpt -verbose 1
}

# registers of each tree, by the clock mux that drives them
set core_mux [$block findInst u_clock_reset.u_core_clock_mux.u_mux]
set apb_mux [$block findInst u_clock_reset.u_apb_clock_mux.u_mux]
if {$core_mux eq "NULL" || $apb_mux eq "NULL"} {
  utl::error FLW 981 "clock ECO: the clock muxes are not found"
}
set core_flops {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {![get_property [$pin instance] is_macro]} {
    lappend core_flops $pin
  }
}

# the APB tree's flops are those in the fanout of the APB mux
set apb_set {}
foreach pin [get_fanout -from [cfm_pin_of [$apb_mux findITerm Y]] -flat] {
  dict set apb_set [get_full_name $pin] 1
}
set apb_flops {}
set core_only {}
foreach pin $core_flops {
  if {[dict exists $apb_set [get_full_name $pin]]} {
    lappend apb_flops $pin
  } else {
    lappend core_only $pin
  }
}
set core_flops $core_only
utl::report "clock ECO: [llength $core_flops] core flops, [llength $apb_flops] APB flops"

# hung pins: memory clock pins behind memory_clock buffers, and the APB
# mux's scan input behind the last shift delay buffer
set hung {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      lappend hung [list memory $iterm [dict get $offsets [[$inst getMaster] getName]]]
    }
  }
}
lappend hung [list apb [$apb_mux findITerm $::env(CFM_SHIFT_MUX_SCAN_PIN)] 0]

# The error of a hung pin: its arrival against the core flop mean less its
# offset, or for the APB mux the mean of the APB flops against it.
proc cfm_error {kind iterm early flops apb_flops} {
  set mean [cfm_mean $flops]
  if {$kind eq "memory"} {
    return [expr {[get_property [cfm_pin_of $iterm] arrival_max_rise] - ($mean - $early)}]
  }
  return [expr {[cfm_mean $apb_flops] - $mean}]
}

# Each hung cell is tuned in place, so that the tree above it keeps its
# loads. Its size is tried among the choices and the one nearest the intent
# is kept. Where even the slowest leaves the pin early, a buffer goes in
# ahead of it and the sizes are tried again. A pin is never moved to
# another branch here, because the wire that a move adds to a branch delays
# every sink below it. Every round routes the changes and extracts again.
set tolerance $::env(CFM_ECO_CLOCK_TOLERANCE)
set buffer_sizes $::env(CFM_ECO_CLOCK_BUFFERS)
set db [ord::get_db]
set added 0
global_route -start_incremental
cfm_extract
for {set round 1} {$round <= $::env(CFM_ECO_CLOCK_ROUNDS)} {incr round} {
  set before [cfm_snapshot]
  foreach entry $hung {
    lassign $entry kind iterm early
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set cell [[[$iterm getNet] getFirstOutput] getInst]
    set sizes $buffer_sizes
    set error [cfm_error $kind $iterm $early $core_flops $apb_flops]
    set first $error
    for {set step 0} {$step < $::env(CFM_ECO_CLOCK_STEPS) && abs($error) > $tolerance} {incr step} {
      $cell setDoNotTouch 0
      set best_master [$cell getMaster]
      set best_error $error
      foreach size $sizes {
        $cell swapMaster [$db findMaster $size]
        set trial [cfm_error $kind $iterm $early $core_flops $apb_flops]
        if {abs($trial) < abs($best_error)} {
          set best_master [$cell getMaster]
          set best_error $trial
        }
      }
      $cell swapMaster $best_master
      set error $best_error
      if {$error >= -$tolerance} {
        $cell setDoNotTouch 1
        break
      }

      # a buffer ahead of the cell, beside it
      set input [$cell findITerm A]
      set input_net [$input getNet]
      set kept [$input_net isDoNotTouch]
      $input_net setDoNotTouch 0
      lassign [cfm_center_of $input] x y
      set buffer [insert_buffer -buffer_cell [lindex $buffer_sizes 0] -load_pins [cfm_pin_of $input] \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_trim_$added -net_name clock_trim_$added]
      set_dont_touch $buffer
      $cell setDoNotTouch 1
      if {$kept} {
        $input_net setDoNotTouch 1
        [$input getNet] setDoNotTouch 1
      }
      incr added
      set cell [$block findInst [get_full_name $buffer]]
      set sizes $buffer_sizes
      set error [cfm_error $kind $iterm $early $core_flops $apb_flops]
    }
    utl::report [format "clock ECO round %d: %s %+.1f from its intent, %+.1f before the trim" $round $name $error $first]
  }
  if {[llength [cfm_touched_nets $before]] == 0} {
    break
  }
  cfm_legalize $before
  cfm_route [cfm_touched_nets $before]
  global_route -start_incremental
  cfm_extract
}

# final clock figures
set flop_mean [cfm_mean $core_flops]
utl::report [format "clock ECO: APB flops %+.1f from the core flop mean in shift mode" [expr {[cfm_mean $apb_flops] - $flop_mean}]]
foreach entry $hung {
  lassign $entry kind iterm early
  if {$kind eq "memory"} {
    utl::report [format "clock ECO: %s/%s %+.1f from its intent" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [expr {[get_property [cfm_pin_of $iterm] arrival_max_rise] - ($flop_mean - $early)}]]
  }
}

# shift-mode hold on the final clocks
report_worst_slack -min
set before [cfm_snapshot]
repair_timing_helper -hold
cfm_legalize $before
cfm_route [cfm_touched_nets $before]
cfm_extract
report_worst_slack -min
report_worst_slack -max
write_db $::env(RESULTS_DIR)/5_2_clock_eco.odb
