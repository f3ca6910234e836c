source flow/kit.tcl
set_thread_count 2
read_liberty $cell_lib(slow)

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set channel_db [expr {[info exists ::env(CHANNEL_DB)] ? $::env(CHANNEL_DB) : "build/bbm_channel/$stage.odb"}]
set top_db [expr {[info exists ::env(TOP_DB)] ? $::env(TOP_DB) : "build/bbm_top/$stage.odb"}]
set report_path [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/measure/layout_$stage.rpt"}]
file mkdir [file dirname $report_path]
set report [open $report_path w]
set misses {}

proc say {line} {
    global report
    puts $report $line
    puts $line
}

proc figure {name value} {
    say "FIGURE $name $value"
}

proc miss {item} {
    global misses
    lappend misses $item
    say "FAIL: $item"
}

# an input that can't be judged ends the run
proc give_up {item} {
    global report
    miss $item
    say "result FAIL"
    close $report
    exit 1
}

proc open_block {path} {
    if {![file isfile $path] || ![file readable $path]} {
        give_up "cannot read $path"
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        give_up "cannot read $path: $message"
    }
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        give_up "$path holds no design"
    }
    say "database $path, written [clock format [file mtime $path] -format {%Y-%m-%d %H:%M}]"
    return [$chip getBlock]
}

proc um {block dbu} {
    expr {double($dbu) / [$block getDbUnitsPerMicron]}
}

proc area_um2 {block box} {
    expr {[um $block [$box dx]] * [um $block [$box dy]]}
}

proc liberty_pin {master pin} {
    set pins [get_lib_pins -quiet */$master/$pin]
    expr {[llength $pins] ? [lindex $pins 0] : ""}
}

# Walk the clock net forward from a port through buffers, inverters and clock gates. Every sink is a register
# clock pin, a macro pin or a stop that the walk does not know, which fails the count. The outermost
# sg13g2_slgcp_1 on the way is the regional gate of everything behind it.
proc trace_clock {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        give_up "[$block getName] has no net on port $port"
    }
    set result [dict create gated 0 ungated 0 behind {} macros {} stops {}]
    set queue [list [list [$bterm getNet] ""]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue head]
        lassign $head net gate
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach other [$net getBTerms] {
            if {$other ne $bterm} {
                dict lappend result stops "port [$other getName]"
            }
        }
        foreach iterm [$net getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] eq "OUTPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set cell [$master getName]
            set name [$inst getName]
            set pin [$mterm getName]
            if {[$master isBlock]} {
                dict lappend result macros [list $name $cell $pin $gate]
                continue
            }
            # an antenna diode only loads the clock net
            if {$cell eq "sg13g2_antennanp"} {
                continue
            }
            set liberty [liberty_pin $cell $pin]
            if {$liberty eq ""} {
                dict lappend result stops "$name ($cell/$pin has no Liberty view)"
            } elseif {[get_property $liberty is_register_clock]} {
                dict incr result [expr {$gate eq "" ? "ungated" : "gated"}]
                if {$gate ne ""} {
                    dict update result behind behind {
                        dict incr behind $gate
                    }
                }
            } elseif {$cell eq "sg13g2_slgcp_1" && $pin eq "CLK"} {
                set next [$inst findITerm GCLK]
                if {[$next getNet] ne "NULL"} {
                    lappend queue [list [$next getNet] [expr {$gate eq "" ? $name : $gate}]]
                }
            } elseif {[get_property [get_lib_cells */$cell] is_buffer] || [get_property [get_lib_cells */$cell] is_inverter]} {
                foreach next [$inst getITerms] {
                    if {[[$next getMTerm] getIoType] eq "OUTPUT" && [$next getNet] ne "NULL"} {
                        lappend queue [list [$next getNet] $gate]
                    }
                }
            } else {
                dict lappend result stops "$name ($cell/$pin)"
            }
        }
    }
    foreach stop [dict get $result stops] {
        miss "[$block getName]: $port reaches $stop, which is neither a buffer, an inverter, a clock gate nor a register clock"
    }
    return $result
}

set channel [open_block $channel_db]
set top [open_block $top_db]
if {[$channel getName] ne "bbm_channel" || [$top getName] ne "bbm_top"} {
    give_up "expected bbm_channel and bbm_top, read [$channel getName] and [$top getName]"
}
say "stage $stage"

