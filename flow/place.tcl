source flow/common.tcl
source flow/scan.tcl
load_stage floorplan slow
read_constraints func
source $platform/setRC.tcl
set_dont_use $dont_use

free_scan_enable

swap_scan_flops

# tie cells of eight loads each beside their pins, in place of one cell with a net across the block
repair_tie_fanout -max_fanout 8 sg13g2_tielo/L_LO
repair_tie_fanout -max_fanout 8 sg13g2_tiehi/L_HI

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven -pad_left 1 -pad_right 1
stitch_chains $out/scan.chains

# every switching port gets its own buffer at the pin
buffer_ports
estimate_parasitics -placement

# slew, capacitance and fanout at the slow corner, then legal rows
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

hold_scan_enable
check_constrained $out/place.constrained.rpt
write_stage place
write_verilog $out/place.v

# timing at the slow corner
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $out/place.timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $out/place.timing.rpt
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
lassign [box_microns [$block getCoreArea]] x0 y0 x1 y1
set free_area [expr {($x1 - $x0) * ($y1 - $y0) - $macro_area}]

set report [open $out/place.rpt w]
puts $report "design $design, corner slow_1p08V_125C, mode func"
puts $report [format "cells %d" $cells]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "macro_area_um2 %.0f" $macro_area]
puts $report [format "utilization_pct %.1f (cells over core less macros)" [expr {100.0 * $cell_area / $free_area}]]
puts $report [format "setup_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report
puts [read [open $out/place.rpt]]
