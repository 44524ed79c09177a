# static IR drop of a placed layout, from its own power grid, the feed points
# of a sources file and a power estimate per instance

proc fail {message} {
  puts stderr "drop_estimate.tcl: $message"
  exit 1
}

foreach name {FLOW_HOME DROP_DEF DROP_POWER DROP_SOURCES DROP_OUT DROP_MACRO_MW} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {DROP_DEF DROP_POWER DROP_SOURCES} {
  if {![file readable $::env($name)]} {
    fail "$name: cannot read $::env($name)"
  }
}
set out $::env(DROP_OUT)
file mkdir $out
file delete $out/summary.txt

# libraries and layout
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram7_2048x39} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DROP_DEF)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# layer resistance
# setRC.tcl gives kohm per um of a minimum-width wire and kohm per cut. Times
# the LEF minimum width this is M1 1.268, M2 0.832, M3 0.654, M4 0.487,
# M5 0.463, M6 0.380 and M7 0.401 ohm per square.
set rc_file [open $platform/setRC.tcl]
set wire_kohm [dict create]
set via_kohm [dict create]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
    dict set wire_kohm $layer $value
  } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
    dict set via_kohm $layer $value
  }
}
close $rc_file

set tech_dbu [$tech getDbUnitsPerMicron]
set sheet [dict create]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  if {![dict exists $wire_kohm $layer]} {
    fail "setRC.tcl gives no resistance for $layer"
  }
  set width [expr {double([[$tech findLayer $layer] getWidth]) / $tech_dbu}]
  dict set sheet $layer [expr {[dict get $wire_kohm $layer] * 1000.0 * $width}]
}
# M8 and M9 have no figure in setRC.tcl, so they take M7's sheet resistance.
# V9 has none either and takes V6's 8.2 ohm per cut.
dict set sheet M8 [dict get $sheet M7]
dict set sheet M9 [dict get $sheet M7]
set cut [dict create]
foreach layer {V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  if {[dict exists $via_kohm $layer]} {
    dict set cut $layer [expr {[dict get $via_kohm $layer] * 1000.0}]
  } elseif {$layer in {V7 V8 V9} && [dict exists $via_kohm V6]} {
    dict set cut $layer [expr {[dict get $via_kohm V6] * 1000.0}]
  } else {
    fail "setRC.tcl gives no resistance for $layer"
  }
}
dict for {layer value} $sheet {
  [$tech findLayer $layer] setResistance $value
  puts [format "drop_estimate.tcl: %s %.4f ohm per square" $layer $value]
}
dict for {layer value} $cut {
  [$tech findLayer $layer] setResistance $value
  puts [format "drop_estimate.tcl: %s %.2f ohm per cut" $layer $value]
}

# power table
set table [open $::env(DROP_POWER)]
set header [gets $table]
if {[split $header "\t"] ne {instance cell internal_w switching_w leakage_w total_w}} {
  fail "DROP_POWER: unexpected header: $header"
}
set table_power [dict create]
set master_sum [dict create]
set master_count [dict create]
set row 1
while {[gets $table line] >= 0} {
  incr row
  if {$line eq ""} {
    continue
  }
  set fields [split $line "\t"]
  lassign $fields name master
  set total [lindex $fields 5]
  if {[llength $fields] != 6 || ![string is double -strict $total]} {
    fail "DROP_POWER line $row: cannot read: $line"
  }
  dict set table_power $name $total
  dict incr master_count $master
  if {[dict exists $master_sum $master]} {
    dict set master_sum $master [expr {[dict get $master_sum $master] + $total}]
  } else {
    dict set master_sum $master $total
  }
}
close $table

