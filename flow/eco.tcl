source flow/common.tcl
source flow/scan.tcl
source flow/parasitics.tcl
set_thread_count $::env(THREADS)

# One round of the ECO stage: the stage ECO_IN and its parasitics at each corner in, the stage ECO_OUT out.
# flow/eco_rounds.py runs the rounds and extracts each result.
set from $::env(ECO_IN)
load_corners $from
source $platform/setRC.tcl
set_dont_use $dont_use
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# The parasitics are sign-off's own at each corner, so the margins cover only what a net that the repair changes
# gains once it is routed; the stage's next round judges those nets on their extraction (runs/closure.rst,
# parasitics). The same capacitance margin holds for the SRAM output buses below.
set margins [dict create slew 5 cap 5 setup [expr {[dict get $miss_bars setup] + 0.1}] \
    hold [expr {[dict get $miss_bars hold] + 0.02}]]

# A net that the router took round a detour can miss slew or capacitance on its extracted wires where the repair's
# estimate of it does not. A net that misses at its driver gets a buffer beside the driver that takes over the
# routed wire; a net whose driver passes but whose far loads miss (a long wire's own resistance) gets a buffer
# beside those loads that drives them alone. An SRAM output within the capacitance margin of its bus's limit is
# buffered at its driver too, since the timer's repair does not see that limit, and an untouched net can gain
# coupling once its neighbours are routed again (u_journal A_DOUT[18]: 63.7 fF before a round, 64.8 fF after,
# against 64 fF; runs/closure.rst). This runs before the repair and again after it, and the new cells'
# nets are routed again below. Antenna diodes are passed over as loads: they sit beside the pins they guard.
proc buffer_violators {} {
    set block [ord::get_db_block]
    tee -variable text {report_check_types -max_slew -max_capacitance -violators -digits 3}
    set at_driver {}
    set far {}
    foreach line [split $text "\n"] {
        if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            continue
        }
        set port [get_ports -quiet $name]
        if {[llength $port]} {
            set dbnet [[sta::sta_to_db_port $port] getNet]
            set iterm ""
        } else {
            set iterm [sta::sta_to_db_pin [get_pins -quiet $name]]
            set dbnet [sta::sta_to_db_net [get_nets -quiet -of_objects [get_pins -quiet $name]]]
        }
        if {$dbnet eq "NULL" || $dbnet eq ""} {
            fail "eco: no net at the violating pin $name"
        }
        if {[$dbnet getSigType] eq "CLOCK"} {
            continue
        }
        set net [$dbnet getName]
        if {$iterm eq "" || [$iterm isOutputSignal]} {
            dict set at_driver $net 1
        } elseif {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            dict lappend far $net $name
        }
    }
    foreach miss [sram_bus_misses [dict get $::margins cap]] {
        set dbnet [sta::sta_to_db_net [get_nets -of_objects [get_pins [lindex $miss 0]]]]
        dict set at_driver [$dbnet getName] 1
    }
    # a miss within the timer's tolerance, which the list above leaves out and repair_design, on its placement
    # estimate, does not see: a release build's top kept place10418/X at 300.44 fF through four rounds
    foreach miss [strict_limit_misses] {
        set pin [get_pins -quiet [lindex $miss 1]]
        if {![llength $pin]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set dbnet [$iterm getNet]
        if {$dbnet eq "NULL" || [$dbnet getSigType] eq "CLOCK"} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            dict set at_driver [$dbnet getName] 1
        } elseif {[[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            dict lappend far [$dbnet getName] [lindex $miss 1]
        }
    }
    set count 0
    foreach name [lsort -unique [concat [dict keys $at_driver] [dict keys $far]]] {
        set dbnet [$block findNet $name]
        set driver ""
        foreach iterm [$dbnet getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            continue
        }
        lassign [box_microns [$driver getBBox]] x0 y0 x1 y1
        set dx [expr {($x0 + $x1) / 2}]
        set dy [expr {($y0 + $y1) / 2}]
        if {![dict exists $at_driver $name]} {
            set loads [lsort -unique [dict get $far $name]]
            set sx 0.0
            set sy 0.0
            foreach load $loads {
                lassign [box_microns [[sta::sta_to_db_pin [get_pins $load]] getBBox]] x0 y0 x1 y1
                set sx [expr {$sx + ($x0 + $x1) / 2}]
                set sy [expr {$sy + ($y0 + $y1) / 2}]
            }
            set lx [expr {$sx / [llength $loads]}]
            set ly [expr {$sy / [llength $loads]}]
            if {abs($lx - $dx) + abs($ly - $dy) > 100} {
                insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $loads] -location [list $lx $ly] \
                    -buffer_name ecofarbuf
                incr count
                continue
            }
        }
        set cell sg13g2_buf_8
        if {[[[$driver getInst] getMaster] getName] in {sg13g2_buf_8 sg13g2_buf_16}} {
            set cell sg13g2_buf_16
        }
        insert_buffer -buffer_cell $cell -net $name -location [list $dx $dy] -buffer_name ecobuf
        incr count
    }
    puts "eco: $count drivers or far loads of extracted slew or capacitance misses buffered"
}

