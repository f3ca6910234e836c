source flow/common.tcl
set corner $::env(CORNER)
set views $::env(VIEWS)
load_stage $::env(STAGE) $corner
if {$::env(STAGE) in {cts route final}} {
    set ::clock_tree_built 1
}
if {$::env(STAGE) eq "final"} {
    read_spef $out/final.$corner.spef
}
# The timer keeps a port's driving cell through set_drive, and the buf_2 on clk_core put the top's net into
# every clock arc and into the latency below, to which the top balances its own registers (0.45 ns of CLK_CORE
# latency at the slow corner, 0.13 ns at the fast one, runs/clock_reference.rst). The view is therefore read
# from the constraints without their port drivers.
set handle [open constraints/$design.func.sdc]
set text [read $handle]
close $handle
if {![regsub -all -line {^set_driving_cell .*$} $text {} text]} {
    fail "constraints/$design.func.sdc sets no driving cell to leave out"
}
file mkdir $views
set undriven $views/${design}_$corner.sdc
set handle [open $undriven w]
puts -nonewline $handle $text
close $handle
tee -variable text [list read_sdc $undriven]
if {[regexp -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $text line]} {
    fail "$undriven: $line"
}
if {$::env(STAGE) in {place cts route}} {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}
if {$::env(STAGE) eq "final"} {
    read_spef $out/final.$corner.spef
}
if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}

# The clock pins are characterized at the slew that the top's tree gives them, since a sharp edge read hold at
# the partitions' inputs about 30 ps better than the flat run (Design review, CR-7). The plan's views,
# which the top is synthesized and placed on, take the mean of the four partitions on the build of bbbaff1. The
# final views take the slowest pin of each port from the top's first tree, which PIN_SLEWS names; the top's
# tree and final stages then hold every pin to within 5 ps of them (flow/pin_slews.tcl).
if {[info exists ::env(PIN_SLEWS)]} {
    set slews {}
    set handle [open $::env(PIN_SLEWS).$corner]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\S+/(clk_core|clk_fl) ([0-9.]+)$} $line -> port slew]} {
            dict set slews $port [expr {max($slew, [dict exists $slews $port] ? [dict get $slews $port] : 0.0)}]
        } elseif {[string trim $line] ne ""} {
            fail "$::env(PIN_SLEWS).$corner: unparsed line '$line'"
        }
    }
    close $handle
    if {![dict exists $slews clk_core] || ![dict exists $slews clk_fl]} {
        fail "$::env(PIN_SLEWS).$corner lacks a clock port"
    }
} else {
    set slews [dict get {slow {clk_core 0.080 clk_fl 0.060} typ {clk_core 0.050 clk_fl 0.037} \
        fast {clk_core 0.033 clk_fl 0.025}} $corner]
}
dict for {port slew} $slews {
    set_input_transition $slew [get_ports $port]
}
set handle [open $views/${design}_$corner.slews w]
puts $handle $slews
close $handle

# The top's own tree and port cells replace the partition's clock source latency and port drivers, so the
# model must count neither.
set_clock_latency -source 0 [all_clocks]

file mkdir $views
set view $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $view

# The model gives the reset pins a setup check, which leaves their asserting edge an unconstrained endpoint at
# the top. The flops behind them have a recovery check, so the model's checks on these pins are renamed to it.
set handle [open $view]
set text [read $handle]
close $handle
foreach pin [lmap port [get_ports -quiet -filter "direction == input" {rst_* presetn}] { get_full_name $port }] {
    set start [string first "pin(\"$pin\")" $text]
    set end [string first "pin(" $text [expr {$start + 4}]]
    if {$start < 0 || $end < 0} {
        fail "$view has no pin $pin"
    }
    set part [string map {setup_rising recovery_rising hold_rising removal_rising} [string range $text $start $end-1]]
    set text [string replace $text $start $end-1 $part]
}

# Before the partition's tree is built its clock nets are single wires, so the model's clock tree latency is that
# of an unbuffered net. Those arcs are dropped, and the top times the partition with ideal clocks like its own
# registers.
if {$::env(STAGE) in {floorplan place}} {
    while {[set type [string first "_clock_tree_path;" $text]] >= 0} {
        set start [string last "timing() \{" $text $type]
        set depth 0
        for {set end [string first "\{" $text $start]} {$end < [string length $text]} {incr end} {
            set character [string index $text $end]
            if {$character eq "\{"} {
                incr depth
            } elseif {$character eq "\}" && [incr depth -1] == 0} {
                break
            }
        }
        set text [string replace $text $start $end]
    }
}

set handle [open $view w]
puts -nonewline $handle $text
close $handle

# Mean register latency of each clock inside the block and the number of registers that it is taken over, for
# the top's constraints, and the mean of the late arrivals alone, to which the top's tree stage balances its own
# branches' late arrivals.
set handle [open $views/${design}_$corner.latency.tcl w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $handle [list set block_latency($name) [mean_clock_arrival $clock]]
    puts $handle [list set block_registers($name) [dict size [lindex [::clock_arrival::measure $clock] 1]]]
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
            set total [expr {$total + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    if {!$count} {
        fail "no register of $name to take the late latency over"
    }
    puts $handle [list set block_late_latency($name) [expr {$total / $count}]]
}
close $handle
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
