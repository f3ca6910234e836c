# clocks
create_clock -name CLK_CORE -period 10.0 [get_ports clk_core]
create_clock -name CLK_FL -period 10.0 [get_ports clk_fl]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode: scan shift off, and the resets reach the flops only through their synchronizers
set_case_analysis 0 [get_ports scan_en]
# test mode off: the resets pass their synchronizers
set_case_analysis 0 [get_ports test_mode]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# CLK_CORE, ports toward the top
set core [at_mean_arrival CLK_CORE]
set top_inputs [get_ports -filter "direction == input" {page_* fail_* spare_* redir_* rf_* cfg_*}]
set top_outputs [get_ports -filter "direction == output" {page_* fail_* spare_* rf_* cmt_* cfg_* busy}]
set_input_delay {*}$core -max 5.0 $top_inputs
set_input_delay {*}$core -min 0.0 $top_inputs
set_output_delay {*}$core -max 5.0 $top_outputs
set_output_delay {*}$core -min 0.0 $top_outputs

# CLK_FL, flash PHY
set flash [at_mean_arrival CLK_FL]
set phy_inputs [get_ports -filter "direction == input" phy_*]
set phy_outputs [get_ports -filter "direction == output" phy_*]
set_input_delay {*}$flash -max 4.5 $phy_inputs
set_input_delay {*}$flash -min 0.0 $phy_inputs
set_output_delay {*}$flash -max 5.0 $phy_outputs
set_output_delay {*}$flash -min 0.0 $phy_outputs

# Scan chains, timed in this mode too so that no port is left open. The flow stitches chains 0 to 10 on
# CLK_CORE and 11 to 15 on CLK_FL, and each port is timed against its chain's clock.
foreach {clock first last} [list $core 0 10 $flash 11 15] {
    set chain_inputs {}
    set chain_outputs {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend chain_inputs scan_in\[$chain\]
        lappend chain_outputs scan_out\[$chain\]
    }
    set_input_delay {*}$clock -max 5.0 [get_ports $chain_inputs]
    set_input_delay {*}$clock -min 0.0 [get_ports $chain_inputs]
    set_output_delay {*}$clock -max 5.0 [get_ports $chain_outputs]
    set_output_delay {*}$clock -min 0.0 [get_ports $chain_outputs]
}

# The resets are asynchronous and released through synchronizers, so only their wire is bounded: one core
# period from the port to every synchronizer, and no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_fl_n}]
# no hold check from the asynchronous resets
set_false_path -hold -from [get_ports {rst_core_n rst_fl_n}]

# CLK_CORE and CLK_FL are asynchronous. Their crossings (staging half toggles, the Gray-coded descriptor and
# status FIFOs, the reset of each crossing's CLK_FL side) are each caught by a synchronizer, and the configuration
# that CLK_FL reads is static while the channel is stopped. Each path is held to one period of either clock and
# has no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks CLK_CORE] -to [get_clocks CLK_FL]
# one period from CLK_FL to CLK_CORE
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks CLK_FL] -to [get_clocks CLK_CORE]
# no hold check from CLK_CORE to CLK_FL
set_false_path -hold -from [get_clocks CLK_CORE] -to [get_clocks CLK_FL]
# no hold check from CLK_FL to CLK_CORE
set_false_path -hold -from [get_clocks CLK_FL] -to [get_clocks CLK_CORE]
