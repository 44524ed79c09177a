# shared procedures of the ECO passes

proc cfm_report {line} {
  puts $::report $line
  utl::report "ECO: $line"
}

proc cfm_is_fill {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match FILLER* $master] || [string match DECAP* $master]}]
}

proc cfm_signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# the net that an input port's logic reads, behind its chain of buffers
proc cfm_port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 990 "ECO: no port $name"
  }
  set net [$bterm getNet]
  while {1} {
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
}

proc cfm_pin_net {path} {
  set slash [string last / $path]
  set inst [$::block findInst [string range $path 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    utl::error FLW 991 "ECO: no instance for $path"
  }
  set net [[$inst findITerm [string range $path [expr {$slash + 1}] end]] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 992 "ECO: $path drives no net"
  }
  return $net
}

proc cfm_net {kind name} {
  switch $kind {
    new { return [$::block findNet $name] }
    port { return [cfm_port_net $name] }
    pin { return [cfm_pin_net $name] }
  }
  utl::error FLW 993 "ECO: unknown reference $kind $name"
}

proc cfm_origin {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc cfm_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Fill cells around each new cell make room, and only new cells may move,
# so that every start cell keeps its place.
proc cfm_legalize {movable} {
  set rows {}
  foreach inst [$::block getInsts] {
    if {[cfm_is_fill $inst]} {
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list $inst [$box xMin] [$box xMax]]
    }
  }
  set window [ord::microns_to_dbu $::env(CFM_ECO_FILL_WINDOW)]
  set row_height [[[lindex [$::block getRows] 0] getSite] getHeight]
  set cleared {}
  foreach inst $movable {
    lassign [cfm_origin $inst] x y
    dict for {row_y fills} $rows {
      if {abs($row_y - $y) > $row_height} {
        continue
      }
      foreach fill $fills {
        lassign $fill other x_min x_max
        if {$x_max > $x - $window && $x_min < $x + $window} {
          dict set cleared $other 1
        }
      }
    }
  }
  foreach inst [dict keys $cleared] {
    odb::dbInst_destroy $inst
  }
  cfm_report "fill cells cleared for room: [dict size $cleared]"

  set free {}
  foreach inst $movable {
    dict set free $inst 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $free $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $movable {
    lassign [cfm_origin $inst] x y
    set moved [expr {abs($x - [lindex [dict get $::place_of $inst] 0]) + abs($y - [lindex [dict get $::place_of $inst] 1])}]
    if {$moved > [ord::microns_to_dbu 10]} {
      cfm_report [format "  %s legalized %.1f um from its target" [$inst getName] [ord::dbu_to_microns $moved]]
    }
  }
}

proc cfm_route {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  cfm_report "nets routed again: $count"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1
}

proc cfm_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_0_eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco.spef
  }
}

proc cfm_touched {insts} {
  set nets {}
  foreach inst $insts {
    foreach net [cfm_signal_nets $inst] {
      dict set nets $net 1
    }
  }
  return [dict keys $nets]
}

# Repairs on extracted parasitics, with every cell and net held but the
# ECO's own; gives the cells that the repairs add.
proc cfm_repair {nets cells steps} {
  foreach net [$::block getNets] {
    if {![dict exists $nets [$net getName]] && ![$net isSpecial]} {
      $net setDoNotTouch 1
    }
  }
  foreach inst [$::block getInsts] {
    if {![dict exists $cells [$inst getName]]} {
      $inst setDoNotTouch 1
    }
  }
  global_route -start_incremental
  if {"design" in $steps} {
    repair_design
  }
  if {"setup" in $steps} {
    repair_timing -setup -skip_pin_swap
  }
  repair_timing -hold -hold_margin $::env(CFM_ECO_HOLD_MARGIN)
  set added {}
  foreach inst [$::block getInsts] {
    if {![$inst isDoNotTouch] && ![dict exists $cells [$inst getName]]} {
      lappend added $inst
    }
  }
  foreach net [$::block getNets] {
    $net setDoNotTouch 0
  }
  foreach inst [$::block getInsts] {
    $inst setDoNotTouch 0
  }
  cfm_report "cells added by repair: [llength $added]"
  foreach inst $added {
    cfm_report "  repair [$inst getName] [[$inst getMaster] getName]"
    dict set ::place_of $inst [cfm_origin $inst]
  }
  if {[llength $added] > 0} {
    cfm_legalize $added
  }
  return $added
}

# the ECO's nets and cells, for a later pass
proc cfm_save_names {file names} {
  set out [open $file w]
  foreach name $names {
    puts $out $name
  }
  close $out
}

proc cfm_read_names {file} {
  set names {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    dict set names $line 1
  }
  close $in
  return $names
}
