# core outline from the synthesized netlist, standard cells and macros together

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set site NULL
foreach lib [[ord::get_db] getLibs] {
  if {[set site [$lib findSite $::env(PLACE_SITE)]] ne "NULL"} {
    break
  }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]

set utilization [expr {$::env(CFM_UTILIZATION) / 100.0}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area * $::env(CFM_ASPECT_RATIO))}]
set core_height [expr {$core_area / $core_width}]

# rounded up to whole sites and rows, so the utilization stays at or below the target
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]

# The outline was fixed at RTL freeze. The netlist's own outline is still
# reported, so that a change of the RTL shows how far it moves the target.
if {[info exists ::env(CFM_CORE_WIDTH)] && $::env(CFM_CORE_WIDTH) ne ""} {
  utl::report [format "floorplan: the netlist alone would give a core of %.3f x %.3f um" $core_width $core_height]
  set core_width $::env(CFM_CORE_WIDTH)
  set core_height $::env(CFM_CORE_HEIGHT)
}

set margin $::env(CFM_CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::report [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
