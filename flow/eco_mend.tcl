source flow/common.tcl
source flow/scan.tcl
source flow/parasitics.tcl
set_thread_count $::env(THREADS)

# The top's mend of the slew and capacitance misses that its ECO rounds leave (flow/eco_mend.py): the stage
# ECO_IN and its parasitics at each corner in, the stage ECO_OUT out. Each missing net is mended at its driver
# alone. A buffer is replaced by the smallest buffer whose capacitance limit at the slow corner is at least
# 1.5 times the net's load there; any other driver, or a sg13g2_buf_16 short of that, gets a buffer beside it
# that takes over the routed wire. Nothing else is repaired: a whole round also repairs setup and hold to its
# margins, routes the nets of every cell that it changed again, and a net beside those can gain enough coupling
# to miss in turn. Here only the mended cells' nets and those of the cells that legalization moves are routed
# again. The steps that route those nets again and mend antennas are the rounds' own (flow/eco.tcl), repeated
# here: moving them out of flow/eco.tcl would change an input of both levels' rounds and build both again.
set from $::env(ECO_IN)
load_corners $from
source $platform/setRC.tcl
set_dont_use $dont_use
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# each buffer size's capacitance limit at its output, from the slow corner's Liberty
proc buffer_limits {} {
    global cell_lib
    set handle [open $cell_lib(slow)]
    set text [read $handle]
    close $handle
    set limits {}
    foreach {span size} [regexp -all -inline -indices {cell\s*\(\s*"?sg13g2_buf_(\d+)"?\s*\)} $text] {
        set size [string range $text {*}$size]
        set at [string first max_capacitance $text [lindex $span 1]]
        if {$at < 0 || ![regexp {^max_capacitance\s*:\s*([0-9.]+)} [string range $text $at [expr {$at + 60}]] -> limit]} {
            fail "eco_mend: $cell_lib(slow) gives no max_capacitance for sg13g2_buf_$size"
        }
        dict set limits $size $limit
    }
    if {[dict size $limits] < 2} {
        fail "eco_mend: $cell_lib(slow) gives [dict size $limits] buffer sizes"
    }
    return $limits
}

# the net's load on its extracted wires, at the corner where it is largest (the slow one)
proc net_load {net} {
    tee -variable text [list report_net -digits 4 $net]
    if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        fail "eco_mend: no total capacitance for $net"
    }
    return [expr {$high eq "" ? $low : $high}]
}

# the nets of the slew and capacitance misses that the stage ECO_IN left, by name
proc missing_nets {} {
    global out from
    set handle [open $out/$from.misses]
    set lines [split [string trim [read $handle]] "\n"]
    close $handle
    set nets {}
    foreach line $lines {
        if {[llength $line] != 3} {
            fail "eco_mend: $out/$from.misses: unparsed line '$line'"
        }
        lassign $line kind name slack
        if {$kind ni {slew capacitance}} {
            continue
        }
        set port [get_ports -quiet $name]
        if {[llength $port]} {
            set dbnet [[sta::sta_to_db_port $port] getNet]
        } else {
            set pin [get_pins -quiet $name]
            if {![llength $pin]} {
                fail "eco_mend: no pin $name"
            }
            set dbnet [[sta::sta_to_db_pin $pin] getNet]
        }
        if {$dbnet eq "NULL" || $dbnet eq ""} {
            fail "eco_mend: no net at $name"
        }
        dict lappend nets [$dbnet getName] "$kind $name $slack"
    }
    return $nets
}

set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
read_constraints_on_spefs $out/$from

set limits [buffer_limits]
set sizes [lsort -integer [dict keys $limits]]
set mended 0
dict for {name found} [missing_nets] {
    set dbnet [$block findNet $name]
    set driver ""
    foreach iterm [$dbnet getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        puts "eco_mend: $name ([join $found {, }]) has no driving cell and is left"
        continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set load [net_load $name]
    set chosen ""
    if {[regexp {^sg13g2_buf_(\d+)$} $master -> size]} {
        foreach bigger $sizes {
            if {$bigger > $size && [dict get $limits $bigger] >= 1.5 * $load} {
                set chosen sg13g2_buf_$bigger
                break
            }
        }
    }
    if {$chosen ne ""} {
        replace_cell [get_cells [$inst getName]] $chosen
        puts [format "eco_mend: %s (%s), %.4f pF, %s %s replaced by %s" $name [join $found {, }] $load $master \
            [$inst getName] $chosen]
    } else {
        set cell sg13g2_buf_8
        if {[dict get $limits 8] < 1.5 * $load} {
            set cell sg13g2_buf_16
        }
        lassign [box_microns [$driver getBBox]] x0 y0 x1 y1
        set buffer [insert_buffer -buffer_cell $cell -net $name -location [list [expr {($x0 + $x1) / 2}] \
            [expr {($y0 + $y1) / 2}]] -buffer_name ecomend]
        puts [format "eco_mend: %s (%s), %.4f pF, %s %s given %s %s beside it" $name [join $found {, }] $load \
            $master [$inst getName] $cell [get_full_name $buffer]]
    }
    incr mended
}
puts "eco_mend: $mended nets mended"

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
        puts "eco_mend: [$inst getName] ([[$inst getMaster] getName]) added, resized or moved"
        incr changed
    }
}
global_route -end_incremental -allow_congestion
filler_placement $fillers
global_connect
detailed_route -output_drc $out/$::env(ECO_OUT).drc.rpt -droute_end_iter 64 -verbose 1
puts "eco_mend: $changed cells added, resized or moved"

# antennas on the routed wires, mended by diodes as in the rounds, with the top's allowance for congestion
set violations [check_antennas]
for {set round 0} {$violations && $round < 3} {incr round} {
    puts "eco_mend: round $round, $violations antenna violations"
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 20 -allow_congestion
    detailed_placement
    filler_placement $fillers
    global_connect
    detailed_route -output_drc $out/$::env(ECO_OUT).drc.rpt -droute_end_iter 64 -verbose 1
    set violations [check_antennas]
}
set violations [check_antennas -report_file $out/$::env(ECO_OUT).antenna.rpt]
puts "eco_mend: $violations antenna violations left"
write_stage $::env(ECO_OUT)