# Sign-off holds every register's clock pin to 150 ps of slew at the typical corner, and the tree builder can leave
# a register on a long branch net. A register over 150 ps here at the slow corner gets a buffer of its own beside
# it; the worst pin of the partition's first pass read 215 ps here and 191 ps in sign-off. The SRAMs' clock pins
# passed there and are left alone, since a buffer in front of one costs its inputs hold.
proc buffer_clock_pins {} {
    set count 0
    foreach pin [all_registers -clock_pins] {
        set slew [get_property $pin slew_max]
        set iterm [sta::sta_to_db_pin $pin]
        if {$slew eq "" || $slew <= 0.150 || [[[$iterm getInst] getMaster] isBlock]} {
            continue
        }
        lassign [box_microns [$iterm getBBox]] x0 y0 x1 y1
        insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin] \
            -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] -buffer_name ecoclkbuf
        incr count
    }
    puts "eco: $count register clock pins over 150 ps given a buffer of their own"
}

# The tree builder puts a gate's SRAMs on a tree of their own, which it does not balance against the gate's
# registers; at the top the map SRAMs were clocked 1.5 ns before the map registers. An SRAM clock pin that
# arrives over 0.3 ns before the mean of its clock's registers at the slow corner gets buffers in front of it,
# each taken as 0.12 ns.
proc balance_macro_clocks {} {
    set count 0
    foreach clock [all_clocks] {
        set total 0.0
        set sinks 0
        set srams {}
        foreach pin [all_registers -clock_pins -clock $clock] {
            set iterm [sta::sta_to_db_pin $pin]
            set master [[$iterm getInst] getMaster]
            if {[string match RM_IHPSG13_* [$master getName]]} {
                lappend srams $pin
            } elseif {![$master isBlock]} {
                set total [expr {$total + [get_property $pin arrival_max_rise]}]
                incr sinks
            }
        }
        if {!$sinks} {
            continue
        }
        set mean [expr {$total / $sinks}]
        foreach pin $srams {
            set early [expr {$mean - [get_property $pin arrival_max_rise]}]
            if {$early <= 0.3} {
                continue
            }
            lassign [box_microns [[sta::sta_to_db_pin $pin] getBBox]] x0 y0 x1 y1
            for {set k [expr {round($early / 0.12)}]} {$k > 0} {incr k -1} {
                insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $pin] -location [list $x0 $y0] \
                    -buffer_name ecosramclk
                incr count
            }
            puts [format "eco: %s clocked %.3f ns before the mean of the %s registers" [get_full_name $pin] $early \
                [get_full_name $clock]]
        }
    }
    puts "eco: $count buffers in front of early SRAM clock pins"
}

# A level's own steps stand in flow/<level>/eco.tcl, read here where one exists: it defines level_before_repair,
# run before the repair of slew and capacitance, and level_before_setup, run before the setup repair. At the top
# they are the regional gates' trim and the buffering of weak drivers on near-critical paths.
proc level_before_repair {} {}
proc level_before_setup {} {}
if {[file exists flow/$design/eco.tcl]} {
    source flow/$design/eco.tcl
}

# setup and hold against the extracted wires, with the nets of every new, resized or moved cell routed again
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental

# Placement estimates first and the extracted wires over them, so that a net that the repair changes is
# estimated from its placement and not by wire load.
estimate_parasitics -placement
read_constraints_on_spefs $out/$from
buffer_violators
balance_macro_clocks
level_before_repair

puts "eco: margins $margins"
repair_design -slew_margin [dict get $margins slew] -cap_margin [dict get $margins cap]
buffer_clock_pins
level_before_setup
repair_timing -setup -setup_margin [dict get $margins setup] -repair_tns 100
repair_timing -hold -hold_margin [dict get $margins hold]
buffer_violators
detailed_placement
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getWire] ne "NULL" && ![$net isSpecial]} {
                odb::dbWire_destroy [$net getWire]
            }
        }
        incr changed
    }
}
global_route -end_incremental -allow_congestion
filler_placement $fillers
global_connect
detailed_route -output_drc $out/$::env(ECO_OUT).drc.rpt -droute_end_iter 64 -verbose 1
puts "eco: $changed cells added, resized or moved for timing"


# antennas that routing and the timing repair left, mended by diodes on the routed wires, a few rounds at most
set violations [check_antennas]
for {set round 0} {$violations && $round < 3} {incr round} {
    puts "eco: round $round, $violations antenna violations"
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20
    detailed_placement
    filler_placement $fillers
    global_connect
    detailed_route -output_drc $out/$::env(ECO_OUT).drc.rpt -droute_end_iter 64 -verbose 1
    set violations [check_antennas]
}

set violations [check_antennas -report_file $out/$::env(ECO_OUT).antenna.rpt]
puts "eco: $violations antenna violations left"
write_stage $::env(ECO_OUT)
