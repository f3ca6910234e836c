source flow/common.tcl
source flow/scan.tcl

# Global routing of a tree database with the routing stage's layers and adjustments, for judging a floorplan
# before detailed routing. Writes the congestion report, the routing heatmap and the figures into TRIAL. The
# heatmap is filled only in a session with the GUI, so this runs as openroad -gui with QT_QPA_PLATFORM=offscreen.
set trial $::env(TRIAL)
file mkdir $trial
set_thread_count $::env(THREADS)
load_corners cts
set ::clock_tree_built 1
read_constraints func
free_scan_enable
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.15
set iterations [expr {[info exists ::env(ITERATIONS)] ? $::env(ITERATIONS) : 30}]
tee -file $trial/groute.log [list global_route -congestion_report_file $trial/congestion.rpt \
    -congestion_iterations $iterations -allow_congestion -verbose]
estimate_parasitics -global_routing
gui::dump_heatmap Routing $trial/routing_heatmap.csv

# outlines for the picture: die, macros and the keep-out
set block [ord::get_db_block]
set shapes [open $trial/outlines.txt w]
puts $shapes "die [box_microns [$block getDieArea]]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $shapes "macro [box_microns [$inst getBBox]]"
    }
}
foreach obstruction [$block getObstructions] {
    puts $shapes "keepout [box_microns [$obstruction getBBox]]"
}
close $shapes

set report [open $trial/trial.rpt w]
puts $report "design $design, global routing of the tree stage, slow corner for setup, fast for hold"
puts $report [format "setup_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# clock wire by branch, an estimate from the global routing guides
set lengths [dict create trunk 0.0 map 0.0 partition_gates 0.0 ungated 0.0 clk_fl 0.0]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set name [$net getName]
    if {[string match trunk_ungated* $name] || [string match *ungated_clk* $name]} {
        set branch ungated
    } elseif {[string match trunk* $name]} {
        set branch trunk
    } elseif {[string match *gclk_map* $name] || [string match gate_drive4* $name]} {
        set branch map
    } elseif {[string match fl_* $name]} {
        set branch clk_fl
    } elseif {[string match gate_drive* $name] || [string match delay_partition* $name] || \
            [string match *g_gate* $name]} {
        set branch partition_gates
    } else {
        continue
    }
    set length 0.0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {$length + [microns [expr {max([$box dx], [$box dy])}]]}]
    }
    dict set lengths $branch [expr {[dict get $lengths $branch] + $length}]
}
dict for {branch length} $lengths {
    puts $report [format "clock_guides_um %s %.0f" $branch $length]
}
if {$design eq "bbm_top"} {
    foreach index {0 1 2 3 4} {
        set pin [get_pins u_clock_ctrl.g_gate\\\[$index\\\].u_gate.u_cell/CLK]
        puts $report [format "gate %d CLK arrival_ns %.3f" $index [get_property $pin arrival_max_rise]]
    }
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $trial/setup.rpt

# with REPAIR=1, the routing stage's repair against the routed estimate, then setup and hold again
if {[info exists ::env(REPAIR)] && $::env(REPAIR)} {
    set_dont_use $dont_use
    repair_design
    repair_timing -setup -setup_margin 0.03 -repair_tns 100
    repair_timing -hold -hold_margin 0.05
    puts $report [format "repaired setup_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $report [format "repaired setup_tns_ns %.3f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $report [format "repaired hold_wns_ns %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    puts $report [format "repaired cells %d" [llength [$block getInsts]]]
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $trial/setup_repaired.rpt
}
close $report
write_guides $trial/route.guide
puts [read [open $trial/trial.rpt]]
exit
