source flow/kit.tcl
set_thread_count 4

set design $::env(DESIGN)
set out $::env(OUT)
set partition_views [expr {[info exists ::env(PARTITION_VIEWS)] ? $::env(PARTITION_VIEWS) : ""}]

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

proc read_libraries {corner} {
    global cell_lib partition_views
    read_liberty $cell_lib($corner)
    foreach lib [sram_libs $corner] {
        read_liberty $lib
    }
    if {$partition_views ne ""} {
        read_liberty $partition_views/bbm_channel_$corner.lib
    }
}

proc load_stage {stage corner} {
    global out
    read_db $out/$stage.odb
    read_libraries $corner
}

# both corners in one session, for hold repair at the fast one
proc load_corners {stage} {
    global out cell_lib partition_views
    read_db $out/$stage.odb
    define_corners slow fast
    foreach corner {slow fast} {
        read_liberty -corner $corner $cell_lib($corner)
        foreach lib [sram_libs $corner] {
            read_liberty -corner $corner $lib
        }
        if {$partition_views ne ""} {
            read_liberty -corner $corner $partition_views/bbm_channel_$corner.lib
        }
    }
}

proc write_stage {stage} {
    global out
    write_db $out/$stage.odb
}

# a name that matches nothing only warns in the timer, so any warning fails the read
proc read_constraint_file {file} {
    tee -variable text [list read_sdc $file]
    set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $text]
    if {[llength $warnings]} {
        fail "$file: [join $warnings "\n"]"
    }
}

# the constraints as sign-off reads them, then the flow's own file for the mode where the level has one
proc read_constraints {mode} {
    global design
    read_constraint_file constraints/$design.$mode.sdc
    if {[file exists flow/$design/$mode.sdc.tcl]} {
        read_constraint_file flow/$design/$mode.sdc.tcl
    }
}

# The timer lists an endpoint as unconstrained when a set_max_delay from an unclocked input is all that bounds
# it, so an endpoint that such a bound covers on both edges passes. A scan output that nothing reaches until the
# chains are stitched is named, not failed. Inputs bounded only by a set_max_delay, or driving nothing yet, have
# no input delay, so that check is left to the endpoints.
proc bounded {object} {
    foreach edge {-rise_to -fall_to} {
        set ends [find_timing_paths $edge $object -path_delay max]
        if {![llength $ends] || [[lindex $ends 0] is_unconstrained]} {
            return 0
        }
    }
    return 1
}

