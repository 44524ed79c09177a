# times in ps and loads in fF, the units of the cell libraries

set core_period 941
set apb_period 10000

# crossing registers by name, in string match patterns, where stage[0] is
# the first stage of every cfm_sync
set sync_first_stage {*_sync.stage\[0\]*}
set reset_sync_core {*u_core_reset_sync.stage\[0\]*}
set reset_sync_apb {*u_apb_reset_sync.stage\[0\]*}
set settings_capture {*u_cdc.core_settings*}
set snapshot_capture {*u_cdc.apb_snapshot*}

proc registers_of {clock pattern} {
  set found {}
  foreach cell [all_registers -clock $clock -cells] {
    if {[string match $pattern [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {[llength $found] == 0} {
    error "no register of $clock matches $pattern"
  }
  return $found
}

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# The two clocks have no phase relation. -allow_paths keeps the crossings
# timed, so that each crossing below carries its own bound.
set_clock_groups -name functional -asynchronous -allow_paths \
  -group [get_clocks core_clk] -group [get_clocks apb_clk]

# Functional mode holds the scan clock muxes on the functional clocks and
# keeps every scan flop on its functional data input.
set_case_analysis 0 [get_ports {scan_mode scan_en}]

# The scan clock is held low in functional mode and reaches no register.
set_case_analysis 0 [get_ports scan_clk]

# boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The memories have only a typical view, so they carry twice the derate of
# the cells.
set memories [get_lib_cells {*/fakeram_256x128 */fakeram7_2048x39 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb [at_mean_arrival apb_clk]

# ingress stream
set_input_delay {*}$core -max 375 [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_input_delay {*}$core -min 0 [get_ports {s_axis_tdata[*] s_axis_tvalid}]
set_output_delay {*}$core -max 375 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# egress stream
set_output_delay {*}$core -max 470 [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid}]
set_output_delay {*}$core -min 0 [get_ports {m_axis_tdata[*] m_axis_tuser[*] m_axis_tvalid}]
set_input_delay {*}$core -max 470 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# queue fill level
set_input_delay {*}$core -max 515 [get_ports {dma_fill_level[*]}]
set_input_delay {*}$core -min 0 [get_ports {dma_fill_level[*]}]

# apb
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# scan data pins, idle in this mode
set scan_budget [expr {0.4 * $core_period}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# resets

# Each reset pin is asynchronous and reaches only the first stage of its
# synchronizer. A zero delay on its own clock lets the path be timed at all.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$apb 0 [get_ports apb_rst_n]
set core_reset_first [registers_of core_clk $reset_sync_core]
set apb_reset_first [registers_of apb_clk $reset_sync_apb]

# The core reset pin is bound to one core_clk period up to its first stage.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_first
# The core reset pin has no clock, so its first stage has no hold check.
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_first

# The APB reset pin is bound to one core_clk period up to its first stage.
set_max_delay $core_period -ignore_clock_latency -from [get_ports apb_rst_n] -to $apb_reset_first
# The APB reset pin has no clock, so its first stage has no hold check.
set_false_path -hold -from [get_ports apb_rst_n] -to $apb_reset_first

# crossings

# Handshake levels enter the other domain only through a synchronizer, and
# each held bus is captured only after its synchronized request, so every
# crossing is bound to one core_clk period and has no hold check, because
# the two clocks have no phase relation.
set core_sync_first [registers_of core_clk $sync_first_stage]
set apb_sync_first [registers_of apb_clk $sync_first_stage]
set settings_registers [registers_of core_clk $settings_capture]
set snapshot_registers [registers_of apb_clk $snapshot_capture]

# APB levels into the first stages of the core synchronizers.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to $core_sync_first
# No hold check between the unrelated clocks at the core synchronizers.
set_false_path -hold -from [get_clocks apb_clk] -to $core_sync_first

# Core levels into the first stages of the APB synchronizers.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $apb_sync_first
# No hold check between the unrelated clocks at the APB synchronizers.
set_false_path -hold -from [get_clocks core_clk] -to $apb_sync_first

# The settings bus, held in apb_clk, into its core_clk capture registers.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to $settings_registers
# No hold check on the held settings bus between the unrelated clocks.
set_false_path -hold -from [get_clocks apb_clk] -to $settings_registers

# The counter snapshot, held in core_clk, into its apb_clk capture registers.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $snapshot_registers
# No hold check on the held snapshot between the unrelated clocks.
set_false_path -hold -from [get_clocks core_clk] -to $snapshot_registers

# scan paths between the domains

# Where a scan chain passes from one clock domain to the other, the scan
# input of the capturing flop is not selected in this mode, and shift mode
# times the path with one clock on both trees. Such a path is bound like
# the other crossings, from the lockup latch that launches it.
foreach {launch capture} {core_clk apb_clk apb_clk core_clk} {
  set scan_inputs {}
  foreach pin [get_pins -of_objects [all_registers -clock $capture -edge_triggered -cells]] {
    if {[get_property $pin name] eq "SI"} {
      lappend scan_inputs $pin
    }
  }
  # Synthesis reads this file before the flops have scan inputs.
  if {[llength $scan_inputs] > 0} {
    # The lockup latch into the other domain's scan input is bound to one core_clk period.
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks $launch] -to $scan_inputs
    # No hold check on the deselected scan input between the unrelated clocks.
    set_false_path -hold -from [get_clocks $launch] -to $scan_inputs
  }
}
