# functional ECO on the routed release database
#
# The cones of the changed registers, taken from the patched netlist, are
# built beside the old logic and take over the registers' D pins. The logic
# that this leaves unloaded is removed. Every start cell stays where it is:
# fill cells make room for the new ones, and only the nets whose pins changed
# are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
source $::env(CFM_ECO_CONES)
source $::env(CFM_ECO_PROCS)

set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(CFM_ECO_PREFIX)
set report [open $::env(RESULTS_DIR)/6_0_eco.txt w]
# timing before, on the release's parasitics
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_start.spef
}
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
set start_cells [llength [$block getInsts]]

# new cells and the nets inside the cones
foreach entry $eco_cells {
  foreach connection [lindex $entry 3] {
    lassign $connection pin kind name
    if {$kind eq "new" && [$block findNet $name] eq "NULL"} {
      odb::dbNet_create $block $name
    }
  }
}
set new_cells {}
set is_new {}
foreach entry $eco_cells {
  lassign $entry name master_name source connections
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 994 "ECO: no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach connection $connections {
    lassign $connection pin kind net_name
    [$inst findITerm $pin] connect [cfm_net $kind $net_name]
  }
  lappend new_cells $inst
  dict set is_new $inst 1
}

# the registers' D pins move to the new cones
set touched {}
set freed {}
set roots {}
foreach entry $eco_roots {
  lassign $entry kind name net_kind net_name
  if {$kind ne "register"} {
    utl::error FLW 995 "ECO: only registers are handled, not $kind $name"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 996 "ECO: no register $name"
  }
  set pin [$inst findITerm D]
  set old [$pin getNet]
  $pin disconnect
  $pin connect [cfm_net $net_kind $net_name]
  lappend freed $old
  lappend roots $inst
}

# logic that no longer drives anything
set removed {}
while {[llength $freed] > 0} {
  set net [lindex $freed 0]
  set freed [lrange $freed 1 end]
  if {[$net isSpecial] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver "NULL"
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    dict set touched [$net getName] 1
    continue
  }
  if {$driver ne "NULL"} {
    set master [$driver getMaster]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
      dict set touched [$net getName] 1
      continue
    }
    set inputs {}
    foreach other [cfm_signal_nets $driver] {
      if {$other ne $net} {
        lappend inputs $other
      }
    }
    lappend removed "[$driver getName] [$master getName]"
    odb::dbInst_destroy $driver
    lappend freed {*}$inputs
  }
  if {[$block findNet [$net getName]] ne "NULL"} {
    odb::dbNet_destroy $net
  }
}
cfm_report "cells added for the cones: [llength $new_cells]"
cfm_report "cells removed: [llength $removed]"
foreach entry $removed {
  cfm_report "  removed $entry"
}

# places near the cone's fixed pins, relaxed over the cone's own nets
set fixed {}
foreach inst $new_cells {
  set points {}
  foreach net [cfm_signal_nets $inst] {
    foreach iterm [$net getITerms] {
      set other [$iterm getInst]
      if {![dict exists $is_new $other]} {
        lappend points [cfm_center $other]
      }
    }
  }
  dict set fixed [$inst getName] $points
}
set all_points {}
dict for {name points} $fixed {
  lappend all_points {*}$points
}
set sum_x 0.0
set sum_y 0.0
foreach point $all_points {
  set sum_x [expr {$sum_x + [lindex $point 0]}]
  set sum_y [expr {$sum_y + [lindex $point 1]}]
}
set center [list [expr {$sum_x / [llength $all_points]}] [expr {$sum_y / [llength $all_points]}]]
set place {}
foreach inst $new_cells {
  dict set place [$inst getName] $center
}
for {set round 0} {$round < 50} {incr round} {
  foreach inst $new_cells {
    set points [dict get $fixed [$inst getName]]
    foreach net [cfm_signal_nets $inst] {
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other ne $inst && [dict exists $is_new $other]} {
          lappend points [dict get $place [$other getName]]
        }
      }
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    dict set place [$inst getName] [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
  }
}

# targets off the macros and their halos
set halo [ord::microns_to_dbu 3]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach inst $new_cells {
  lassign [dict get $place [$inst getName]] x y
  foreach box $macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x > $x_min && $x < $x_max && $y > $y_min && $y < $y_max} {
      set moves [list [list [expr {$x_min - $x}] 0] [list [expr {$x_max - $x}] 0] \
        [list 0 [expr {$y_min - $y}]] [list 0 [expr {$y_max - $y}]]]
      set moves [lsort -real -command {apply {{a b} {
        expr {abs([lindex $a 0]) + abs([lindex $a 1]) < abs([lindex $b 0]) + abs([lindex $b 1]) ? -1 : 1}
      }}} $moves]
      lassign [lindex $moves 0] dx dy
      set x [expr {$x + $dx}]
      set y [expr {$y + $dy}]
    }
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

set place_of {}
foreach inst $new_cells {
  dict set place_of $inst [cfm_origin $inst]
}
cfm_legalize $new_cells
foreach net [cfm_touched $new_cells] {
  dict set touched [$net getName] 1
}
foreach inst $roots {
  dict set touched [[[$inst findITerm D] getNet] getName] 1
}
set route_nets {}
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend route_nets $net
  }
}
cfm_route $route_nets
# setup and hold of the cones in the flow's constraints
cfm_extract
report_worst_slack -max
report_worst_slack -min
set cells {}
foreach inst $new_cells {
  dict set cells [$inst getName] 1
}
set repair_cells [cfm_repair $touched $cells {design setup}]
set eco_cells [concat $new_cells $repair_cells]
cfm_route [cfm_touched $eco_cells]

set names {}
foreach inst $eco_cells {
  lappend names [$inst getName]
}
cfm_save_names $::env(RESULTS_DIR)/6_0_eco_cells.txt $names
foreach net [cfm_touched $eco_cells] {
  dict set touched [$net getName] 1
}
cfm_save_names $::env(RESULTS_DIR)/6_0_eco_nets.txt [dict keys $touched]
close $report
write_db $::env(RESULTS_DIR)/6_0_eco.odb
