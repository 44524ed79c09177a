# the functional constraints with a clock-path transition limit that no
# clock tree meets
source constraints/cfm_top.func.sdc

set_max_transition -clock_path 5 [get_clocks core_clk]
