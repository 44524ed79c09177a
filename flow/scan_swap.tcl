# every flip-flop becomes its scan twin, DFFHQNxN to SDFHxN and DFFLQNxN to SDFLxN

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan swap: no net scan_en"
}

# The chains are stitched after a first global placement. Until then each
# scan input reads the flop's own data net, so the flop does the same in
# either state of scan_en.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive flavor]} {
    if {[regexp {^(DFF|ASYNC_DFF)} $name]} {
      utl::error FLW 902 "scan swap: [$inst getName] is a $name, which has no scan twin"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_${flavor}]
  if {$twin eq "NULL"} {
    utl::error FLW 903 "scan swap: no scan twin for $name"
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] $net
    }
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $connections D]
  incr swapped
}

utl::report "scan swap: $swapped flip-flops replaced by scan flip-flops"
