# Start cells stay where the released layout put them. Every cell of the start database whose master is unchanged
# is LOCKED through each detailed placement and set back to its status after it, so that only new and resized
# cells move; a held cell that moved anyway fails the stage.
proc read_start_cells {file} {
    set cells [dict create]
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[llength $line] == 2} {
            dict set cells [lindex $line 0] [lindex $line 1]
        }
    }
    close $handle
    if {![dict size $cells]} {
        fail "no start cells in $file"
    }
    return $cells
}

set ::start_cells [read_start_cells $::env(START_CELLS)]

rename detailed_placement detailed_placement_of_free_cells
proc detailed_placement {args} {
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $::start_cells $name] || [dict get $::start_cells $name] ne [[$inst getMaster] getName]} {
            continue
        }
        lappend held [list $inst [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement_of_free_cells {*}$args
    set moved 0
    foreach entry $held {
        lassign $entry inst status location orient
        $inst setPlacementStatus $status
        if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
            puts "patch: start cell [$inst getName] moved from $location to [$inst getLocation]"
            incr moved
        }
    }
    if {$moved} {
        fail "$moved start cells moved in detailed placement"
    }
    puts "patch: [llength $held] start cells held in detailed placement"
}

# a removed buffer would be a start cell removed
rename repair_timing repair_timing_with_removal
proc repair_timing {args} {
    repair_timing_with_removal -skip_buffer_removal {*}$args
}
