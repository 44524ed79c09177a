# scan_en also drives logic here, which the move of its case analysis must refuse
set platform $::env(FLOW_HOME)/platforms/asap7
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_verilog [file join [file dirname [info script]] scan_enable_leak.v]
link_design scan_enable_leak

create_clock -name scan_clk -period 10000 [get_ports clk]
set_case_analysis 1 [get_ports scan_en]
source $::env(CFM_ROOT)/scripts/shift_test_enable.tcl
puts "shift test enable: accepted [llength $scan_enable_pins] SE pins"