# partition utilization
set cell_area 0.0
set cells 0
set macro_area 0.0
set macros 0
set left_out {}
foreach inst [$channel getInsts] {
    set master [$inst getMaster]
    set area [expr {[um $channel [$master getWidth]] * [um $channel [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        incr macros
    } elseif {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        dict incr left_out [$master getName]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core_area [area_um2 $channel [$channel getCoreArea]]
if {!$cells || $core_area <= $macro_area} {
    give_up "bbm_channel has $cells standard cells and a core of $core_area um2 against $macro_area um2 of macros"
}
say "$cells standard cells and $macros macros, left out as LEF class CORE SPACER (fill, decap) or CORE WELLTAP: [expr {[dict size $left_out] ? $left_out : "none"}]"
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
figure partition_cell_area_um2 [format %.0f $cell_area]
figure partition_core_area_um2 [format %.0f $core_area]
figure partition_macro_area_um2 [format %.0f $macro_area]
figure partition_utilization_pct [format %.1f $utilization]
if {$stage ne "final"} {
    say "the utilization band of 47 to 57% is held on the final database only"
} elseif {$utilization < 47.0 || $utilization > 57.0} {
    miss [format "partition utilization %.1f%% is outside 47 to 57%%" $utilization]
}
figure partition_die_area_mm2 [format %.4f [expr {[area_um2 $channel [$channel getDieArea]] / 1e6}]]
figure top_die_area_mm2 [format %.4f [expr {[area_um2 $top [$top getDieArea]] / 1e6}]]

# channels between the partitions
set partitions {}
foreach inst [$top getInsts] {
    if {[[$inst getMaster] getName] eq "bbm_channel"} {
        set box [$inst getBBox]
        lappend partitions [list [$inst getName] [um $top [$box xMin]] [um $top [$box yMin]] [um $top [$box xMax]] [um $top [$box yMax]]]
    }
}
set names [lsort [lmap partition $partitions { lindex $partition 0 }]]
if {$names ne {u_chan0 u_chan1 u_chan2 u_chan3}} {
    give_up "bbm_top holds partitions {$names}, not u_chan0 to u_chan3"
}
set partitions [lsort -real -index 1 $partitions]
set widest 0.0
for {set i 1} {$i < 4} {incr i} {
    lassign [lindex $partitions [expr {$i - 1}]] west_name west_x0 west_y0 west_x1 west_y1
    lassign [lindex $partitions $i] east_name east_x0 east_y0 east_x1 east_y1
    set gap [expr {$east_x0 - $west_x1}]
    set widest [expr {max($widest, $gap)}]
    figure partition_gap_${west_name}_${east_name}_um [format %.2f $gap]
    if {$east_y0 >= $west_y1 || $west_y0 >= $east_y1} {
        miss "$west_name and $east_name are not side by side"
    } elseif {$gap > 40.0 || $gap < 0.0} {
        miss [format "channel between %s and %s is %.2f um, outside 0 to 40 um" $west_name $east_name $gap]
    }
}
figure partition_gap_max_um [format %.2f $widest]

# gated CLK_CORE registers across levels
set inside [trace_clock $channel clk_core]
set partition_flops [expr {[dict get $inside gated] + [dict get $inside ungated]}]
if {!$partition_flops} {
    give_up "bbm_channel: clk_core reaches no register"
}
set outside [trace_clock $top clk_core]
set gated [dict get $outside gated]
set total [expr {[dict get $outside gated] + [dict get $outside ungated]}]
set behind [dict get $outside behind]
set found {}
foreach sink [dict get $outside macros] {
    lassign $sink name master pin gate
    if {$master eq "bbm_channel" && $pin eq "clk_core"} {
        lappend found $name
        incr total $partition_flops
        if {$gate ne ""} {
            say "$name/clk_core behind $gate"
            incr gated $partition_flops
            dict incr behind $gate $partition_flops
        } else {
            incr gated [dict get $inside gated]
            miss "$name/clk_core is reached from clk_core without a regional gate"
        }
    } else {
        say "macro clock pin $name/$pin ($master) [expr {$gate eq "" ? "ungated" : "behind $gate"}]"
    }
}
if {[lsort $found] ne {u_chan0 u_chan1 u_chan2 u_chan3}} {
    give_up "clk_core of bbm_top reaches the partition pins {[lsort $found]}, not those of u_chan0 to u_chan3"
}
foreach gate [lsort [dict keys $behind]] {
    say "regional gate $gate: [dict get $behind $gate] registers"
}
figure clk_core_registers_top [expr {[dict get $outside gated] + [dict get $outside ungated]}]
figure clk_core_registers_top_ungated [dict get $outside ungated]
figure clk_core_registers_partition $partition_flops
figure clk_core_registers_total $total
figure clk_core_registers_gated $gated
set share [expr {100.0 * $gated / $total}]
figure clk_core_gated_pct [format %.1f $share]
if {$share < 75.0} {
    miss [format "%.1f%% of the CLK_CORE registers are behind a regional gate, under 75%%" $share]
}

# room between the top's TopMetal2 and its die edges, which the chip's own TopMetal2 outside the block sees
set extent {}
foreach net [$top getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "TopMetal2"} {
                continue
            }
            set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {![llength $extent]} {
                set extent $corners
            }
            lassign $extent x0 y0 x1 y1
            set extent [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
    }
}
if {![llength $extent]} {
    miss "bbm_top has no TopMetal2 supply wire"
} else {
    set die [$top getDieArea]
    lassign $extent x0 y0 x1 y1
    figure top_tm2_margin_west_um [format %.2f [um $top [expr {$x0 - [$die xMin]}]]]
    figure top_tm2_margin_east_um [format %.2f [um $top [expr {[$die xMax] - $x1}]]]
    figure top_tm2_margin_south_um [format %.2f [um $top [expr {$y0 - [$die yMin]}]]]
    figure top_tm2_margin_north_um [format %.2f [um $top [expr {[$die yMax] - $y1}]]]
}

say "result [expr {[llength $misses] ? "FAIL, [llength $misses] items" : "PASS"}]"
close $report
exit [expr {[llength $misses] ? 1 : 0}]
