source flow/common.tcl
read_db $out/[expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}].odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set report [open $out/place.layout w]

proc line {args} {
    global report
    puts $report [join $args " "]
}

proc box_line {kind name box} {
    line $kind $name {*}[lmap value [box_microns $box] { format %.3f $value }]
}

line design $design
box_line die - [$block getDieArea]
box_line core - [$block getCoreArea]
line routing_layers [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName] \
    [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]

# macros with the side of their own that their signal pins lie on
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set sums {0 0}
    set count 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        lassign [box_microns [$iterm getBBox]] px0 py0 px1 py1
        set sums [list [expr {[lindex $sums 0] + ($px0 + $px1) / 2}] [expr {[lindex $sums 1] + ($py0 + $py1) / 2}]]
        incr count
    }
    set cx [expr {[lindex $sums 0] / $count}]
    set cy [expr {[lindex $sums 1] / $count}]
    set distances [dict create south [expr {$cy - $y0}] north [expr {$y1 - $cy}] west [expr {$cx - $x0}] east [expr {$x1 - $cx}]]
    set side [lindex [lsort -stride 2 -index 1 -real $distances] 0]
    line macro [$inst getName] [$master getName] [$inst getOrient] $side \
        {*}[lmap value [list $x0 $y0 $x1 $y1] { format %.3f $value }]
}

# standard cells, by box
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        box_line cell [$inst getName]:[[$inst getMaster] getName] [$inst getBBox]
    }
}

# ports and supply pins
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            line pin [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] \
                {*}[lmap value [box_microns $box] { format %.3f $value }]
        }
    }
}

# blockages, obstructions and every wire and strap
foreach blockage [$block getBlockages] {
    box_line placement_blockage - [$blockage getBBox]
}
foreach obstruction [$block getObstructions] {
    box_line obstruction [[[$obstruction getBBox] getTechLayer] getName] [$obstruction getBBox]
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                box_line strap [$net getName]:[[$wire getTechLayer] getName] $wire
            }
        }
    }
}
set wired 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr wired
    }
}
line wired_nets $wired
foreach row [$block getRows] {
    box_line row [$row getName] [$row getBBox]
}

line end
close $report
