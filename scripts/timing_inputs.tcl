set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set def_file $::env(CLOCK_DEF)
set sdc_file $::env(CLOCK_SDC)
set spef_file $::env(CLOCK_SPEF)

if {$corner ni {SS TT FF}} {
  error "timing inputs: unknown corner '$corner', expected SS, TT or FF"
}
foreach file [list $def_file $sdc_file] {
  if {![file readable $file]} {
    error "timing inputs: cannot read $file"
  }
}
if {$spef_file ne "estimate" && ![file readable $spef_file]} {
  error "timing inputs: cannot read $spef_file"
}

# libraries of the corner, cells first because they set the time unit
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x128 fakeregfile_128x64 fakeram7_2048x39}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach flavor {LVT SLVT} {
  foreach group [list AO_${flavor}_${corner}_nldm_211120.lib.gz INVBUF_${flavor}_${corner}_nldm_220122.lib.gz \
                   OA_${flavor}_${corner}_nldm_211120.lib.gz SEQ_${flavor}_${corner}_nldm_220123.lib \
                   SIMPLE_${flavor}_${corner}_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$group
  }
}

# The memories have a typical view only, which stands in at every corner.
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# The size and time of each input let the checks see that every table was
# timed on one layout, even where the flow writes a new one meanwhile.
set def_stamp "[file size $def_file] [file mtime $def_file]"
read_def $def_file

# the mode's constraints on the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Estimated parasitics serve only for a stage before routing.
if {$spef_file eq "estimate"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set spef_stamp estimate
} else {
  set spef_stamp "[file size $spef_file] [file mtime $spef_file]"
  read_spef $spef_file
}
