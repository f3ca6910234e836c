source flow/common.tcl
load_stage synth slow
read_constraints func
set block [ord::get_db_block]

# outline: the partitions' row, a south strip below it and the map region and keep-out above it
set channel_width 1000.0
set channel_height $::env(CHANNEL_HEIGHT)
set south_strip 60.0
set north_region $::env(NORTH_REGION)
set width $::env(TOP_WIDTH)
set height [expr {$south_strip + $channel_height + $north_region}]
set margin 9.6
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $width $height] \
    -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1

# tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal Metal2-TopMetal2 -clock Metal2-TopMetal2

# partitions side by side above the south strip, channel 0 at the west; a partition's channel is the N of the
# phyN_ port on its phy_cle pin
set gap 40.0
set row_width [expr {4 * $channel_width + 3 * $gap}]
set first_x [snap_down [expr {($width - $row_width) / 2}] 0.48]
set expected {}
set partitions [instances_of bbm_channel]
if {[llength $partitions] != 4} {
    fail "expected 4 partitions, found [llength $partitions]"
}
foreach inst $partitions {
    set net [[$inst findITerm phy_cle] getNet]
    if {$net eq "NULL" || ![regexp {^phy(\d)_cle$} [$net getName] -> channel]} {
        fail "[$inst getName] has no phyN_cle port on its phy_cle pin"
    }
    set partition($channel) $inst
    set x [expr {$first_x + $channel * ($channel_width + $gap)}]
    place_macro -macro_name [$inst getName] -location [list $x $south_strip] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    dict set expected [$inst getName] R0
}

# The process monitor's keep-out is the 869.76 x 340 um site given to the chip, 4% of release 1.0's outline, and
# does not shrink with the block. It lies off centre in the north half with a corridor above it.
set keepout_height 340.0
set keepout_width 869.76
set halo 20.0
set corridor 40.0
set keepout_x0 [snap [expr {$width / 2 + 150.0 - $keepout_width / 2}] 0.48]
set keepout_y1 [snap [expr {$height - $corridor - $halo}] 0.42]
set keepout [list $keepout_x0 [expr {$keepout_y1 - $keepout_height}] [expr {$keepout_x0 + $keepout_width}] $keepout_y1]
lassign $keepout kx0 ky0 kx1 ky1
set keepout_halo [list [expr {$kx0 - $halo}] [expr {$ky0 - $halo}] [expr {$kx1 + $halo}] [expr {$ky1 + $halo}]]

# map SRAMs and journal west of the keep-out, pins facing south, behind a trunk corridor
set trunk_corridor 80.0
set sram_gap 40.0
set maps [instances_of RM_IHPSG13_1P_1024x32_c2_bm_bist]
set journals [instances_of RM_IHPSG13_1P_256x32_c2_bm_bist]
if {[llength $maps] != 2 || [llength $journals] != 1} {
    fail "expected 2 map SRAMs and 1 journal, found [llength $maps] and [llength $journals]"
}
set x [snap_down [expr {[lindex $keepout_halo 0] - $trunk_corridor}] 0.48]
foreach inst [concat $journals [lreverse $maps]] {
    set master [$inst getMaster]
    set x [snap_down [expr {$x - [microns [$master getWidth]]}] 0.48]
    set y [snap_down [expr {$core_y1 - [microns [$master getHeight]]}] 0.005]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    dict set expected [$inst getName] R0
    set x [expr {$x - $sram_gap}]
}
check_macros $expected [list $keepout_halo]

# no cell in the keep-out or its halo, and no wire or strap in the keep-out
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $keepout_halo { expr {round($value * $dbu)} }] hx0 hy0 hx1 hy1
odb::dbBlockage_create $block $hx0 $hy0 $hx1 $hy1
lassign [lmap value $keepout { expr {round($value * $dbu)} }] bx0 by0 bx1 by1
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni {Cont GatPoly}} {
        odb::dbObstruction_create $block $layer $bx0 $by0 $bx1 $by1
    }
}
# the monitor's own TopMetal2 may reach the keep-out's edge, so the block's straps keep TM2.bR's 5 um from it
set clear [expr {round(5.0 * $dbu)}]
odb::dbObstruction_create $block [[ord::get_db_tech] findLayer TopMetal2] [expr {$bx0 - $clear}] \
    [expr {$by0 - $clear}] [expr {$bx1 + $clear}] [expr {$by1 + $clear}]

# save DMA, APB, resets and the top's own scan chains on the west edge beside the intake
set west_order {
    dma_valid dma_sop dma_lpn* dma_data* dma_ready dma_rf_* rst_core_n rst_fl_n presetn apb_* scan_in[0] scan_out[0]
}
for {set chain 1} {$chain < 16} {incr chain} {
    lappend west_order scan_in\[$chain\] scan_out\[$chain\]
}
place_edge_pins [ports_matching $west_order] west [snap [expr {$south_strip + $channel_height + 60.0}] 0.42] 1.26 {Metal3 Metal5}