# The mean of all cells leaves out the macros and the physical-only cells
# (fillers, decaps, taps), whose zero rows would dilute it.
set cell_sum 0.0
set cell_count 0
dict for {master count} $master_count {
  set library_master [[ord::get_db] findMaster $master]
  if {$library_master ne "NULL" && $library_master ne "" && [$library_master getType] eq "CORE"} {
    set cell_sum [expr {$cell_sum + [dict get $master_sum $master]}]
    incr cell_count $count
  }
}
if {$cell_count == 0} {
  fail "DROP_POWER holds no standard cell"
}
set cell_mean [expr {$cell_sum / $cell_count}]

# macro powers
set macro_power [dict create]
if {[llength $::env(DROP_MACRO_MW)] % 2 != 0} {
  fail "DROP_MACRO_MW is not a list of masters and mW: $::env(DROP_MACRO_MW)"
}
foreach {master milliwatts} $::env(DROP_MACRO_MW) {
  if {![string is double -strict $milliwatts]} {
    fail "DROP_MACRO_MW: $milliwatts is not a number"
  }
  dict set macro_power $master [expr {$milliwatts * 1e-3}]
}

# instance powers
set corner [sta::parse_scene_or_default {}]
set by_name 0
set by_master 0
set by_mean 0
set by_macro 0
set power_total 0.0
set placed_names [dict create]
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ {}} [$inst getName]]
  dict set placed_names $name 1
  if {[dict exists $macro_power $master]} {
    set power [dict get $macro_power $master]
    lappend macros $inst
    incr by_macro
  } elseif {[[$inst getMaster] isBlock]} {
    fail "macro $name ($master) has no power in DROP_MACRO_MW"
  } elseif {[dict exists $table_power $name]} {
    set power [dict get $table_power $name]
    incr by_name
  } elseif {[dict exists $master_sum $master]} {
    set power [expr {[dict get $master_sum $master] / [dict get $master_count $master]}]
    incr by_master
  } else {
    set power $cell_mean
    incr by_mean
  }
  psm::set_inst_power $inst $corner $power
  set power_total [expr {$power_total + $power}]
}
if {$by_name == 0} {
  fail "no instance of the layout is named in DROP_POWER"
}

# Table rows without an instance, such as the clock tree of a layout placed
# before clock synthesis, are left out of the estimate.
set unplaced 0
set unplaced_power 0.0
dict for {name total} $table_power {
  if {![dict exists $placed_names $name]} {
    incr unplaced
    set unplaced_power [expr {$unplaced_power + $total}]
  }
}

set power_lines [list \
  [format "total power %.3f mW" [expr {$power_total * 1e3}]] \
  "macros at fixed power: $by_macro" \
  "instances matched by name: $by_name" \
  "instances at their master's mean: $by_master" \
  [format "instances at the mean of all cells (%.3f uW): %d" [expr {$cell_mean * 1e6}] $by_mean] \
  [format "table rows without an instance: %d, %.3f mW" $unplaced [expr {$unplaced_power * 1e3}]]]
foreach line $power_lines {
  puts "drop_estimate.tcl: $line"
}

# feed points
set sources_file [open $::env(DROP_SOURCES)]
set points [dict create]
set number 0
set entry {\[\s*"(\w+)"\s*,\s*(-?[0-9]+(?:\.[0-9]*)?)\s*,\s*(-?[0-9]+(?:\.[0-9]*)?)\s*\]}
foreach line [split [read $sources_file] "\n"] {
  incr number
  if {![regexp {^\s*sources\.} $line]} {
    continue
  }
  if {![regexp {^\s*sources\.(\w+)\s*=\s*\[(.*)\]\s*$} $line -> net_name body]} {
    fail "DROP_SOURCES line $number: cannot read: $line"
  }
  set rest [regsub -all $entry $body {}]
  if {![regexp {^[\s,]*$} $rest]} {
    fail "DROP_SOURCES line $number: cannot read: [string trim [regsub -all {(\s*,)+\s*} $rest {, }] {, }]"
  }
  if {[dict exists $points $net_name]} {
    fail "DROP_SOURCES line $number: sources.$net_name is given twice"
  }
  set list {}
  foreach {match layer x y} [regexp -all -inline $entry $body] {
    lappend list [list $layer $x $y]
  }
  if {[llength $list] == 0} {
    fail "DROP_SOURCES line $number: no feed point for $net_name"
  }
  dict set points $net_name $list
}
close $sources_file
foreach net_name {VDD VSS} {
  if {![dict exists $points $net_name]} {
    fail "DROP_SOURCES has no sources.$net_name"
  }
}

