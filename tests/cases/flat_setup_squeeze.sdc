# the functional constraints with 9.5 ns of setup uncertainty on CLK_CORE, which no 10 ns path can meet
source constraints/bbm_top.func.sdc
set_clock_uncertainty -setup 9.5 [get_clocks CLK_CORE]
