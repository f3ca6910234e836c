source flow/common.tcl
source flow/scan.tcl
source flow/spares.tcl
load_stage floorplan slow
read_constraints func
source $platform/setRC.tcl
set_dont_use $dont_use

free_scan_enable

swap_scan_flops

# Liberty gives the tie outputs no limits of their own, so the library's defaults bind: fanout 8 and 0.3 pF.
# Pins are taken west to east in bands 50 um high, and a tie serves up to eight of them within 100 um, so its
# net spans at most 100 x 50 um. Eight RESET_B pins (4.8 fF each) and a spine with a branch to every pin, about
# 500 um at 0.17 fF/um, make 0.13 pF at most. The net's metal stays under the kit's gate-only antenna ratio of
# 200 (eight pins of 0.33 um2) without the tie's own diffusion, and a constant net is timed by no path.
proc share_tie_cells {master port} {
    set block [ord::get_db_block]
    set band 50.0
    set reach 100.0
    set loads {}
    set old {}
    foreach inst [instances_of $master] {
        set net [[$inst findITerm $port] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [box_microns [$iterm getBBox]] x0 y0 x1 y1
                set x [expr {($x0 + $x1) / 2}]
                set y [expr {($y0 + $y1) / 2}]
                lappend loads [list [expr {int(floor($y / $band))}] $x $y $iterm]
            }
        }
        lappend old $inst $net
    }
    foreach {inst net} $old {
        foreach iterm [$net getITerms] {
            $iterm disconnect
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }

    set groups {}
    set group {}
    foreach load [lsort -integer -index 0 [lsort -real -index 1 $loads]] {
        lassign $load row x
        if {[llength $group] && ([llength $group] == 8 || $row != [lindex $group 0 0] \
                || $x - [lindex $group 0 1] > $reach)} {
            lappend groups $group
            set group {}
        }
        lappend group $load
    }
    if {[llength $group]} {
        lappend groups $group
    }

    set cell [[ord::get_db] findMaster $master]
    set dbu [$block getDbUnitsPerMicron]
    set index 0
    foreach group $groups {
        # the net is named apart from its cell, since a parasitics file writes a net's nodes as net:N, which
        # a reader takes for a pin of a cell of the same name
        set name [expr {$master eq "sg13g2_tiehi" ? "tie_high" : "tie_low"}]_$index
        set net [odb::dbNet_create $block ${name}_net]
        set tie [odb::dbInst_create $block $cell $name]
        [$tie findITerm $port] connect $net
        set sx 0.0
        set sy 0.0
        foreach load $group {
            lassign $load row x y iterm
            $iterm connect $net
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set count [llength $group]
        $tie setLocation [expr {round($sx / $count * $dbu)}] [expr {round($sy / $count * $dbu)}]
        $tie setPlacementStatus PLACED
        incr index
    }
    puts "place: [expr {[llength $old] / 2}] $master cells shared as $index, for [llength $loads] pins"
}

# a tie cell beside every tied pin for placement, in place of one cell with a net across the block
repair_tie_fanout -max_fanout 8 sg13g2_tielo/L_LO
repair_tie_fanout -max_fanout 8 sg13g2_tiehi/L_HI

global_placement -density $::env(PLACE_DENSITY) -timing_driven -routability_driven -pad_left 1 -pad_right 1
stitch_chains $out/scan.chains

# spare clusters among the flops, their inputs tied low until the tie cells are shared
insert_spares 100.0 120.0

# repair_tie_fanout leaves one tie cell on every pin whatever its fanout limit, so once the pins are placed
# their ties are shared (share_tie_cells)
share_tie_cells sg13g2_tiehi L_HI
share_tie_cells sg13g2_tielo L_LO
hold_spares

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
