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
# test mode on: the resets bypass their synchronizers (scan_en, held high above, opens the clock gates)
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

# Crossings between CLK_CORE and CLK_FL. With scan_en high every scan flop loads SCD, so in this mode no
# crossing's capture register loads its D input. The paths into those D pins keep their functional form, and
# the SCD pins of the same flops stay timed, since the chains pass there. The captures are the first stage of
# each sync_bit, and the registers that a synchronized flag or pointer qualifies, or that read static settings.
# The exceptions start at registers, so that port paths into the same pins keep their checks.
set core_registers [all_registers -clock CLK_CORE -cells]
set flash_registers [all_registers -clock CLK_FL -cells]
set core_syncs [get_cells -filter {full_name =~ *sync*.stage?0?*} $core_registers]
set core_captures [concat [get_pins -of_objects $core_syncs -filter {name == D}] \
    [get_pins {status_entry*/D status_code*/D}]]
set flash_syncs [get_cells -filter {full_name =~ *sync*.stage?0?*} $flash_registers]
set flash_captures [concat [get_pins -of_objects $flash_syncs -filter {name == D}] \
    [get_pins {u_channel_flash.half_entry*/D u_channel_flash.half_lpn*/D u_channel_flash.half_die*/D}] \
    [get_pins {u_channel_flash.half_block*/D u_channel_flash.half_cancel*/D u_channel_flash.half_crc*/D}] \
    [get_pins {u_channel_flash.u_sequencer.poll_wait*/D u_channel_flash.u_sequencer.expired*/D}]]

# one core period from the CLK_FL registers into the CLK_CORE captures, as in the functional mode
set_max_delay 10.0 -ignore_clock_latency -from $flash_registers -to $core_captures
# no hold check from the CLK_FL registers at the D pins of the CLK_CORE captures, which shift never loads
set_false_path -hold -from $flash_registers -to $core_captures
# one core period from the CLK_CORE registers into the CLK_FL captures, as in the functional mode
set_max_delay 10.0 -ignore_clock_latency -from $core_registers -to $flash_captures
# no hold check from the CLK_CORE registers at the D pins of the CLK_FL captures, which shift never loads
set_false_path -hold -from $core_registers -to $flash_captures
