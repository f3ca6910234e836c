# The chip feeds each TopMetal2 strap of the top at both ends, 2 um inside the end. Run alone with TABLE, the
# table that the floorplan stage wrote is copied into the sign-off configuration, or with CHECK=1 only compared.
set feed_config signoff/bbm_top.common.toml
set feed_header "# written by scripts/feed_points.tcl from the top's floorplan stage (make top-feed-points); each TopMetal2 strap fed at both ends"

proc feed_point_lines {block} {
    set dbu [$block getDbUnitsPerMicron]
    set lines {}
    foreach name {VDD VSS} {
        set points {}
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer eq "NULL" || [$layer getName] ne "TopMetal2" || [$box isVia]} {
                    continue
                }
                set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
                foreach x [list [expr {[$box xMin] / double($dbu) + 2.0}] [expr {[$box xMax] / double($dbu) - 2.0}]] {
                    lappend points [format {["TopMetal2", %.2f, %.2f]} $x $y]
                }
            }
        }
        if {![llength $points]} {
            puts "FAIL: no TopMetal2 strap on $name"
            exit 1
        }
        lappend lines "sources.$name = \[[join $points {, }]\]"
    }
    return $lines
}

proc read_lines {path} {
    if {[catch {open $path} handle]} {
        puts "FAIL: cannot read $path"
        exit 1
    }
    set lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
    return $lines
}

# first and last line of the [power] table, the generator's comment above it included
proc power_table_span {lines} {
    set start [lsearch -exact $lines {[power]}]
    if {$start < 0} {
        return {}
    }
    set end $start
    for {set index [expr {$start + 1}]} {$index < [llength $lines]} {incr index} {
        if {[string match {\[*} [lindex $lines $index]]} {
            break
        }
        if {[string trim [lindex $lines $index]] ne ""} {
            set end $index
        }
    }
    if {$start > 0 && [string match {# written by scripts/feed_points.tcl*} [lindex $lines $start-1]]} {
        incr start -1
    }
    return [list $start $end]
}

proc source_points {lines} {
    set points {}
    foreach line $lines {
        if {[regexp {^sources\.(\w+) = (.*)$} $line -> net list]} {
            foreach {-> x y} [regexp -all -inline {\["TopMetal2", ([-0-9.]+), ([-0-9.]+)\]} $list] {
                lappend points "$net $x $y"
            }
        }
    }
    return $points
}

proc compare_feed_points {table config} {
    set committed [read_lines $config]
    set span [power_table_span $committed]
    if {![llength $span]} {
        puts "FAIL: $config has no \[power\] table"
        return 0
    }
    set expected [source_points $table]
    set found [source_points [lrange $committed {*}$span]]
    set missing {}
    foreach point $expected {
        if {$point ni $found} {
            lappend missing $point
        }
    }
    set extra {}
    foreach point $found {
        if {$point ni $expected} {
            lappend extra $point
        }
    }
    if {[lsort $expected] eq [lsort $found]} {
        puts "feed points: $config holds the floorplan's [llength $expected] points"
        return 1
    }
    foreach point $extra {
        puts "feed point $point is in $config but at no strap end of the floorplan"
    }
    foreach point $missing {
        puts "feed point $point is at a strap end of the floorplan but not in $config"
    }
    puts "FAIL: the \[power\] table of $config differs from the floorplan's feed points\
        ([llength $extra] stale, [llength $missing] missing); make top-feed-points copies the table in"
    return 0
}

# alone: copy or compare a table that the floorplan stage wrote
if {[info exists ::env(TABLE)]} {
    set table [read_lines $::env(TABLE)]
    if {[info exists ::env(CHECK)] && $::env(CHECK)} {
        exit [expr {[compare_feed_points $table $feed_config] ? 0 : 1}]
    }
    set lines [read_lines $feed_config]
    set span [power_table_span $lines]
    if {[llength $span]} {
        set kept [lmap line [lrange $lines {*}$span] {
            if {[regexp {^(sources\.|# written by scripts/feed_points.tcl|\[power\]$)} $line]} {
                continue
            }
            set line
        }]
        set power [lsearch -exact $table {[power]}]
        set lines [lreplace $lines {*}$span {*}[linsert $table [expr {$power + 1}] {*}$kept]]
    } else {
        lappend lines "" {*}$table
    }
    set handle [open $feed_config w]
    puts $handle [join $lines "\n"]
    close $handle
    puts "feed points: [llength [source_points $table]] points from $::env(TABLE) written to $feed_config"
    exit 0
}
