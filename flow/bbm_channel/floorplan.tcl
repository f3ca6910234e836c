source flow/common.tcl
load_stage synth slow
read_constraints func

# outline
set width 1000.0
set height $::env(CHANNEL_HEIGHT)
set margin 9.6
set row 3.78
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
lassign [box_microns [[ord::get_db_block] getCoreArea]] core_x0 core_y0 core_x1 core_y1

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# staging halves: stacked at the west edge, pins facing the register channel between them
set halves [instances_of RM_IHPSG13_2P_512x32_c2_bm_bist]
if {[llength $halves] != 2} {
    fail "expected 2 staging halves, found [llength $halves]"
}
set half_height 219.77
set register_channel 90.0
set north_y [snap [expr {$core_y1 - $half_height}] 0.005]
set south_y [snap_down [expr {$core_y1 - 2 * $half_height - $register_channel}] $row]
set halves_x [expr {$core_x0 + $::env(WEST_CHANNEL)}]
place_macro -macro_name [[lindex $halves 0] getName] -location [list $halves_x $north_y] -orientation R0 -exact
place_macro -macro_name [[lindex $halves 1] getName] -location [list $halves_x $south_y] -orientation MX -exact

# Spare pool: south-east corner, pins facing north to the core-side logic. Beside the south half it left only
# 58 um of vertical routing between them, which global routing overflowed.
set pools [instances_of RM_IHPSG13_1P_512x16_c2_bm_bist]
if {[llength $pools] != 1} {
    fail "expected 1 spare pool SRAM, found [llength $pools]"
}
set pool_x [snap_down [expr {$core_x1 - 236.8}] 0.48]
place_macro -macro_name [[lindex $pools 0] getName] -location [list $pool_x $core_y0] -orientation MX -exact
foreach inst [concat $halves $pools] {
    $inst setPlacementStatus FIRM
}

check_macros [dict create \
    [[lindex $halves 0] getName] R0 \
    [[lindex $halves 1] getName] MX \
    [[lindex $pools 0] getName] MX] {}

# PHY, clk_fl and scan pins on the south edge, west to east in the partition pin order
set phy_order {
    phy_ce_n* phy_cle phy_ale phy_we phy_re phy_dq_out* phy_dq_in* phy_dq_valid phy_phase
}
place_edge_pins [ports_matching $phy_order] south 96.0 4.8 Metal2
place_edge_pins clk_fl south [snap [expr {$width / 2}] 0.48] 4.8 Metal2
set scan_order {scan_en test_mode}
for {set chain 0} {$chain < [llength [ports_matching scan_in*]]} {incr chain} {
    lappend scan_order scan_in\[$chain\] scan_out\[$chain\]
}
place_edge_pins [ports_matching $scan_order] south 560.0 4.8 Metal2

# top-facing pins on the north edge east of the staging halves, clk_core among them
set north_order {
    rst_core_n rst_fl_n page_valid page_sop page_cancel page_seq* page_lpn* page_die* page_block* page_data*
    page_half_free page_entry_free* clk_core busy redir_* fail_* spare_* rf_* cmt_count* cfg_*
}
set north_names [ports_matching $north_order]
set north_pitch 0.96
set north_start [snap_down [expr {$core_x1 - [llength $north_names] * $north_pitch}] 0.96]
if {$north_start < $halves_x + 685.49 + 4.8} {
    fail "[llength $north_names] north pins do not fit east of the staging halves"
}
place_edge_pins $north_names north $north_start $north_pitch {Metal2 Metal4}
check_pins_placed

# rows
cut_rows -halo_width_x 9.6 -halo_width_y 7.56

# the channel west of the stack carries wires only, so it has no rows to feed
if {$::env(WEST_CHANNEL) > 0} {
    cut_rows_around [list $core_x0 [expr {$south_y - 7.56}] $halves_x $core_y1]
}

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 50.16 -spacing 21.88 -offset 11.4
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# the SRAM supplies are Metal4 columns, which Metal5 straps cross and tie to TopMetal1
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} \
    -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 24.0 -spacing 10.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen

check_supplies {VDD VSS}

write_stage floorplan

set report [open $out/floorplan.rpt w]
puts $report "die 0 0 $width $height"
puts $report "core $core_x0 $core_y0 $core_x1 $core_y1"
foreach inst [concat $halves $pools] {
    puts $report "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [box_microns [$inst getBBox]]"
}
puts $report "pins [llength [[ord::get_db_block] getBTerms]]"
close $report
report_design_area
