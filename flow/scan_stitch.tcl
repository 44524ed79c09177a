# scan chains stitched by location after global placement
#
# Every scan flop goes on one of CFM_SCAN_CHAINS chains of near-equal
# length. The flops are ordered along a serpentine through horizontal
# bands, and the order is cut into consecutive chains. Where a
# chain passes from one clock domain to another, a lockup latch, open while
# the clock of the launching flop is low, holds the data for half a cycle.
# No chain ends on the first stage of a synchronizer. The scan flops have
# only an inverted output, so each chain inverts once for every flop.
#
# The chains are written to $RESULTS_DIR/scan_chains.txt, one line a chain.

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count $::env(CFM_SCAN_CHAINS)
set band_count $::env(CFM_SCAN_BANDS)
set buffer_master [$db findMaster $::env(CFM_SCAN_PORT_BUFFER)]
set gate_master [$db findMaster $::env(CFM_SCAN_OUTPUT_GATE)]
set lockup_master [$db findMaster $::env(CFM_SCAN_LOCKUP)]
if {$buffer_master eq "NULL" || $gate_master eq "NULL" || $lockup_master eq "NULL"} {
  utl::error FLW 960 "scan stitch: no master $::env(CFM_SCAN_PORT_BUFFER), $::env(CFM_SCAN_OUTPUT_GATE) or $::env(CFM_SCAN_LOCKUP)"
}

# scan_mode behind its port buffer, which gates the scan outputs
set scan_mode_net [[$block findBTerm scan_mode] getNet]
set scan_mode_loads [$scan_mode_net getITerms]
if {[llength $scan_mode_loads] == 1 && [string match BUF* [[[[lindex $scan_mode_loads 0] getInst] getMaster] getName]]} {
  foreach iterm [[[lindex $scan_mode_loads 0] getInst] getITerms] {
    if {[$iterm isOutputSignal]} {
      set scan_mode_net [$iterm getNet]
    }
  }
}

proc cfm_driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# the clock root of a flop: its clock net traced back through clock gates
proc cfm_clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 961 "scan stitch: [$flop getName] has no clock"
  }
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [cfm_driver_of $net]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm CLK] getNet]
  }
  utl::error FLW 962 "scan stitch: the clock of [$flop getName] is gated more than eight times"
}

proc cfm_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# serpentine order through horizontal bands
proc cfm_serpentine {flops band_count} {
  set core [[ord::get_db_block] getCoreArea]
  set band_height [expr {double([$core dy]) / $band_count}]
  set keyed {}
  foreach flop $flops {
    lassign [cfm_center $flop] x y
    set band [expr {min($band_count - 1, int(($y - [$core yMin]) / $band_height))}]
    set along [expr {$band % 2 == 0 ? $x : -$x}]
    lappend keyed [list $band $along $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc cfm_is_first_stage {flop} {
  return [regexp {_sync\.stage\\?\[0\\?\]} [$flop getName]]
}

proc cfm_output_net {inst pin prefix} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "${prefix}_[$inst getId]"]
    $iterm connect $net
  }
  return $net
}

proc cfm_place_at {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# scan flops by clock root
set domains {}
set flop_count 0
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  dict lappend domains [cfm_clock_root $inst] $inst
  incr flop_count
}
if {$flop_count < $chain_count} {
  utl::error FLW 963 "scan stitch: $flop_count scan flops for $chain_count chains"
}
set sized {}
dict for {root members} $domains {
  lappend sized [list [llength $members] $root]
}
set roots [lmap entry [lsort -integer -decreasing -index 0 $sized] {lindex $entry 1}]
foreach root $roots {
  utl::report "scan stitch: clock root $root, [llength [dict get $domains $root]] scan flops"
}

# The flops of the smaller domains go inside the last chain, with main
# domain flops on both sides, so that every chain starts and ends in the
# main domain and no scan port is timed against another clock.
set main_order [cfm_serpentine [dict get $domains [lindex $roots 0]] $band_count]
set other_order {}
foreach root [lrange $roots 1 end] {
  lappend other_order {*}[cfm_serpentine [dict get $domains $root] $band_count]
}
set tail [expr {$flop_count / $chain_count / 4}]
if {[llength $other_order] + $tail >= $flop_count / $chain_count} {
  utl::error FLW 966 "scan stitch: [llength $other_order] flops of other domains do not fit inside one chain"
}
set split [expr {[llength $main_order] - $tail}]
set order [concat [lrange $main_order 0 [expr {$split - 1}]] $other_order [lrange $main_order $split end]]
set root_of {}
foreach root $roots {
  foreach flop [dict get $domains $root] {
    dict set root_of $flop $root
  }
}

