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

# antennas that detailed routing left, mended by diodes on the routed wires, a few rounds at most
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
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
check_antennas -report_file $out/eco.antenna.rpt
puts "eco: $violations antenna violations left"
write_stage eco
