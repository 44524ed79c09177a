# rows around the macros, blockages in narrow gaps, then taps

set block [ord::get_db_block]
set halo $::env(CFM_MACRO_HALO)
set min_width $::env(CFM_MIN_ROW_WIDTH)
set tap $::env(TAP_CELL_NAME)

proc microns {dbu} {
  return [ord::dbu_to_microns $dbu]
}

cut_rows -endcap_master $tap -halo_width_x $halo -halo_width_y $halo

# A row piece under the minimum width gets no tap, so it is removed and its
# gap is blocked for placement.
set blocked 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [expr {[$box xMax] - [$box xMin]}]] < $min_width} {
    create_blockage -region [list [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]]]
    odb::dbRow_destroy $row
    incr blocked
  }
}

# Gaps between side-by-side macros that are too narrow for rows of the
# minimum width are blocked over their whole height.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set widest_gap [expr {$min_width + 2 * $halo}]
foreach left $macros {
  set left_box [$left getBBox]
  foreach right $macros {
    set right_box [$right getBBox]
    set gap [microns [expr {[$right_box xMin] - [$left_box xMax]}]]
    set bottom [expr {max([$left_box yMin], [$right_box yMin])}]
    set top [expr {min([$left_box yMax], [$right_box yMax])}]
    if {$gap > 0 && $gap < $widest_gap && $top > $bottom} {
      create_blockage -region [list [microns [$left_box xMax]] [microns $bottom] \
        [microns [$right_box xMin]] [microns $top]]
      incr blocked
    }
  }
}
utl::report "tapcell: $blocked placement blockages in narrow gaps"

tapcell -distance 25 -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $min_width

foreach row [$block getRows] {
  set box [$row getBBox]
  set width [microns [expr {[$box xMax] - [$box xMin]}]]
  if {$width < $min_width} {
    utl::error FLW 920 [format "tapcell: row %s is %.3f um wide" [$row getName] $width]
  }
}
