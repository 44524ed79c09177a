# The layout flow reads this after the func constraints. It leaves scan_en
# free, so that timing repair also sees the shift paths from flop to flop
# and pads their hold. The delivered constraints do not contain it.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max $scan_budget [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]

# scan_en changes only between shift and capture, at the pace of the 10 ns
# scan clock, so its setup against core_clk, which no mode has, is left untimed.
set_false_path -setup -from [get_ports scan_en]
