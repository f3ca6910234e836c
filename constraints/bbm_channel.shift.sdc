# Every clock comes from one 40 ns tester source in phase, so in this mode the clocks are synchronous and the
# paths between them are timed as they stand.
create_clock -name CLK_CORE -period 40.0 [get_ports clk_core]
create_clock -name CLK_FL -period 40.0 [get_ports clk_fl]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift: every flop takes its scan input, and the resets reach the flops straight from the ports
set_case_analysis 1 [get_ports scan_en]
# test mode on: the clock gates open and the resets bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]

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

# CLK_CORE, resets, which the tester drives like any other input while test_mode bypasses the synchronizers
set_input_delay {*}$core -max 10.0 [get_ports {rst_core_n rst_fl_n}]
set_input_delay {*}$core -min 0.0 [get_ports {rst_core_n rst_fl_n}]

# CLK_FL, flash PHY
set flash [at_mean_arrival CLK_FL]
set phy_inputs [get_ports -filter "direction == input" phy_*]
set phy_outputs [get_ports -filter "direction == output" phy_*]
set_input_delay {*}$flash -max 4.5 $phy_inputs
set_input_delay {*}$flash -min 0.0 $phy_inputs
set_output_delay {*}$flash -max 5.0 $phy_outputs
set_output_delay {*}$flash -min 0.0 $phy_outputs

# Scan chains: the flow stitches chains 0 to 10 on CLK_CORE and 11 to 15 on CLK_FL, and each port is timed
# against its chain's clock, as in the functional mode
foreach {clock first last} [list $core 0 10 $flash 11 15] {
    set chain_inputs {}
    set chain_outputs {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend chain_inputs scan_in\[$chain\]
        lappend chain_outputs scan_out\[$chain\]
    }
    set_input_delay {*}$clock -max 12.0 [get_ports $chain_inputs]
    set_input_delay {*}$clock -min 0.0 [get_ports $chain_inputs]
    set_output_delay {*}$clock -max 12.0 [get_ports $chain_outputs]
    set_output_delay {*}$clock -min 0.0 [get_ports $chain_outputs]
}
