source flow/common.tcl
source flow/scan.tcl
set_thread_count $::env(THREADS)
load_corners route
set ::clock_tree_built 1
read_constraints func
free_scan_enable
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# setup and hold against the extracted wires, with the nets of every new, resized or moved cell routed again
foreach corner {slow fast} {
    read_spef -corner $corner $out/route.spef
}
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental
# the margins cover sign-off's maximum RC at the slow corner against the nominal rules here
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin 0.6 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        incr changed
    }
}
global_route -end_incremental -allow_congestion
filler_placement $fillers
global_connect
detailed_route -output_drc $out/eco.drc.rpt -droute_end_iter 64 -verbose 1
puts "eco: $changed cells added, resized or moved for timing"


# antennas that routing and the timing repair left, mended by diodes on the routed wires, a few rounds at most
set violations [check_antennas]
for {set round 0} {$violations && $round < 3} {incr round} {
    puts "eco: round $round, $violations antenna violations"
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    detailed_placement
    filler_placement $fillers
    global_connect
    detailed_route -output_drc $out/eco.drc.rpt -droute_end_iter 64 -verbose 1
    set violations [check_antennas]
}

set violations [check_antennas -report_file $out/eco.antenna.rpt]
puts "eco: $violations antenna violations left"
write_stage eco
