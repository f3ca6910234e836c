source flow/common.tcl
source flow/scan.tcl
load_corners eco
set ::clock_tree_built 1
read_constraints func
free_scan_enable
set_propagated_clock [all_clocks]

# the database and DEF go out first, since extraction drops the router's patches
write_stage final
write_def $out/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/final.v

# parasitics from the routed wires, by the flow's extraction rules
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
# One set of rules, so both corners' files hold the same nominal parasitics; sign-off extracts its own.
write_spef $out/final.slow.spef
file copy -force $out/final.slow.spef $out/final.fast.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/final.$corner.spef
}

report_checks -path_delay max -group_path_count 10 -scenes slow -format full_clock_expanded > $out/final.timing.rpt
report_checks -path_delay min -group_path_count 10 -scenes fast -format full_clock_expanded >> $out/final.timing.rpt
set report [open $out/final.rpt w]
puts $report "design $design, mode func, propagated clocks, extracted parasitics (nominal rules at both corners)"
close $report
report_worst_slack -max >> $out/final.rpt
report_worst_slack -min >> $out/final.rpt
report_tns >> $out/final.rpt
