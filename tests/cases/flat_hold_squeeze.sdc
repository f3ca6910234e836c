# the functional constraints with 9.5 ns of hold uncertainty on CLK_FL, which no path within the clock can meet
source constraints/bbm_top.func.sdc
set_clock_uncertainty -hold 9.5 [get_clocks CLK_FL]
