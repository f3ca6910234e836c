# The flow times the hold of the crossings between CLK_CORE and CLK_FL too, as the shift mode does with every
# clock from one source, when it sets ::flow_hold_crossings, so the hold false paths of the constraints are taken
# back. unset_path_exceptions is silent where it matches nothing, so each one names exactly the -from and -to of
# its set_false_path in the constraints.
if {[info exists ::flow_hold_crossings]} {
    unset_path_exceptions -hold -from [get_clocks CLK_CORE] -to [get_clocks CLK_FL]
    unset_path_exceptions -hold -from [get_clocks CLK_FL] -to [get_clocks CLK_CORE]
}