proc check_constrained {report} {
    tee -variable setup {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
    set faults {}
    set unstitched {}
    set bounded {}
    set heading ""
    set lines [split $setup "\n"]
    lappend lines END
    foreach line $lines {
        if {[string trim $line] eq ""} {
            continue
        }
        if {![string match " *" $line]} {
            if {$heading ne "" && !$items} {
                lappend faults $heading
            }
            set heading $line
            set items 0
            continue
        }
        incr items
        set name [string trim $line]
        set object [get_pins -quiet $name]
        if {![llength $object]} {
            set object [get_ports -quiet $name]
        }
        if {![string match "*unconstrained endpoint*" $heading] || ![llength $object]} {
            lappend faults "$heading $name"
        } elseif {[bounded $object]} {
            lappend bounded $name
        } elseif {[string match scan_out* $name] && ![llength [find_timing_paths -to $object -unconstrained -path_delay max]]} {
            lappend unstitched $name
        } else {
            lappend faults "$heading $name"
        }
    }
    set handle [open $report w]
    puts $handle $setup
    puts $handle "bounded by a set_max_delay alone: $bounded"
    puts $handle "not judged, no chain reaches them yet: $unstitched"
    close $handle
    if {[llength $unstitched]} {
        puts "note: [llength $unstitched] scan outputs are reached by no chain yet and were not judged"
    }
    if {[llength $faults]} {
        fail "unconstrained or unclocked, see $report:\n[join [lrange $faults 0 9] "\n"]"
    }
}

proc instances_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc box_microns {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# every block inside the core, placed and fixed, on the manufacturing grid, in a legal orientation, apart from
# the others and from the given keep-outs
proc check_macros {expected keepouts} {
    set block [ord::get_db_block]
    set core [box_microns [$block getCoreArea]]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set placed {}
    set faults {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [box_microns [$inst getBBox]]
        lassign $box x0 y0 x1 y1
        lassign $core cx0 cy0 cx1 cy1
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            lappend faults "$name is [$inst getPlacementStatus], not fixed"
        }
        if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
            lappend faults "$name at {$box} leaves the core {$core}"
        }
        lassign [$inst getLocation] lx ly
        if {$lx % $grid || $ly % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        set orient [$inst getOrient]
        if {[dict exists $expected $name] && [dict get $expected $name] ne $orient} {
            lappend faults "$name is $orient, planned [dict get $expected $name]"
        }
        if {$orient in {R90 R270 MXR90 MYR90} && ![$master getSymmetryR90]} {
            lappend faults "$name is $orient, which its master does not allow"
        }
        foreach {other other_box} $placed {
            if {[overlap $box $other_box]} {
                lappend faults "$name overlaps $other"
            }
        }
        foreach keepout $keepouts {
            if {[overlap $box $keepout]} {
                lappend faults "$name lies in the keep-out {$keepout}"
            }
        }
        lappend placed $name $box
    }
    foreach name [dict keys $expected] {
        if {[$block findInst $name] eq "NULL"} {
            lappend faults "$name is missing"
        }
    }
    if {[llength $faults]} {
        fail "illegal macro placement:\n[join $faults "\n"]"
    }
    puts "macros: [expr {[llength $placed] / 2}] placed legally"
}

# every supply pin of every instance on a net, then the grid itself
proc check_supplies {nets} {
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend loose [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    if {[llength $loose]} {
        fail "[llength $loose] supply pins are unconnected: [lrange $loose 0 9]"
    }
    foreach net $nets {
        if {[catch {check_power_grid -net $net} message]} {
            fail "supply $net: $message"
        }
    }
}

# bus bits in index order, groups in the order given
proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            set found [expr {[string first * $pattern] < 0 ? $name eq $pattern : [string match $pattern $name]}]
            if {$found && $name ni $names} {
                lappend group $name
            }
        }
        if {![llength $group]} {
            fail "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $group]
    }
    return $names
}

# pins in order along one edge, the layers taken in turn; a location is the centre of a 1 um pin
proc place_edge_pins {names edge start pitch layers} {
    lassign [box_microns [[ord::get_db_block] getDieArea]] x0 y0 x1 y1
    set index 0
    foreach name $names {
        set along [expr {$start + $index * $pitch}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $edge {
            south { place_pin -pin_name $name -layer $layer -location [list $along [expr {$y0 + 0.5}]] -pin_size {0.2 1.0} -placed_status }
            north { place_pin -pin_name $name -layer $layer -location [list $along [expr {$y1 - 0.5}]] -pin_size {0.2 1.0} -placed_status }
            west { place_pin -pin_name $name -layer $layer -location [list [expr {$x0 + 0.5}] $along] -pin_size {1.0 0.2} -placed_status }
            east { place_pin -pin_name $name -layer $layer -location [list [expr {$x1 - 0.5}] $along] -pin_size {1.0 0.2} -placed_status }
        }
        incr index
    }
    return [expr {$start + $index * $pitch}]
}

proc check_pins_placed {} {
    set loose {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
            lappend loose [$bterm getName]
        }
    }
    if {[llength $loose]} {
        fail "[llength $loose] ports have no pin: [lrange $loose 0 9]"
    }
}

proc snap {value pitch} {
    expr {round($value / $pitch) * $pitch}
}

proc snap_down {value pitch} {
    expr {floor($value / $pitch + 1e-9) * $pitch}
}

# rows give no site inside the box, so that no cell, filler or rail can go there
proc cut_rows_around {box} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [lmap value $box { expr {round($value * $dbu)} }] bx0 by0 bx1 by1
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds xMin] >= $bx1 || [$bounds xMax] <= $bx0 || [$bounds yMin] >= $by1 || [$bounds yMax] <= $by0} {
            continue
        }
        set site [$row getSite]
        set step [$row getSpacing]
        set name [$row getName]
        set orient [$row getOrient]
        lassign [$row getOrigin] x y
        set end [$bounds xMax]
        odb::dbRow_destroy $row
        set west [expr {($bx0 - $x) / $step}]
        if {$west > 0} {
            odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west $step
        }
        set east_x [expr {$x + (($bx1 - $x + $step - 1) / $step) * $step}]
        set east [expr {($end - $east_x) / $step}]
        if {$east > 0} {
            odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east $step
        }
    }
}