# Pin shapes become special wires, except where the rail's own wires already
# cover them, because doubled metal would halve the resistance there. New
# pins of 1.6 x 1.6 um then stand at the feed points alone.
set half [expr {round(0.8 * $dbu)}]
set squares [dict create]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || $net eq ""} {
    fail "the layout has no net $net_name"
  }
  set bterms [$net getBTerms]
  if {[llength $bterms] == 0} {
    fail "net $net_name has no block pin"
  }
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set kept ""
  foreach bterm $bterms {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set shape [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set covered 0
        foreach wire $boxes {
          lassign $wire wire_layer x1 y1 x2 y2
          if {$wire_layer eq [$layer getName] && $x1 <= [$box xMin] && $y1 <= [$box yMin]
              && $x2 >= [$box xMax] && $y2 >= [$box yMax]} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          if {$kept eq ""} {
            set kept [odb::dbSWire_create $net ROUTED]
          }
          odb::dbSBox_create $kept $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
          lappend boxes $shape
        }
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set kept_shapes [expr {$kept eq "" ? 0 : [llength [$kept getWires]]}]
  puts "drop_estimate.tcl: $net_name: $kept_shapes pin shapes kept as wires"

  set bterm [lindex $bterms 0]
  set net_squares {}
  foreach point [dict get $points $net_name] {
    lassign $point layer_name x y
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || $layer eq ""} {
      fail "DROP_SOURCES: $net_name point ($x, $y) is on $layer_name, not a layer of the technology"
    }
    set center_x [expr {round($x * $dbu)}]
    set center_y [expr {round($y * $dbu)}]
    set on_strap 0
    foreach wire $boxes {
      lassign $wire wire_layer x1 y1 x2 y2
      if {$wire_layer eq $layer_name && $x1 <= $center_x && $center_x <= $x2
          && $y1 <= $center_y && $center_y <= $y2} {
        set on_strap 1
        break
      }
    }
    if {!$on_strap} {
      fail "DROP_SOURCES: $net_name point ($x, $y) is on no $layer_name shape of the net"
    }
    set square [list $layer_name [expr {$center_x - $half}] [expr {$center_y - $half}] \
      [expr {$center_x + $half}] [expr {$center_y + $half}]]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer {*}[lrange $square 1 4]
    $bpin setPlacementStatus FIRM
    lappend net_squares $square
  }
  dict set squares $net_name $net_squares
  puts "drop_estimate.tcl: $net_name: [llength $net_squares] feed points"
}

