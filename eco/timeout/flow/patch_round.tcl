# One repair round of the functional patch: the flow's ECO round, with the start cells held in every detailed
# placement and no start buffer removed
source flow/common.tcl
source flow/patch_lock.tcl
source flow/eco.tcl
