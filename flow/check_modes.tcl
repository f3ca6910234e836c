source flow/common.tcl
set mode $::env(MODE)
load_stage place slow
source $platform/setRC.tcl
read_constraints $mode
estimate_parasitics -placement
check_constrained $out/place.$mode.constrained.rpt

set report [open $out/place.$mode.rpt w]
puts $report "design $design, corner slow_1p08V_125C, mode $mode"
puts $report [format "setup_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report
