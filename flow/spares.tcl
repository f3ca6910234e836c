# cluster contents, each master one that the design already uses
set spare_cells {
    nand2 sg13g2_nand2_1
    nor2 sg13g2_nor2_1
    xnor2 sg13g2_xnor2_1
    mux2 sg13g2_mux2_1
    inv_a sg13g2_inv_1
    inv_b sg13g2_inv_1
    buf sg13g2_buf_1
    flop sg13g2_sdfrbpq_1
}

proc cell_center {inst} {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

proc manhattan {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Anchors start on a diamond lattice of Manhattan radius $radius. A point with no flop within the radius is
# dropped, and a kept point moves to the flop nearest the median of those flops, which takes it off macros,
# blockages and empty rows. A flop still beyond $reach of every anchor then gets one, on the flop that takes in
# the most such flops.
proc spare_anchors {flops radius reach} {
    lassign [box_microns [[ord::get_db_block] getCoreArea]] x0 y0 x1 y1
    set places [lmap inst $flops { list $inst [cell_center $inst] }]
    set anchors {}

    for {set i 0} {$x0 + ($i - 1) * $radius <= $x1} {incr i} {
        for {set j [expr {$i % 2}]} {$y0 + ($j - 1) * $radius <= $y1} {incr j 2} {
            set point [list [expr {$x0 + $i * $radius}] [expr {$y0 + $j * $radius}]]
            set near [lmap place $places {
                if {[manhattan [lindex $place 1] $point] > $radius} continue
                set place
            }]
            if {![llength $near]} {
                continue
            }
            set middle [expr {[llength $near] / 2}]
            set median [list [lindex [lsort -real [lmap place $near { lindex $place 1 0 }]] $middle] \
                [lindex [lsort -real [lmap place $near { lindex $place 1 1 }]] $middle]]
            set best ""
            foreach place $near {
                set distance [manhattan [lindex $place 1] $median]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set chosen $place
                }
            }
            dict set anchors [lindex $chosen 0] [lindex $chosen 1]
        }
    }
    set lattice [dict size $anchors]

    set left [lmap place $places {
        set covered 0
        dict for {inst center} $anchors {
            if {[manhattan [lindex $place 1] $center] <= $reach} {
                set covered 1
                break
            }
        }
        if {$covered} continue
        set place
    }]
    while {[llength $left]} {
        set most 0
        foreach place $left {
            set count 0
            foreach other $left {
                if {[manhattan [lindex $place 1] [lindex $other 1]] <= $reach} {
                    incr count
                }
            }
            if {$count > $most} {
                set most $count
                set chosen $place
            }
        }
        dict set anchors {*}$chosen
        set left [lmap place $left {
            if {[manhattan [lindex $place 1] [lindex $chosen 1]] <= $reach} continue
            set place
        }]
    }
    list $anchors $lattice
}

# The gates start in the row above the anchor flop and the spare flop in the row below, and the legalizer takes
# them to free sites there. Every input but the flop's clock goes to a tie-low cell of the cluster's own until
# share_tie_cells takes the pins. The spare flop joins the anchor's clock net, so that it sits behind the same
# gate and the tree builder balances it with its neighbours. It stays in reset and out of the scan chains,
# because its output drives nothing.
proc insert_spares {radius reach} {
    global spare_cells
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
    set flops [flops]
    if {![llength $flops]} {
        fail "spares: no flop is placed"
    }
    foreach inst [$block getInsts] {
        if {[string match spare_cell_* [$inst getName]]} {
            fail "spares: [$inst getName] is already in the design"
        }
    }
    lassign [spare_anchors $flops $radius $reach] anchors lattice

    set gates_width 0.0
    foreach {kind master} $spare_cells {
        if {$kind ne "flop"} {
            set gates_width [expr {$gates_width + [microns [[[ord::get_db] findMaster $master] getWidth]]}]
        }
    }

    set tie_cell [[ord::get_db] findMaster sg13g2_tielo]
    set index 0
    set order [lsort -real -index 2 [lsort -real -index 1 [lmap {inst center} $anchors { list $inst {*}$center }]]]
    foreach entry $order {
        lassign $entry anchor x y
        set clock [[$anchor findITerm CLK] getNet]
        if {$clock eq "NULL"} {
            fail "spares: the anchor flop [$anchor getName] has no clock net"
        }
        set tie [odb::dbInst_create $block $tie_cell spare_cell_tie_$index]
        set tie_net [odb::dbNet_create $block spare_cell_tie_${index}_net]
        [$tie findITerm L_LO] connect $tie_net
        $tie setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $tie setPlacementStatus PLACED

        set gate_x [expr {$x - $gates_width / 2}]
        foreach {kind master} $spare_cells {
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] spare_cell_${index}_$kind]
            set width [microns [[$inst getMaster] getWidth]]
            if {$kind eq "flop"} {
                $inst setLocation [expr {round(($x - $width / 2) * $dbu)}] [expr {round(($y - 1.5 * $row) * $dbu)}]
            } else {
                $inst setLocation [expr {round($gate_x * $dbu)}] [expr {round(($y + 0.5 * $row) * $dbu)}]
                set gate_x [expr {$gate_x + $width}]
            }
            $inst setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    $iterm connect $clock
                } else {
                    $iterm connect $tie_net
                }
            }
        }
        incr index
    }

    puts "spares: $index clusters, $lattice on the lattice and [expr {$index - $lattice}] added for flops beyond $reach um"
}

# The gates are held from every later repair and removal. The spare flops stay free, because the tree builder
# moves clock pins onto its own nets and odb refuses that on a dont_touch instance (ODB-0370). The supplies are
# connected first, since global_connect passes over a dont_touch instance (ODB-0383) and the later stages' runs
# of it would leave the gates unpowered.
proc hold_spares {} {
    global spare_cells
    global_connect
    set held 0
    set clusters {}
    set spare_area 0.0
    set cell_area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        set cell_area [expr {$cell_area + $area}]
        if {[string match spare_cell_tie_* $name]} {
            fail "spares: $name was not taken by the shared tie cells"
        }
        if {![regexp {^spare_cell_(\d+)_(\w+)$} $name -> index kind]} {
            continue
        }
        dict lappend clusters $index $kind
        set spare_area [expr {$spare_area + $area}]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                fail "spares: $name/[[$iterm getMTerm] getName] is on no supply net"
            }
        }
        if {$kind ne "flop"} {
            $inst setDoNotTouch 1
            incr held
        }
    }
    set kinds [lsort [dict keys $spare_cells]]
    dict for {index found} $clusters {
        if {[lsort $found] ne $kinds} {
            fail "spares: cluster $index holds [lsort $found], not $kinds"
        }
    }
    puts [format "spares: %d gates set dont_touch and %d flops left free, %.0f um2 or %.2f%% of %.0f um2 of cells" \
        $held [dict size $clusters] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
}
