# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Each strap layer takes width, spacing, pitch and offset in um from
# CFM_PDN_<layer> where the configuration sets it, else release 1.0's values
# below. The feed points stand on the M9 straps, whose pitch stays.
proc strap {layer default} {
  set name CFM_PDN_$layer
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set values $::env($name)
  } else {
    set values $default
  }
  if {[llength $values] != 4} {
    utl::error FLW 940 "power grid: $name needs width, spacing, pitch and offset, not '$values'"
  }
  return $values
}
proc add_strap {layer default args} {
  lassign [strap $layer $default] width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset {*}$args
  utl::report [format "power grid: %s straps %s wide, %s apart, pitch %s, offset %s" $layer $width $spacing $pitch $offset]
}

# core grid, rails on M1 and M2, straps on M5 to M7, mesh on M8 and M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_strap M5 {0.12 0.072 5.4 0.3}
add_strap M6 {0.288 0.096 5.4 0.513}
add_strap M7 {0.544 0.544 10.8 2.0}
add_strap M8 {1.6 1.6 10.8 4.0} -extend_to_boundary
add_strap M9 {1.6 1.6 10.8 4.0} -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between these straps break the V6 and V8 cut
# spacing of the rule deck, so their cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macro grids, the core M5 straps land on the M4 supply pins of each macro
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_2048x39 fakeregfile_128x64} \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
