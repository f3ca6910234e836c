source flow/common.tcl
source flow/scan.tcl
source flow/parasitics.tcl
load_corners eco

# the database and DEF go out first, since extraction drops the router's patches
write_stage final
write_def $out/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/final.v

# parasitics from the routed wires at each corner, as sign-off extracts them
extract_corners $out/final
read_constraints_on_spefs $out/final

report_checks -path_delay max -group_path_count 10 -scenes slow -format full_clock_expanded > $out/final.timing.rpt
report_checks -path_delay min -group_path_count 10 -scenes fast -format full_clock_expanded >> $out/final.timing.rpt
set report [open $out/final.rpt w]
puts $report "design $design, mode func with scan_en free, propagated clocks, parasitics extracted as sign-off does"
close $report
report_worst_slack -max >> $out/final.rpt
report_worst_slack -min >> $out/final.rpt
report_tns >> $out/final.rpt
