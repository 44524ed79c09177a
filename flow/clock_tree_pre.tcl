# memory clock pins wait off the tree while it is built, so that the tree
# balances the flops alone; clock_tree_post.tcl hangs them on early branches

set block [ord::get_db_block]
set ::cfm_memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^[rw]?clk$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 970 "clock tree: [$inst getName] has no clock on [[$iterm getMTerm] getName]"
    }
    lappend ::cfm_memory_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::report "clock tree: [llength $::cfm_memory_clocks] memory clock pins held off the tree"

# tree wires are estimated on M5, whose resistance is near the real one
set_wire_rc -clock -layer M5

