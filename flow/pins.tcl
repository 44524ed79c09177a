# pins by interface edge, around the placed macros

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set halo $::env(CFM_MACRO_HALO)

proc ports {pattern {low -1} {high -1}} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} {
      continue
    }
    if {$low >= 0} {
      if {![regexp {\[(\d+)\]$} $name -> index] || $index < $low || $index > $high} {
        continue
      }
    }
    lappend found $name
  }
  if {[llength $found] == 0} {
    utl::error FLW 930 "pins: no port matches $pattern"
  }
  return $found
}

proc span {edge from to names} {
  set_io_pin_constraint -region [format "%s:%.3f-%.3f" $edge $from $to] -pin_names $names
  utl::report [format "pins: %4d on %-6s %8.3f to %8.3f" [llength $names] $edge $from $to]
}

# the register-file column and the first slot macro bound the west and south spans
set column_bottom $core_top
set column_top $core_bottom
set first_slot_x 1e9
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "fakeregfile_128x64"} {
    set column_bottom [expr {min($column_bottom, [ord::dbu_to_microns [$box yMin]])}]
    set column_top [expr {max($column_top, [ord::dbu_to_microns [$box yMax]])}]
  } elseif {$master eq "fakeram_256x128"} {
    set first_slot_x [expr {min($first_slot_x, [ord::dbu_to_microns [$box xMin]])}]
  }
}
if {$column_top <= $column_bottom || $first_slot_x > 1e8} {
  utl::error FLW 931 "pins: the macros are not placed"
}
set south_top [expr {$column_bottom - $halo}]
set north_bottom [expr {$column_top + $halo}]

# west, below the register-file column: reset and the low half of the ingress stream
set reset_top [expr {$core_bottom + 3.0}]
span left $core_bottom $reset_top [ports core_rst_n]
span left $reset_top $south_top [concat [ports s_axis_tdata* 0 127] [ports s_axis_tvalid] [ports s_axis_tready]]

# west, above the column: the high half of the ingress stream, then apb with its clock and reset
set high_half [ports s_axis_tdata* 128 255]
set apb [concat [ports apb_p*] [ports apb_clk] [ports apb_rst_n]]
set split [expr {$north_bottom + ($core_top - $north_bottom) * [llength $high_half] / double([llength $high_half] + [llength $apb])}]
span left $north_bottom $split $high_half
span left $split $core_top $apb

# east: the egress stream and the queue fill level
set east [concat [ports m_axis_t*] [ports dma_fill_level*]]
span right $core_bottom $core_top $east

# south, west of the first bank: the clock at the corner, then scan
set clock_right [expr {$core_left + 2.0}]
span bottom $core_left $clock_right [ports core_clk]
span bottom $clock_right [expr {$first_slot_x - $halo}] [concat [ports scan_clk] [ports scan_mode] [ports scan_en] \
  [ports scan_in*] [ports scan_out*]]

# Where CFM_PIN_REFERENCE names the pin list of another layout, the pins of
# the edges in CFM_PIN_REFERENCE_EDGES keep that layout's order: a pin on the
# south edge keeps its x, and one on the east or west edge its place along
# the core's height, scaled to this core. place_pins leaves them as placed.
if {[info exists ::env(CFM_PIN_REFERENCE)] && $::env(CFM_PIN_REFERENCE) ne ""} {
  set margin $::env(CFM_CORE_MARGIN)
  set core_height [expr {$core_top - $core_bottom}]
  set reference [open $::env(CFM_PIN_REFERENCE)]
  set placed 0
  set last_track {}
  while {[gets $reference line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} {
      continue
    }
    if {[lindex $line 0] eq "die"} {
      set reference_bottom [expr {[lindex $line 2] + $margin}]
      set reference_height [expr {[lindex $line 4] - [lindex $line 2] - 2 * $margin}]
      continue
    }
    if {[llength $line] != 5 || ![info exists reference_height]} {
      utl::error FLW 932 "pins: cannot read '$line' in $::env(CFM_PIN_REFERENCE)"
    }
    lassign $line edge name layer x y
    if {$edge ni $::env(CFM_PIN_REFERENCE_EDGES)} {
      continue
    }
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 933 "pins: $name of $::env(CFM_PIN_REFERENCE) is no port"
    }
    set die [$block getDieArea]
    if {$edge eq "south"} {
      set location [list $x 0]
    } elseif {$edge eq "north"} {
      set location [list $x [ord::dbu_to_microns [$die yMax]]]
    } else {
      # The first track of the layer at or above the scaled place, and above
      # the edge's previous pin, so that pins on two layers keep their order.
      set y [expr {$core_bottom + ($y - $reference_bottom) * $core_height / $reference_height}]
      set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridY]
      set floor [ord::microns_to_dbu $y]
      if {[dict exists $last_track $edge]} {
        set floor [expr {max($floor, [dict get $last_track $edge] + 1)}]
      }
      set index [lsearch -sorted -integer -bisect $tracks $floor]
      if {$index < 0 || [lindex $tracks $index] < $floor} {
        incr index
      }
      if {$index >= [llength $tracks]} {
        utl::error FLW 934 "pins: no $layer track left on the $edge edge for $name"
      }
      dict set last_track $edge [lindex $tracks $index]
      set y [ord::dbu_to_microns [lindex $tracks $index]]
      set location [list [expr {$edge eq "east" ? [ord::dbu_to_microns [$die xMax]] : 0}] $y]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr placed
  }
  close $reference
  utl::report "pins: $placed pins placed in the order of $::env(CFM_PIN_REFERENCE)"
}