# clocks at the middle of the north and south edges, with the test controls beside clk_fl
set middle [snap [expr {$width / 2}] 0.48]
place_edge_pins {clk_core pclk} north $middle 9.6 Metal2
place_edge_pins {clk_fl scan_en test_mode} south $middle 9.6 Metal2

# each partition's PHY and scan ports straight below its pins
foreach channel {0 1 2 3} {
    set inst $partition($channel)
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^(phy_|scan_in|scan_out)} $pin]} {
            continue
        }
        set net [$iterm getNet]
        set bterms [expr {$net eq "NULL" ? {} : [$net getBTerms]}]
        if {[llength $bterms] != 1} {
            fail "[$inst getName]/$pin does not reach exactly one port"
        }
        lassign [box_microns [$iterm getBBox]] x0 y0 x1 y1
        place_edge_pins [[lindex $bterms 0] getName] south [snap [expr {($x0 + $x1) / 2}] 0.48] 0 Metal2
    }
}
check_pins_placed

# rows
cut_rows -halo_width_x 9.6 -halo_width_y 7.56
cut_rows_around $keepout_halo

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 50.16 -spacing 21.88 -offset 11.4
# The grid generator's channel repair adds TopMetal2 straps in the corridor above the keep-out and in the south
# strip at the technology LEF's 2 um spacing, below TM2.bR's 5 um. Where they fall follows the straps' offset. At
# the 1,730 um outline an offset of 40 um put one 4.66 um from its neighbour and 60 um put two 2 um apart; 50 um
# left the south strip's VSS strap 0.38 um over the TopMetal1 straps, too little for a via (PDN-0110). At 44 um,
# with the keep-out's clearance on TopMetal2, every pair of TopMetal2 shapes and the keep-out keeps over 5 um, at
# 1,730 um and at 1,748.9 um (7.00 um closest). The check after pdngen fails the stage below 5 um.
set tm2_offset 44.0
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 80.0 -spacing 30.0 -offset $tm2_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
    -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 24.0 -spacing 10.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# the partitions' TopMetal1 straps are joined where the top's TopMetal2 straps cross them
define_pdn_grid -name partition -macro -cells bbm_channel -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
tee -variable pdn_log pdngen
# a crossing without a via leaves the straps that it should join apart
if {[regexp {PDN-0110} $pdn_log]} {
    fail "pdngen left TopMetal1 and TopMetal2 crossings without a via (PDN-0110)"
}

check_supplies {VDD VSS}

# TM2.bR: 5 um beside a wide TopMetal2 line, and every strap is 10 um wide
set tm2_boxes {}
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq "TopMetal2" && ![$box isVia]} {
                lappend tm2_boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
if {![llength $tm2_boxes]} {
    fail "no TopMetal2 strap"
}
lappend tm2_boxes [list keep-out $bx0 $by0 $bx1 $by1]
set closest ""
for {set i 0} {$i < [llength $tm2_boxes]} {incr i} {
    lassign [lindex $tm2_boxes $i] net_a ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < [llength $tm2_boxes]} {incr j} {
        lassign [lindex $tm2_boxes $j] net_b bx0 by0 bx1 by1
        set dx [expr {max(0, max($ax0, $bx0) - min($ax1, $bx1))}]
        set dy [expr {max(0, max($ay0, $by0) - min($ay1, $by1))}]
        set space [expr {hypot($dx, $dy) / double($dbu)}]
        # shapes that touch or overlap are one shape
        if {$space > 0 && ($closest eq "" || $space < [lindex $closest 0])} {
            set closest [list $space $net_a [lmap value [list $ax0 $ay0 $ax1 $ay1] { microns $value }] \
                $net_b [lmap value [list $bx0 $by0 $bx1 $by1] { microns $value }]]
        }
    }
}
if {$closest eq ""} {
    fail "TopMetal2: no two separate straps to measure"
}
if {[lindex $closest 0] < 5.0} {
    fail "TopMetal2 straps [format %.2f [lindex $closest 0]] um apart, under TM2.bR's 5 um: $closest"
}
puts "floorplan: TopMetal2 straps at least [format %.2f [lindex $closest 0]] um from each other and the keep-out, [expr {[llength $tm2_boxes] - 1}] straps"
puts "floorplan: closest TopMetal2 pair [lindex $closest 1] [lindex $closest 2] and [lindex $closest 3] [lindex $closest 4]"

# Sign-off feeds the grid at the points that its configuration lists, and they move with every strap, so the
# stage stops when the committed table is not this floorplan's.
source scripts/feed_points.tcl
set feed_table [list $feed_header {[power]} {*}[feed_point_lines $block]]
set handle [open $out/feed_points.toml w]
puts $handle [join $feed_table "\n"]
close $handle
if {![compare_feed_points $feed_table $feed_config]} {
    exit 1
}

write_stage floorplan

set report [open $out/floorplan.rpt w]
puts $report "die 0 0 $width $height"
puts $report "core $core_x0 $core_y0 $core_x1 $core_y1"
puts $report "keepout [lmap value $keepout { format %.2f $value }]"
puts $report "keepout_halo [lmap value $keepout_halo { format %.2f $value }]"
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        puts $report "macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [box_microns [$inst getBBox]]"
    }
}
close $report
report_design_area
