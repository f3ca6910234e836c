# the functional constraints with a clock-path transition limit of 10 ps, which no clock buffer meets
source constraints/bbm_top.func.sdc
set_max_transition -clock_path 0.010 [get_clocks CLK_CORE]
