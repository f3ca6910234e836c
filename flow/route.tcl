source flow/common.tcl
source flow/scan.tcl
set_thread_count $::env(THREADS)
load_corners cts
set ::clock_tree_built 1
read_constraints func
free_scan_enable
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_dont_use $dont_use

# Vertical tracks are scarce beside the partition's staging halves, which block Metal2 to Metal4, so the
# vertical layers keep most of their capacity. The top has no such halves, and its reserve on Metal3 filled the
# band below the keep-out's west end in the global route, which took 25 nets of release 1.2 round the keep-out
# (Detours round the keep-out, a run record).
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 [expr {$design eq "bbm_top" ? 0.2 : 0.35}]
set_global_routing_layer_adjustment Metal4 0.0
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_report_file $out/route.congestion.rpt -congestion_iterations 30 -allow_congestion -verbose
estimate_parasitics -global_routing

# repair against the routed estimate, then the antennas
repair_design
repair_timing -setup -setup_margin 0.03 -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $out/route.congestion.rpt -allow_congestion
# Diodes only: the jumpers that repair would add otherwise lift wires into the upper layers where the staging
# halves leave little room, and overflowed global routing there
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20 -diode_only -allow_congestion
check_placement -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -scenes slow -format full_clock_expanded > $out/groute.timing.rpt
report_checks -path_delay min -group_path_count 5 -scenes fast -format full_clock_expanded >> $out/groute.timing.rpt
report_worst_slack -max > $out/groute.rpt
report_worst_slack -min >> $out/groute.rpt
write_stage groute

# filler before detailed routing, which then routes around it
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $out/route.drc.rpt -droute_end_iter 64 -verbose 1
check_antennas -report_file $out/route.antenna.rpt
write_stage route
