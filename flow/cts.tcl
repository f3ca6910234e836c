source flow/common.tcl
source flow/scan.tcl
load_corners place
read_constraints func
free_scan_enable
source $platform/setRC.tcl
set_dont_use $dont_use
estimate_parasitics -placement

# Each partition's regional gate sits at the partition's clk_core pin, so that the gate drives a short net and
# not the wire from the clock controller
proc place_partition_gates {} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
            continue
        }
        set net [[$inst findITerm GCLK] getNet]
        foreach iterm [$net getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq "bbm_channel"} {
                lassign [box_microns [$iterm getBBox]] x0 y0 x1 y1
                set dbu [$block getDbUnitsPerMicron]
                $inst setLocation [expr {round(($x0 + $x1) / 2 * $dbu)}] [expr {round(($y1 + 12.0) * $dbu)}]
                $inst setPlacementStatus PLACED
                incr moved
            }
        }
    }
    puts "clock: $moved partition gates placed at their partitions' clock pins"
}

# The top's CLK_CORE trunk is placed by hand, and the tree builder makes only the trees below it
set tree_nets {}
if {$design eq "bbm_top"} {
    source $partition_views/bbm_channel_slow.latency.tcl
    place_partition_gates
    source flow/bbm_top/trunk.tcl
    set map_sinks {}
    foreach iterm [[$block findNet gclk_map] getITerms] {
        if {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
            lappend map_sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    set ungated_sinks [lmap iterm $ungated { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    detailed_placement
    set tree_nets [list -clk_nets [list trunk_ungated_clk gclk_map pclk]]
}

# Liberty's fanout limit of 8 binds the tree as well, so leaves are clustered by eight. At the partition's
# density eight flops take about 60 um across, and a 60 um limit left 6.4 sinks a cluster; at 100 um the
# clusters fill and the partition's CLK_CORE tree needs 349 buffers instead of 415. A buf_16 drives 200 um of
# wire with a few ps of wire delay, so wire buffers every 200 um make the tree three levels shallower. The
# top's map and ungated trees span 3 mm, and buffers every 400 um, as on the trunk, take 0.3 ns out of the
# map branch, to which every other branch is delayed.
set wire_step [expr {$design eq "bbm_top" ? 400 : 200}]
clock_tree_synthesis -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -root_buf sg13g2_buf_16 \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
    -distance_between_buffers $wire_step -balance_levels -repair_clock_nets -dont_use_dummy_load {*}$tree_nets
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# the ungated and map branches delayed to the partitions' registers
if {$design eq "bbm_top"} {
    split_clock_fanout
    detailed_placement
    set ungated_pins [register_pins $ungated_sinks]
    set map_pins [register_pins $map_sinks]
    if {[llength $ungated_pins] != [llength $ungated_sinks] || [llength $map_pins] != [llength $map_sinks]} {
        fail "clock: branch registers lost across the tree builder"
    }
    balance_branch ungated trunk_ungated_clk $ungated_pins
    balance_branch map gclk_map $map_pins
    foreach index {0 1 2 3 4} {
        set pin [get_pins u_clock_ctrl.g_gate\\\[$index\\\].u_gate.u_cell/CLK]
        puts [format "clock: gate %d CLK at %.3f ns" $index [get_property $pin arrival_max_rise]]
    }
}

# port budgets count from the built tree's mean arrival from here on
set ::clock_tree_built 1
read_constraints func
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew > $out/cts.skew.rpt

# setup at the slow corner, then hold at both
repair_design
repair_timing -setup -setup_margin 0.3 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_stage cts

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -scenes slow > $out/cts.timing.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -scenes fast >> $out/cts.timing.rpt
set report [open $out/cts.rpt w]
puts $report "design $design, mode func, propagated clocks, placement parasitics, slow and fast corners"
puts $report [format "cells %d" [llength [[ord::get_db_block] getInsts]]]
close $report
report_worst_slack -max >> $out/cts.rpt
report_worst_slack -min >> $out/cts.rpt
report_tns >> $out/cts.rpt
puts [read [open $out/cts.rpt]]
