source flow/common.tcl

# The slew at each partition's clock pins at one corner, written to OUT/STAGE.pin_slews.CORNER as one line a pin.
# With CHECK_VIEWS=1 each pin is held to the slew that the partition's timing view of that corner was
# characterized at, and a gap of more than 5 ps fails.
set stage $::env(STAGE)
# the top's constraints loop over a variable named corner, so this one is named apart
set slew_corner $::env(CORNER)
load_stage $stage $slew_corner
set ::clock_tree_built 1
read_constraints func
set_propagated_clock [all_clocks]
if {$stage eq "final"} {
    read_spef $out/final.$slew_corner.spef
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

set partitions [instances_of bbm_channel]
if {[llength $partitions] != 4} {
    fail "expected 4 partitions, found [llength $partitions]"
}
set record {}
foreach inst $partitions {
    foreach port {clk_core clk_fl} {
        set slew [get_property [get_pins [$inst getName]/$port] slew_max]
        if {$slew eq "" || $slew <= 0} {
            fail "no slew at [$inst getName]/$port"
        }
        lappend record [list [$inst getName]/$port $port $slew]
    }
}

set handle [open $out/$stage.pin_slews.$slew_corner w]
foreach entry $record {
    puts $handle [format "%s %.4f" [lindex $entry 0] [lindex $entry 2]]
}
close $handle

if {[info exists ::env(CHECK_VIEWS)] && $::env(CHECK_VIEWS) eq "1"} {
    set file $partition_views/bbm_channel_$slew_corner.slews
    if {![file exists $file]} {
        fail "no characterization slews $file"
    }
    set handle [open $file]
    set view [read $handle]
    close $handle
    set worst 0.0
    set misses {}
    foreach entry $record {
        lassign $entry pin port slew
        if {![dict exists $view $port]} {
            fail "$file gives no slew for $port"
        }
        set gap [expr {$slew - [dict get $view $port]}]
        puts [format "pin slew: %s %s %.4f ns, view %.4f ns, gap %+.4f ns" $slew_corner $pin $slew [dict get $view $port] $gap]
        set worst [expr {max($worst, abs($gap))}]
        if {abs($gap) > 0.005} {
            lappend misses $pin
        }
    }
    puts [format "pin slew: %s, largest gap to the view %.4f ns" $slew_corner $worst]
    if {[llength $misses]} {
        fail "clock pins more than 5 ps from the view's slew at $slew_corner: $misses"
    }
}
