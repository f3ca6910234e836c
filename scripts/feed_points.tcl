# Prints the [power] table of the top's sign-off configuration: the chip feeds each TopMetal2 strap of the top at
# both of its ends.
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "# written by scripts/feed_points.tcl from the top's floorplan; each TopMetal2 strap fed at both ends"
puts "\[power\]"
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
        puts stderr "FAIL: no TopMetal2 strap on $name"
        exit 1
    }
    puts "sources.$name = \[[join $points {, }]\]"
}