# No domain's stretch of the order ends on the first stage of a
# synchronizer, because the lockup latch after it would be a second load of
# that stage; the stage trades places with the nearest flop before it.
for {set index 0} {$index < [llength $order] - 1} {incr index} {
  set root [dict get $root_of [lindex $order $index]]
  if {$root eq [dict get $root_of [lindex $order [expr {$index + 1}]]]} {
    continue
  }
  set swap $index
  while {$swap > 0 && [cfm_is_first_stage [lindex $order $swap]]
         && [dict get $root_of [lindex $order [expr {$swap - 1}]]] eq $root} {
    incr swap -1
  }
  if {$swap != $index} {
    set stage [lindex $order $index]
    lset order $index [lindex $order $swap]
    lset order $swap $stage
  }
}

# consecutive cuts of near-equal length
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {($chain + 1) * $flop_count / $chain_count}]
  set members [lrange $order $start [expr {$end - 1}]]
  # no chain ends on the first stage of a synchronizer
  set last [expr {[llength $members] - 1}]
  set swap $last
  while {$swap > 0 && [cfm_is_first_stage [lindex $members $swap]]} {
    incr swap -1
  }
  if {$swap != $last} {
    set tail [lindex $members $last]
    lset members $last [lindex $members $swap]
    lset members $swap $tail
  }
  lappend chains $members
  set start $end
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# scan chains of $::env(DESIGN_NAME), written by flow/scan_stitch.tcl: chain, scan input, scan output, elements, lockup latches, then the element names from scan input to scan output"
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set in_bterm [$block findBTerm "scan_in\[$chain\]"]
  set out_bterm [$block findBTerm "scan_out\[$chain\]"]
  if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
    utl::error FLW 964 "scan stitch: no port scan_in\[$chain\] or scan_out\[$chain\]"
  }

  # scan input port, through a buffer beside the port, into the first flop
  set in_net [$in_bterm getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_bterm connect $in_net
  }
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$in_buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm Y] connect $previous
  set port_box [$in_bterm getBBox]
  cfm_place_at $in_buffer [$port_box xMin] [[[ord::get_db_block] getCoreArea] yMin]

  set names {}
  set previous_root ""
  set previous_flop "NULL"
  foreach flop $members {
    set root [dict get $root_of $flop]
    if {$previous_flop ne "NULL" && $root ne $previous_root} {
      # lockup latch on the launching flop's clock
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_flop findITerm CLK] getNet]
      set previous [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $previous
      lassign [cfm_center $previous_flop] x y
      cfm_place_at $latch $x $y
      lappend names [$latch getName]
      incr lockups
    }
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [cfm_output_net $flop QN scan_chain]
    set previous_root $root
    set previous_flop $flop
    lappend names [$flop getName]
  }

  # last flop, through an AND gate with scan_mode and a port buffer beside
  # the port, to the scan output port, which so stays 0 in functional
  # operation
  set out_net [$out_bterm getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $out_bterm connect $out_net
  }
  foreach iterm [$out_net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIELO* [[$inst getMaster] getName]] || [string match TIEHI* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    } elseif {[$iterm isOutputSignal]} {
      utl::error FLW 965 "scan stitch: scan_out\[$chain\] is driven by [$inst getName]"
    }
  }
  set out_gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  [$out_gate findITerm A] connect $previous
  [$out_gate findITerm B] connect $scan_mode_net
  set gated [odb::dbNet_create $block "scan_out_gated_$chain"]
  [$out_gate findITerm Y] connect $gated
  set out_buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $gated
  [$out_buffer findITerm Y] connect $out_net
  set port_box [$out_bterm getBBox]
  cfm_place_at $out_gate [$port_box xMin] [[[ord::get_db_block] getCoreArea] yMin]
  cfm_place_at $out_buffer [$port_box xMin] [[[ord::get_db_block] getCoreArea] yMin]

  puts $chain_file "$chain scan_in\[$chain\] scan_out\[$chain\] [llength $members] [expr {[llength $names] - [llength $members]}] $names"
  utl::report [format "scan stitch: chain %2d, %5d flops, ends on %s" $chain [llength $members] [[lindex $members end] getName]]
}
close $chain_file

set chained_lengths [lmap members $chains {llength $members}]
utl::report "scan stitch: $flop_count flops on $chain_count chains of [tcl::mathfunc::min {*}$chained_lengths] to [tcl::mathfunc::max {*}$chained_lengths], $lockups lockup latches"

# supplies of the new buffers, gates and latches
global_connect
source [file join [file dirname [info script]] place_check.tcl]
