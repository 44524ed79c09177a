# times in ps and loads in fF, the units of the cell libraries

set scan_period 10000

# clocks
create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Shift mode turns the clock muxes of both domains to scan_clk, holds every
# clock gate open through its test enable and selects the scan inputs of
# the flops.
set_case_analysis 1 [get_ports {scan_mode scan_en}]

# The functional clocks are held low by the tester while it shifts, and the
# muxes shut them out in any case.
set_case_analysis 0 [get_ports {core_clk apb_clk}]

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
set scan [at_mean_arrival scan_clk]

# every port on the tester's timing
set shift_inputs [get_ports {core_rst_n apb_rst_n s_axis_tdata[*] s_axis_tvalid m_axis_tready dma_fill_level[*]
  apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[*]}]
set_input_delay {*}$scan -max 4000 $shift_inputs
set_input_delay {*}$scan -min 0 $shift_inputs
set_output_delay {*}$scan -max 4000 [all_outputs]
set_output_delay {*}$scan -min 0 [all_outputs]
