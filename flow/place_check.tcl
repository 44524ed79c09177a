# every endpoint constrained, every supply pin on its net

if {![check_setup -verbose]} {
  utl::error FLW 950 "place check: the constraints leave gaps, see check_setup above"
}

set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose > 0} {
  utl::error FLW 951 "place check: $loose supply pins are not connected"
}
utl::report "place check: constraints complete, supplies connected"
