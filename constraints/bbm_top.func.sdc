# clocks
create_clock -name CLK_CORE -period 10.0 [get_ports clk_core]
create_clock -name CLK_FL -period 10.0 [get_ports clk_fl]
create_clock -name PCLK -period 40.0 [get_ports pclk]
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

# CLK_CORE, save DMA
set core [at_mean_arrival CLK_CORE]
set dma_inputs [get_ports -filter "direction == input" dma_*]
set dma_outputs [get_ports -filter "direction == output" dma_*]
set_input_delay {*}$core -max 4.0 $dma_inputs
set_input_delay {*}$core -min 0.0 $dma_inputs
set_output_delay {*}$core -max 4.0 $dma_outputs
set_output_delay {*}$core -min 0.0 $dma_outputs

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

# Scan chains, timed in this mode too so that no port is left open, each port against its chain's clock. The
# flow stitches the top's chains 0 to 14 on CLK_CORE and 15 on PCLK, and of each partition's sixteen, from
# port 16 on, the first eleven on CLK_CORE and the last five on CLK_FL.
set chain_clocks [dict create CLK_CORE $core CLK_FL $flash PCLK $apb]
for {set chain 0} {$chain < 80} {incr chain} {
    if {$chain < 16} {
        set name [expr {$chain < 15 ? "CLK_CORE" : "PCLK"}]
    } else {
        set name [expr {($chain - 16) % 16 < 11 ? "CLK_CORE" : "CLK_FL"}]
    }
    set clock [dict get $chain_clocks $name]
    set_input_delay {*}$clock -max 4.0 [get_ports scan_in\[$chain\]]
    set_input_delay {*}$clock -min 0.0 [get_ports scan_in\[$chain\]]
    set_output_delay {*}$clock -max 4.0 [get_ports scan_out\[$chain\]]
    set_output_delay {*}$clock -min 0.0 [get_ports scan_out\[$chain\]]
}

# The resets are asynchronous and released through synchronizers at both levels, so only their wire is
# bounded: one core period from the port to every synchronizer and partition pin, and no hold check.
set resets [get_ports {rst_core_n rst_fl_n presetn}]
set_max_delay 10.0 -ignore_clock_latency -from $resets
# no hold check from the asynchronous resets
set_false_path -hold -from $resets

# PCLK and CLK_CORE are asynchronous. The APB request and acknowledge toggles are each caught by a synchronizer,
# and the address and data that they carry are held until the toggle has crossed, so each path is held to one
# core period and has no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks PCLK] -to [get_clocks CLK_CORE]
# one core period from CLK_CORE to PCLK
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks CLK_CORE] -to [get_clocks PCLK]
# no hold check from PCLK to CLK_CORE
set_false_path -hold -from [get_clocks PCLK] -to [get_clocks CLK_CORE]
# no hold check from CLK_CORE to PCLK
set_false_path -hold -from [get_clocks CLK_CORE] -to [get_clocks PCLK]
