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
# The top's own registers are about a third of the block's CLK_CORE registers, and the chip's tree is balanced to
# the mean of all of them. Where the flow reads the partitions' timing views, the mean above leaves their
# registers out, so the flow counts every CLK_CORE budget from that mean and from the mean of both levels'
# registers (a partition's from its clk_core pin plus the latency and register count that the view stage writes):
# the later for setup and the earlier for hold, at either corner.
set core_early 0.0
set core_late 0.0
if {[info exists ::env(PARTITION_VIEWS)] && [info exists ::clock_tree_built] && $::clock_tree_built} {
    lassign [::clock_arrival::measure CLK_CORE] name pins means
    set core_pin [lindex $core end]
    set core_arrival [::clock_arrival::at_vertex [lindex [$core_pin vertices] 0] rise]
    foreach corner [dict keys $means] {
        source $::env(PARTITION_VIEWS)/bbm_channel_[expr {$corner in {slow typ fast} ? $corner : $::env(CORNER)}].latency.tcl
        set count [dict size $pins]
        set total [expr {[dict get $means $corner] * $count}]
        for {set channel 0} {$channel < 4} {incr channel} {
            set pin [get_pins u_chan$channel/clk_core]
            set arrival [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] CLK_CORE $corner]
            set total [expr {$total + $block_registers(CLK_CORE) * ($arrival + $block_latency(CLK_CORE) * 1e-9)}]
            incr count $block_registers(CLK_CORE)
        }
        set offset [expr {($total / $count - [dict get $core_arrival CLK_CORE $corner]) * 1e9}]
        set core_early [expr {min($core_early, $offset)}]
        set core_late [expr {max($core_late, $offset)}]
    }
    puts [format "CLK_CORE budgets: early %.3f ns, late %.3f ns from %s" $core_early $core_late [get_full_name $core_pin]]
}
set dma_inputs [get_ports -filter "direction == input" dma_*]
set dma_outputs [get_ports -filter "direction == output" dma_*]
set_input_delay {*}$core -max [expr {4.0 + $core_late}] $dma_inputs
set_input_delay {*}$core -min [expr {0.0 + $core_early}] $dma_inputs
set_output_delay {*}$core -max [expr {4.0 - $core_early}] $dma_outputs
set_output_delay {*}$core -min [expr {0.0 - $core_late}] $dma_outputs

# CLK_FL, flash PHY of every channel
# Every CLK_FL register sits inside a partition, so at_mean_arrival gives the ideal edge here. The PHY's
# registers are clocked through the chip's clock tree, balanced to the partitions' CLK_FL registers, so the flow,
# which reads the partitions' timing views (PARTITION_VIEWS), counts these ports from those registers: the clock
# at the partition's clk_fl pin plus the mean register latency inside it, which the view stage writes for each
# corner. A session holds both corners, so the late bound takes the slow corner's latency and the early bound the
# fast one's. The scan ports are driven by the tester from the clock at the port and keep the ideal edge.
set flash [at_mean_arrival CLK_FL]
set flash_late 0.0
set flash_early 0.0
if {[info exists ::env(PARTITION_VIEWS)] && [info exists ::clock_tree_built] && $::clock_tree_built} {
    source $::env(PARTITION_VIEWS)/bbm_channel_slow.latency.tcl
    set flash_late $block_latency(CLK_FL)
    source $::env(PARTITION_VIEWS)/bbm_channel_fast.latency.tcl
    set flash_early $block_latency(CLK_FL)
}
proc flash_reference {channel} {
    if {$::flash_late == 0.0} {
        return $::flash
    }
    return [list -clock CLK_FL -reference_pin [get_pins u_chan$channel/clk_fl]]
}
for {set channel 0} {$channel < 4} {incr channel} {
    set reference [flash_reference $channel]
    set phy_inputs [get_ports -filter "direction == input" phy${channel}_*]
    set phy_outputs [get_ports -filter "direction == output" phy${channel}_*]
    set_input_delay {*}$reference -max [expr {4.0 + $flash_late}] $phy_inputs
    set_input_delay {*}$reference -min [expr {0.0 + $flash_early}] $phy_inputs
    set_output_delay {*}$reference -max [expr {4.5 - $flash_late}] $phy_outputs
    set_output_delay {*}$reference -min [expr {0.0 - $flash_early}] $phy_outputs
}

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
    lassign [expr {$name eq "CLK_CORE" ? [list $core_early $core_late] : {0.0 0.0}}] early late
    set_input_delay {*}$clock -max [expr {4.0 + $late}] [get_ports scan_in\[$chain\]]
    set_input_delay {*}$clock -min [expr {0.0 + $early}] [get_ports scan_in\[$chain\]]
    set_output_delay {*}$clock -max [expr {4.0 - $early}] [get_ports scan_out\[$chain\]]
    set_output_delay {*}$clock -min [expr {0.0 - $late}] [get_ports scan_out\[$chain\]]
}

# The resets are asynchronous and released through synchronizers at both levels, so only their wire is
# bounded: one core period from the port to every synchronizer and partition pin, and no hold check.
set resets [get_ports {rst_core_n rst_fl_n presetn}]
set_max_delay 10.0 -ignore_clock_latency -from $resets
if {![info exists ::flow_hold_crossings]} {
    # no hold check from the asynchronous resets
    set_false_path -hold -from $resets
} else {
    # The shift mode times the resets' release against CLK_CORE, and the flow repairs only this mode, so here
    # the flow gives them the shift mode's early bound.
    set_input_delay {*}$core -max 0.0 $resets
    set_input_delay {*}$core -min [expr {0.0 + $core_early}] $resets
}

# PCLK and CLK_CORE are asynchronous. The APB request and acknowledge toggles are each caught by a synchronizer,
# and the address and data that they carry are held until the toggle has crossed, so each path is held to one
# core period and has no hold check.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks PCLK] -to [get_clocks CLK_CORE]
# one core period from CLK_CORE to PCLK
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks CLK_CORE] -to [get_clocks PCLK]

# The flow times these paths' hold too, as the shift mode does with every clock from one source, when it
# sets ::flow_hold_crossings.
if {![info exists ::flow_hold_crossings]} {
    # no hold check from PCLK to CLK_CORE
    set_false_path -hold -from [get_clocks PCLK] -to [get_clocks CLK_CORE]
    # no hold check from CLK_CORE to PCLK
    set_false_path -hold -from [get_clocks CLK_CORE] -to [get_clocks PCLK]
}

