# The flow times the hold of the crossings between CLK_CORE and CLK_FL too, as the shift mode does with every
# clock from one source, when it sets ::flow_hold_crossings, so the hold false paths of the constraints are taken
# back. The shift mode also times the resets' release against CLK_CORE, through the synchronizer bypass to every
# flop, and the flow repairs only this mode, so the resets get the shift mode's bounds here. unset_path_exceptions
# is silent where it matches nothing, so each one names exactly the -from and -to of its set_false_path in the
# constraints.
if {[info exists ::flow_hold_crossings]} {
    unset_path_exceptions -hold -from [get_clocks CLK_CORE] -to [get_clocks CLK_FL]
    unset_path_exceptions -hold -from [get_clocks CLK_FL] -to [get_clocks CLK_CORE]
    set resets [get_ports {rst_core_n rst_fl_n}]
    unset_path_exceptions -hold -from $resets
    set_input_delay {*}$core -max 0.0 $resets
    set_input_delay {*}$core -min 0.0 $resets
}