# analysis per rail
set supply 0.7
set summary_lines {}
foreach {net_name voltage} [list VDD $supply VSS 0.0] {
  set_pdnsim_net_voltage -net $net_name -voltage $voltage

  utl::teeStringBegin
  set connected [check_power_grid -net $net_name -error_file $out/$net_name.connectivity.rpt]
  set text [utl::teeStringEnd]
  if {!$connected || ![string match "*All shapes on net $net_name are connected*" $text]} {
    fail "$net_name: the grid has unconnected shapes, see $out/$net_name.connectivity.rpt"
  }

  set voltage_file $out/$net_name.voltage.csv
  file delete $voltage_file
  utl::teeStringBegin
  analyze_power_grid -net $net_name -voltage_file $voltage_file
  set report [open $out/$net_name.psm.rpt w]
  puts -nonewline $report [utl::teeStringEnd]
  close $report

  # The spice deck lists the source nodes. Each must lie in a feed point,
  # and every feed point must hold one, so that the rail is fed there alone.
  set deck $out/$net_name.sp
  write_pg_spice -net $net_name $deck
  set net_squares [dict get $squares $net_name]
  set fed [lrepeat [llength $net_squares] 0]
  set source_nodes 0
  set deck_file [open $deck]
  while {[gets $deck_file line] >= 0} {
    if {[string index $line 0] ne "V"} {
      continue
    }
    if {![regexp {^V\S*\s+Node_([A-Za-z0-9]+)_(-?\d+)_(-?\d+)\s} $line -> layer_name x y]} {
      fail "$deck: cannot read the source: $line"
    }
    incr source_nodes
    set hit -1
    set index 0
    foreach square $net_squares {
      lassign $square square_layer x1 y1 x2 y2
      if {$square_layer eq $layer_name && $x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} {
        set hit $index
        break
      }
      incr index
    }
    if {$hit < 0} {
      fail "$net_name: a source node at ($x, $y) on $layer_name is in no feed point"
    }
    lset fed $hit 1
  }
  close $deck_file
  file delete $deck
  set fed_points [tcl::mathop::+ {*}$fed]
  puts "drop_estimate.tcl: $net_name: $source_nodes source nodes in $fed_points of [llength $net_squares] feed points"
  if {$fed_points != [llength $net_squares]} {
    fail "$net_name: [expr {[llength $net_squares] - $fed_points}] feed points hold no source node"
  }

  # worst and average drop over the instances
  if {![file exists $voltage_file]} {
    fail "$net_name: analyze_power_grid wrote no voltage file"
  }
  set csv [open $voltage_file]
  gets $csv
  set nodes 0
  set drop_sum 0.0
  set worst -1.0
  while {[gets $csv line] >= 0} {
    set fields [split $line ","]
    if {[llength $fields] != 6} {
      fail "$voltage_file: cannot read: $line"
    }
    lassign $fields name terminal layer_name x y node_voltage
    set drop [expr {abs($voltage - $node_voltage)}]
    set drop_sum [expr {$drop_sum + $drop}]
    incr nodes
    if {$drop > $worst} {
      set worst $drop
      set worst_node [list [string map {\\ {}} $name] $layer_name $x $y]
    }
  }
  close $csv
  if {$nodes == 0} {
    fail "$voltage_file holds no node"
  }
  lassign $worst_node worst_name worst_layer worst_x worst_y

  set nearest ""
  set nearest_distance 0.0
  set point_x [expr {round($worst_x * $dbu)}]
  set point_y [expr {round($worst_y * $dbu)}]
  foreach macro $macros {
    set box [$macro getBBox]
    set dx [expr {max([$box xMin] - $point_x, 0, $point_x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $point_y, 0, $point_y - [$box yMax])}]
    set distance [expr {hypot($dx, $dy) / $dbu}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest [string map {\\ {}} [$macro getName]]
      set nearest_distance $distance
    }
  }

  lappend summary_lines \
    [format "%s worst drop %.2f mV (%.2f%% of %.1f V), average %.2f mV over %d instances" \
      $net_name [expr {$worst * 1e3}] [expr {$worst / $supply * 100}] $supply [expr {$drop_sum / $nodes * 1e3}] $nodes] \
    [format "%s worst at (%s, %s) um on %s, instance %s, %.1f um from macro %s" \
      $net_name $worst_x $worst_y $worst_layer $worst_name $nearest_distance $nearest] \
    "$net_name fed at $fed_points points by $source_nodes source nodes"
}

# summary
set summary [open $out/summary.txt w]
puts $summary "layout $::env(DROP_DEF)"
puts $summary "power $::env(DROP_POWER)"
puts $summary "sources $::env(DROP_SOURCES)"
puts $summary "macro powers (mW) $::env(DROP_MACRO_MW)"
foreach line [concat $power_lines $summary_lines] {
  puts $summary $line
  puts "drop_estimate.tcl: $line"
}
close $summary
