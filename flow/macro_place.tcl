# macro placement along the data flow, west to east
#
# Every macro has its pins on its west edge with the clock at the north end.
# MY faces them east, MX and R180 bring the clock to the south end.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site_width 0.054
set halo $::env(CFM_MACRO_HALO)

# The rows of a channel get one site more than the minimum width, so that
# snapping to the site grid cannot leave them short of it.
set channel_rows [expr {ceil($::env(CFM_CHANNEL_ROWS) / $site_width + 1) * $site_width}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    utl::error FLW 910 "macro placement: no instance of $master_name"
  }
  return $found
}

# place_macro puts the macro pins on the M4 tracks, which can push a macro
# that is flush with the core edge over it by part of a pitch; such a macro
# steps back inside by one pitch.
proc place {inst x y orientation} {
  set core [[ord::get_db_block] getCoreArea]
  set pitch 0.048
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set box [$inst getBBox]
  $inst setPlacementStatus PLACED
  if {[$box yMax] > [$core yMax]} {
    place_macro -macro_name [$inst getName] -location [list $x [expr {$y - $pitch}]] -orientation $orientation
  } elseif {[$box xMax] > [$core xMax]} {
    place_macro -macro_name [$inst getName] -location [list [expr {$x - $pitch}] $y] -orientation $orientation
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::report [format "macro %-45s %-4s at %9.3f %9.3f" [$inst getName] $orientation \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# register-file column against the west edge, lanes from south to north
set regfiles [macros_of fakeregfile_128x64]
set lanes {}
foreach inst $regfiles {
  if {![regexp {\[(\d+)\\?\]} [$inst getName] -> lane]} {
    set lane [llength $lanes]
  }
  lappend lanes [list $lane $inst]
}
set lanes [lsort -integer -index 0 $lanes]
set regfile_master [[lindex $regfiles 0] getMaster]
set regfile_width [microns [$regfile_master getWidth]]
set regfile_height [microns [$regfile_master getHeight]]
set column_height [expr {[llength $lanes] * $regfile_height + ([llength $lanes] - 1) * 2 * $halo}]
set y [expr {$core_bottom + floor(($core_top - $core_bottom - $column_height) / 2 / 0.27) * 0.27}]
foreach lane $lanes {
  place [lindex $lane 1] $core_left $y MY
  set y [expr {$y + $regfile_height + 2 * $halo}]
}

# slot banks, each a facing pair around its merge channel
set slots [macros_of fakeram_256x128]
set pairs {}
foreach inst $slots {
  set name [$inst getName]
  if {![regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
    utl::error FLW 911 "macro placement: no bank index in $name"
  }
  if {![regexp {u_sram_(lo|hi)} $name -> half]} {
    utl::error FLW 912 "macro placement: $name is neither u_sram_lo nor u_sram_hi"
  }
  regsub {u_sram_(lo|hi)} $name {u_sram} key
  dict set pairs [list $bank $key] $half $inst
}
if {[dict size $pairs] != 8} {
  utl::error FLW 913 "macro placement: [dict size $pairs] slot pairs, the floorplan has room for 8"
}
set slot_master [[lindex $slots 0] getMaster]
set slot_width [microns [$slot_master getWidth]]
set slot_height [microns [$slot_master getHeight]]

# the first bank channel starts past the register-file pin rows; where
# CFM_BANK_ABUT is 1, adjacent banks of a row stand back to back, since the
# backs of their macros carry no signal pins, and the two halos between them
# are given back
set abut [expr {[info exists ::env(CFM_BANK_ABUT)] && $::env(CFM_BANK_ABUT) eq "1"}]
set reclaimed [expr {$abut ? 2 * $halo : 0}]
set bank_left [expr {$core_left + $regfile_width + $halo + $channel_rows}]
set bank_pitch [expr {2 * $slot_width + 4 * $halo + $channel_rows - $reclaimed}]
set north_y [expr {$core_top - $slot_height}]
set south_y $core_bottom
set position 0
foreach key [lsort -dictionary -index 0 [dict keys $pairs]] {
  set column [expr {$position % 4}]
  set left_x [expr {$bank_left + $column * $bank_pitch + $halo}]
  set right_x [expr {$left_x + $slot_width + 2 * $halo + $channel_rows}]
  if {$position < 4} {
    place [dict get $pairs $key lo] $left_x $north_y R180
    place [dict get $pairs $key hi] $right_x $north_y MX
  } else {
    place [dict get $pairs $key lo] $left_x $south_y MY
    place [dict get $pairs $key hi] $right_x $south_y R0
  }
  incr position
}

# dirty FIFO upright east of the banks, pins to the splice rows
set fifo [lindex [macros_of fakeram7_2048x39] 0]
set fifo_master [$fifo getMaster]
set fifo_width [microns [$fifo_master getWidth]]
set fifo_height [microns [$fifo_master getHeight]]
set fifo_x [expr {$bank_left + 4 * $bank_pitch + $halo + $reclaimed}]
set fifo_y [expr {$core_bottom + floor(($core_top - $core_bottom - $fifo_height) / 2 / 0.27) * 0.27}]
set splice_width [expr {$core_right - $fifo_x - $fifo_width - $halo}]
if {$splice_width < $::env(CFM_MIN_ROW_WIDTH)} {
  utl::error FLW 914 [format "macro placement: %.2f um left for the splice rows, the core is too narrow" $splice_width]
}
place $fifo $fifo_x $fifo_y MY

# legality: inside the core, on the manufacturing grid, no overlaps
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [concat $regfiles $slots [list $fifo]]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 915 "macro placement: [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    utl::error FLW 916 "macro placement: [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 917 "macro placement: [$inst getName] overlaps [$other getName]"
    }
  }
}
utl::report "macro placement: [llength $macros] macros placed and legal"
