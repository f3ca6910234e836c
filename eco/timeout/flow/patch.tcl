source flow/common.tcl
source flow/scan.tcl
source flow/parasitics.tcl
set_thread_count $::env(THREADS)

# The functional patch on the released database START: the changed registers' cones from scripts/eco_cone.py go
# in, the gates that only the old cones read go out, and the new cells are placed in free sites and routed.
# Everything else stays where it was. Writes patch.odb, and the start cells for the later rounds.
read_db $::env(START)
set block [ord::get_db_block]
set db [ord::get_db]
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set prefix $::env(PATCH_PREFIX)

# start cells, fill aside, for the placement lock of this and every later round
set handle [open $::env(START_CELLS) w]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $fillers} {
        puts $handle [list [$inst getName] $master]
    }
}
close $handle
source flow/patch_lock.tcl

source $::env(CONE)

remove_fillers
global_route -start_incremental

# Registers are found by their name up to the synthesis suffix ($_DFF_PN0_ and the like), which follows the kind of
# flop that synthesis took and may differ between the two netlists. The database keeps a bus's brackets escaped.
set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set dollar [string first {$} $name]
    if {$dollar > 0} {
        set base [string range $name 0 [expr {$dollar - 1}]]
        if {[dict exists $registers $base]} {
            fail "two registers named $base in the start database"
        }
        dict set registers $base $inst
    }
}

proc register_inst {name} {
    global registers
    set dollar [string first {$} $name]
    set base [expr {$dollar > 0 ? [string range $name 0 [expr {$dollar - 1}]] : $name}]
    if {![dict exists $registers $base]} {
        fail "no register $base in the start database"
    }
    return [dict get $registers $base]
}

proc leaf_net {kind} {
    global block
    switch [lindex $kind 0] {
        register {
            lassign $kind - name pin
            set inst [register_inst $name]
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                fail "register $name has no net on $pin"
            }
            return [$iterm getNet]
        }
        port {
            set bterm [$block findBTerm [lindex $kind 1]]
            if {$bterm eq "NULL"} {
                fail "no port [lindex $kind 1] in the start database"
            }
            return [$bterm getNet]
        }
    }
    return ""
}

# new nets by their synthesized name
set new_nets [dict create]
proc cone_net {kind} {
    global block new_nets prefix
    set net [leaf_net $kind]
    if {$net ne ""} {
        return $net
    }
    set name [lindex $kind 1]
    if {![dict exists $new_nets $name]} {
        set net [odb::dbNet_create $block "${prefix}net[dict size $new_nets]"]
        if {$net eq "NULL"} {
            fail "cannot create a net for $name"
        }
        dict set new_nets $name $net
    }
    return [dict get $new_nets $name]
}

set touched [dict create]
set new_cells {}
foreach cell $cone_cells {
    lassign $cell name master_name pins
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        fail "no master $master_name for $name"
    }
    set inst [odb::dbInst_create $block $master "${prefix}[llength $new_cells]"]
    lappend new_cells $inst
    foreach pin $pins {
        set net [cone_net [lrange $pin 1 end]]
        [$inst findITerm [lindex $pin 0]] connect $net
        dict set touched [$net getName] 1
    }
}

# each changed register's D pin leaves its old cone for the new one
set old_nets {}
foreach target $cone_targets {
    lassign $target name pin kind
    set iterm [[register_inst $name] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    set net [cone_net $kind]
    $iterm connect $net
    lappend old_nets [$old getName]
    dict set touched [$old getName] 1
    dict set touched [$net getName] 1
}

# gates that nothing reads any more go out, back through their inputs; an antenna diode is no reader
proc readers {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr count
        }
    }
    return $count
}

# the work list holds names, since a net can be queued twice and destroyed in between
set removed {}
set work $old_nets
while {[llength $work]} {
    set net [$block findNet [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$net eq "NULL" || [readers $net] || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq ""} {
        continue
    }
    set master [$driver getMaster]
    set master_name [$master getName]
    if {[$master isBlock] || [regexp {dfr|lgcp|^sg13g2_dl} $master_name]} {
        continue
    }
    set busy 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [readers [$iterm getNet]]} {
            set busy 1
        }
    }
    if {$busy} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
            lappend removed [list [$inst getName] [[$inst getMaster] getName]]
            odb::dbInst_destroy $inst
        }
    }
    foreach iterm [$driver getITerms] {
        set input [$iterm getNet]
        if {$input ne "NULL" && [$iterm isInputSignal] && [$input getSigType] ni {POWER GROUND}} {
            lappend work [$input getName]
            dict set touched [$input getName] 1
        }
    }
    lappend removed [list [$driver getName] $master_name]
    odb::dbInst_destroy $driver
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
}
set handle [open $::env(PATCH_REPORT) w]
puts $handle "added [llength $new_cells] cells, [dict size $new_nets] nets"
foreach entry $removed {
    puts $handle "removed $entry"
}
close $handle
puts "patch: [llength $new_cells] cells added, [llength $removed] removed"

# New cells start at the mean of the pins that they share with placed cells, a few passes over the cone so
# that inner gates follow their neighbours, then the legalizer takes them to free sites near there.
proc pin_centre {iterm} {
    lassign [box_microns [$iterm getBBox]] x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set position [dict create]
foreach pass {1 2 3 4 5 6 7 8} {
    foreach inst $new_cells {
        set sx 0.0
        set sy 0.0
        set n 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} {
                    continue
                }
                if {[dict exists $position [$neighbour getName]]} {
                    lassign [dict get $position [$neighbour getName]] x y
                } elseif {[lsearch -exact $new_cells $neighbour] < 0} {
                    lassign [pin_centre $other] x y
                } else {
                    continue
                }
                set sx [expr {$sx + $x}]
                set sy [expr {$sy + $y}]
                incr n
            }
        }
        if {$n} {
            dict set position [$inst getName] [list [expr {$sx / $n}] [expr {$sy / $n}]]
        }
    }
}
set dbu [$block getDefUnits]
foreach inst $new_cells {
    if {![dict exists $position [$inst getName]]} {
        fail "new cell [$inst getName] shares no net with a placed cell"
    }
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}
detailed_placement

# the nets whose pins changed are routed again
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "patch: [dict size $touched] nets touched, $rerouted of them had wires"
set handle [open $out/patch.nets w]
foreach name [lsort [dict keys $touched]] {
    puts $handle $name
}
close $handle
global_route -end_incremental -allow_congestion
filler_placement $fillers
global_connect
detailed_route -output_drc $out/patch.drc.rpt -droute_end_iter 64 -verbose 1

# antennas of the new wires, mended by diodes with the start cells held
set violations [check_antennas]
for {set round 0} {$violations && $round < 3} {incr round} {
    puts "patch: round $round, $violations antenna violations"
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    detailed_placement
    filler_placement $fillers
    global_connect
    detailed_route -output_drc $out/patch.drc.rpt -droute_end_iter 64 -verbose 1
    set violations [check_antennas]
}
set violations [check_antennas -report_file $out/patch.antenna.rpt]
puts "patch: $violations antenna violations left"
write_stage patch
