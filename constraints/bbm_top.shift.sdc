# Every clock comes from one 40 ns tester source in phase, so in this mode the clocks are synchronous and the
# paths between them are timed as they stand.
create_clock -name CLK_CORE -period 40.0 [get_ports clk_core]
create_clock -name CLK_FL -period 40.0 [get_ports clk_fl]
create_clock -name PCLK -period 40.0 [get_ports pclk]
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

# CLK_CORE, save DMA
set core [at_mean_arrival CLK_CORE]
set dma_inputs [get_ports -filter "direction == input" dma_*]
set dma_outputs [get_ports -filter "direction == output" dma_*]
set_input_delay {*}$core -max 4.0 $dma_inputs
set_input_delay {*}$core -min 0.0 $dma_inputs
set_output_delay {*}$core -max 4.0 $dma_outputs
set_output_delay {*}$core -min 0.0 $dma_outputs

# CLK_CORE, resets, which the tester drives like any other input while test_mode bypasses the synchronizers
set_input_delay {*}$core -max 10.0 [get_ports {rst_core_n rst_fl_n presetn}]
set_input_delay {*}$core -min 0.0 [get_ports {rst_core_n rst_fl_n presetn}]

# CLK_FL, flash PHY of every channel
# Every CLK_FL register sits inside a partition, so at_mean_arrival gives the ideal edge here.
set flash [at_mean_arrival CLK_FL]
set phy_inputs [get_ports -filter "direction == input" phy?_*]
set phy_outputs [get_ports -filter "direction == output" phy?_*]
set_input_delay {*}$flash -max 4.0 $phy_inputs
set_input_delay {*}$flash -min 0.0 $phy_inputs
set_output_delay {*}$flash -max 4.5 $phy_outputs
set_output_delay {*}$flash -min 0.0 $phy_outputs

# PCLK, configuration
set apb [at_mean_arrival PCLK]
set apb_inputs [get_ports -filter "direction == input" apb_*]
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_input_delay {*}$apb -max 18.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 18.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Scan chains, each port against its chain's clock, as in the functional mode. The flow stitches the top's
# chains 0 to 14 on CLK_CORE and 15 on PCLK, and of each partition's sixteen, from port 16 on, the first eleven
# on CLK_CORE and the last five on CLK_FL.
set chain_clocks [dict create CLK_CORE $core CLK_FL $flash PCLK $apb]
for {set chain 0} {$chain < 80} {incr chain} {
    if {$chain < 16} {
        set name [expr {$chain < 15 ? "CLK_CORE" : "PCLK"}]
    } else {
        set name [expr {($chain - 16) % 16 < 11 ? "CLK_CORE" : "CLK_FL"}]
    }
    set clock [dict get $chain_clocks $name]
    set_input_delay {*}$clock -max 10.0 [get_ports scan_in\[$chain\]]
    set_input_delay {*}$clock -min 0.0 [get_ports scan_in\[$chain\]]
    set_output_delay {*}$clock -max 10.0 [get_ports scan_out\[$chain\]]
    set_output_delay {*}$clock -min 0.0 [get_ports scan_out\[$chain\]]
}

# Crossings between PCLK and CLK_CORE. With scan_en high every scan flop loads SCD, so in this mode no
# crossing's capture register loads its D input. The paths into those D pins keep their functional form, and
# the SCD pins of the same flops stay timed, since the chains pass there. The captures are the first stage of
# each APB sync_bit, and the registers that the synchronized request or acknowledge qualifies. The partitions'
# crossings stand in their own constraints. The exceptions start at registers, so that port paths into the
# same pins keep their checks.
set core_registers [all_registers -clock CLK_CORE -cells]
set apb_registers [all_registers -clock PCLK -cells]
set core_syncs [get_cells -filter {full_name =~ u_apb_regs.*sync*.stage?0?*} $core_registers]
set core_captures [concat [get_pins -of_objects $core_syncs -filter {name == D}] \
    [get_pins {reg_addr*/D cfg_addr*/D cfg_wdata*/D cfg_write$*/D}]]
set apb_syncs [get_cells -filter {full_name =~ u_apb_regs.*sync*.stage?0?*} $apb_registers]
set apb_captures [concat [get_pins -of_objects $apb_syncs -filter {name == D}] \
    [get_pins {apb_prdata*/D apb_pslverr$*/D}]]

# one core period from the PCLK registers into the CLK_CORE captures, as in the functional mode
set_max_delay 10.0 -ignore_clock_latency -from $apb_registers -to $core_captures
# no hold check from the PCLK registers at the D pins of the CLK_CORE captures, which shift never loads
set_false_path -hold -from $apb_registers -to $core_captures
# one core period from the CLK_CORE registers into the PCLK captures, as in the functional mode
set_max_delay 10.0 -ignore_clock_latency -from $core_registers -to $apb_captures
# no hold check from the CLK_CORE registers at the D pins of the PCLK captures, which shift never loads
set_false_path -hold -from $core_registers -to $apb_captures
