# CLK_FL, flash PHY of every channel
# The PHY ports count from the partitions' CLK_FL registers wherever the partitions' views are read with a built
# tree, as in the functional mode.
if {$::partition_views ne "" && [info exists ::clock_tree_built] && $::clock_tree_built} {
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
