# picture of a DEF, for review; run by openroad with QT_QPA_PLATFORM=offscreen

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
  read_lef $lef
}
foreach macro {fakeregfile_128x64 fakeram_256x128 fakeram7_2048x39} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CFM_DEF)

# layers listed in CFM_SHOWN_LAYERS stay visible
set shown {}
if {[info exists ::env(CFM_SHOWN_LAYERS)]} {
  set shown $::env(CFM_SHOWN_LAYERS)
}
set options {}
# CFM_CLOCK_NETS=1 draws the wires of the clock nets only, on M2 to M7,
# over the cells and the macros: the picture then shows the clock tree
set clock_only [expr {[info exists ::env(CFM_CLOCK_NETS)] && $::env(CFM_CLOCK_NETS) == 1}]
if {$clock_only} {
  set clock_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] == "CLOCK"} {
      incr clock_nets
    }
  }
  if {$clock_nets == 0} {
    error "picture.tcl: the layout has no clock net to draw"
  }
  puts "picture.tcl: $clock_nets clock nets drawn"
  lappend shown M2 M3 M4 M5 M6 M7
  foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Reset Nets/Analog Nets/Scan} {
    lappend options -display_option [list $control false]
  }
}
foreach control {Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9
    Misc/Instances/Names} {
  if {[lsearch -exact $shown [file tail $control]] >= 0} {
    continue
  }
  lappend options -display_option [list $control false]
}
set resolution 0.25
if {[info exists ::env(CFM_IMAGE_RESOLUTION)]} {
  set resolution $::env(CFM_IMAGE_RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(CFM_IMAGE)
