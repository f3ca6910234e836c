# offsets only on the partitions' views with a built tree
set views_read [expr {$::partition_views ne "" && [info exists ::clock_tree_built] && $::clock_tree_built}]

# CLK_CORE, save DMA and scan chains
# The top's own registers are about a third of the block's CLK_CORE registers, and the chip's tree is balanced to
# the mean of all of them. Where the flow reads the partitions' timing views, at_mean_arrival leaves their
# registers out, so the flow counts every CLK_CORE budget from that mean and from the mean of both levels'
# registers (a partition's from its clk_core pin plus the latency and register count that the view stage writes):
# the later for setup and the earlier for hold, at either corner.
set core_early 0.0
set core_late 0.0
if {$views_read} {
    lassign [::clock_arrival::measure CLK_CORE] name pins means
    set core_pin [lindex $core end]
    set core_arrival [::clock_arrival::at_vertex [lindex [$core_pin vertices] 0] rise]
    foreach corner [dict keys $means] {
        source $::partition_views/bbm_channel_[expr {$corner in {slow typ fast} ? $corner : $::env(CORNER)}].latency.tcl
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

    set_input_delay {*}$core -max [expr {4.0 + $core_late}] $dma_inputs
    set_input_delay {*}$core -min [expr {0.0 + $core_early}] $dma_inputs
    set_output_delay {*}$core -max [expr {4.0 - $core_early}] $dma_outputs
    set_output_delay {*}$core -min [expr {0.0 - $core_late}] $dma_outputs

    # chains 0 to 14 and the first eleven of each partition's sixteen
    for {set chain 0} {$chain < 80} {incr chain} {
        if {$chain < 16 ? $chain == 15 : ($chain - 16) % 16 >= 11} {
            continue
        }
        set_input_delay {*}$core -max [expr {4.0 + $core_late}] [get_ports scan_in\[$chain\]]
        set_input_delay {*}$core -min [expr {0.0 + $core_early}] [get_ports scan_in\[$chain\]]
        set_output_delay {*}$core -max [expr {4.0 - $core_early}] [get_ports scan_out\[$chain\]]
        set_output_delay {*}$core -min [expr {0.0 - $core_late}] [get_ports scan_out\[$chain\]]
    }
}

# CLK_FL, flash PHY of every channel
# The PHY's registers are clocked through the chip's clock tree, balanced to the partitions' CLK_FL registers, so
# where the flow reads the partitions' timing views it counts these ports from those registers: the clock at the
# partition's clk_fl pin plus the mean register latency inside it, which the view stage writes for each corner.
# A session holds both corners, so the late bound takes the slow corner's latency and the early bound the fast
# one's. The CLK_FL scan ports keep the constraints' ideal edge, since the top has no CLK_FL register of its own
# and the tester changes a scan input from its chain clock's mean arrival (Integration, Port budgets).
if {$views_read} {
    source $::partition_views/bbm_channel_slow.latency.tcl
    set flash_late $block_latency(CLK_FL)
    source $::partition_views/bbm_channel_fast.latency.tcl
    set flash_early $block_latency(CLK_FL)
    for {set channel 0} {$channel < 4} {incr channel} {
        set reference $flash
        if {$flash_late != 0.0} {
            set reference [list -clock CLK_FL -reference_pin [get_pins u_chan$channel/clk_fl]]
        }
        set phy_inputs [get_ports -filter "direction == input" phy${channel}_*]
        set phy_outputs [get_ports -filter "direction == output" phy${channel}_*]
        set_input_delay {*}$reference -max [expr {4.0 + $flash_late}] $phy_inputs
        set_input_delay {*}$reference -min [expr {0.0 + $flash_early}] $phy_inputs
        set_output_delay {*}$reference -max [expr {4.5 - $flash_late}] $phy_outputs
        set_output_delay {*}$reference -min [expr {0.0 - $flash_early}] $phy_outputs
    }
}

# Under ::flow_hold_crossings the flow times the hold of the resets and of both APB crossing directions, as the
# shift mode does with every clock from one source, and the hold false paths of the constraints are taken back.
# The shift mode times the resets' release against CLK_CORE, and the flow repairs only this mode, so here the
# resets get the shift mode's early bound. unset_path_exceptions is silent where it matches nothing, so each one
# names exactly the -from and -to of its set_false_path in the constraints.
if {[info exists ::flow_hold_crossings]} {
    unset_path_exceptions -hold -from $resets
    set_input_delay {*}$core -max 0.0 $resets
    set_input_delay {*}$core -min [expr {0.0 + $core_early}] $resets
    unset_path_exceptions -hold -from [get_clocks PCLK] -to [get_clocks CLK_CORE]
    unset_path_exceptions -hold -from [get_clocks CLK_CORE] -to [get_clocks PCLK]
}
