# The top's own steps in each ECO round, read by flow/eco.tcl.

# The trunk target holds the five regional CLK_CORE gates' clock inputs within 150 ps of each other at the slow
# corner. The trunk's arms are equal in stages and length, but each arm's wire delay follows the layers that the
# router gives its nets: the CTS stage of the closure pass estimated the gates within 37 ps, and its routed wires
# put the west arm's gates 149 ps after the east arm's, the second pass's 65 ps (runs/closure.rst). A
# gate whose CLK input arrives over 50 ps before the latest of the five, on the extracted wires at the slow corner,
# gets a buffer beside it in front of that input; of the buffer sizes, the one whose own delay comes nearest to the
# gap is kept, unless it leaves the gate within 10 ps of where it was, and a second is added if the gap left is
# still over 50 ps. The buffer's delay is read between its pins; its two nets are estimated from placement until
# the next round extracts them.
proc balance_regional_gates {} {
    set pins {}
    foreach index {0 1 2 3 4} {
        set pin [get_pins -quiet u_clock_ctrl.g_gate\\\[$index\\\].u_gate.u_cell/CLK]
        if {![llength $pin]} {
            fail "eco: regional gate $index not found"
        }
        lappend pins $pin
    }
    set latest [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin arrival_max_rise }]]
    set count 0
    foreach pin $pins {
        for {set k 0} {$k < 2} {incr k} {
            set gap [expr {$latest - [get_property $pin arrival_max_rise]}]
            if {$gap <= 0.050} {
                break
            }
            set iterm [sta::sta_to_db_pin $pin]
            lassign [box_microns [[$iterm getInst] getBBox]] x0 y0 x1 y1
            set buffer [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [list $pin] -location [list $x0 $y0] \
                -buffer_name ecotrunktrim]
            set name [get_full_name $buffer]
            set chosen ""
            set best ""
            foreach cell {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1} {
                replace_cell $buffer $cell
                set delay [expr {[get_property [get_pins $name/X] arrival_max_rise] - \
                    [get_property [get_pins $name/A] arrival_max_rise]}]
                if {$best eq "" || abs($gap - $delay) < $best} {
                    set best [expr {abs($gap - $delay)}]
                    set chosen $cell
                }
            }
            if {$best >= $gap - 0.010} {
                # no size brings the gate nearer the latest by 10 ps: the buffer is taken out again
                set inst [[ord::get_db_block] findInst $name]
                set input [[$inst findITerm A] getNet]
                set output [[$inst findITerm X] getNet]
                odb::dbInst_destroy $inst
                $iterm disconnect
                $iterm connect $input
                odb::dbNet_destroy $output
                puts [format "eco: %s %.3f ns before the latest regional gate, no buffer size brings it nearer" \
                    [get_full_name $pin] $gap]
                break
            }
            replace_cell $buffer $chosen
            incr count
            puts [format "eco: %s %.3f ns before the latest regional gate, %s %s put in front" [get_full_name $pin] \
                $gap $chosen $name]
        }
    }
    puts "eco: $count buffers in front of early regional gates"
}

# A weak driver on a long net makes its path's delay hang on the load that the next routing gives it: in the first
# release build the path from record_create into u_commit_order.journal_index ran through six buf_1/buf_2 repair
# buffers and a sg13g2_sdfrbpq_1, four of them at 0.23-0.39 pF and 1.2-2.0 ns of slew, well inside the kit's
# 2.5 ns limit, so that no slew or capacitance repair saw them. Its slack read -1.035, -2.464 and -0.642 ns on the
# extraction after rounds 1-3, while the setup repair of round 3 had estimated +0.193 ns (runs/release.rst). Each
# driver output over 0.75 ns of slew at the slow corner, on a path within 1 ns of its required time, gets a
# sg13g2_buf_8 beside it that takes over its routed wire, before the setup repair; a driver whose slew an earlier
# buffer has already brought under 0.75 ns is passed over. A new buffer is not resized here: a resized cell's net
# would lose its extracted parasitics in the middle of the step, which the estimator refuses (EST-0104).
proc buffer_weak_drivers {} {
    set slack_limit 1.0
    set slew_limit 0.75
    set drivers {}
    foreach end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
            -slack_max $slack_limit -sort_by_slack] {
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {$iterm eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
                continue
            }
            set slew [get_property $pin slew_max]
            if {$slew ne "" && $slew > $slew_limit} {
                dict set drivers [get_full_name $pin] $slew
            }
        }
    }
    set count 0
    foreach name [dict keys $drivers] {
        set pin [get_pins $name]
        set slew [get_property $pin slew_max]
        if {$slew <= $slew_limit} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        lassign [box_microns [$iterm getBBox]] x0 y0 x1 y1
        set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [[$iterm getNet] getName] \
            -location [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] -buffer_name ecodrive]
        incr count
        puts [format "eco: %s (%s) %.3f ns of slew, %.3f ns with %s" $name [[[$iterm getInst] getMaster] getName] \
            $slew [get_property $pin slew_max] [get_full_name $buffer]]
    }
    puts "eco: $count weak drivers on paths within $slack_limit ns of their required time buffered"
}

# Sign-off counts fanout with the antenna diodes aside, but the timer and repair_design count a diode's pin as a
# load like any other (the kit's Liberty gives every input a fanout load of 1). Each ECO round's antenna repair
# puts diodes on routed nets, and the next round's repair_design then split a net of eight loads or fewer with a
# fanout buffer: on the fourth round of the build of 633092b the two fanout violations were buffers of the rounds
# before, driving 7 loads and 3 diodes and 6 loads and 4 diodes, and the split left a sg13g2_buf_1 in the middle
# of seven loads spread over 1,086 um, which missed its capacitance limit on the next extraction (fanout13324/X,
# -0.024 pF, and with a 20% margin fanout13326/X, -0.028 pF; runs/area_recovery.rst). A net whose loads other
# than diodes are within the Liberty's default_max_fanout, but whose pins with the diodes exceed it, is marked
# do-not-touch for repair_design alone and freed again before the setup repair; its slew and capacitance on the
# extracted wires are still mended by buffer_violators before and after the repair.
proc diode_fanout_limit {} {
    global cell_lib
    set handle [open $cell_lib(slow)]
    set text [read $handle]
    close $handle
    if {![regexp -line {^\s*default_max_fanout\s*:\s*([0-9.]+)\s*;} $text -> limit]} {
        fail "eco: $cell_lib(slow) gives no default_max_fanout"
    }
    return $limit
}

set ::diode_held_nets {}
proc hold_diode_fanout_nets {} {
    set limit [diode_fanout_limit]
    set ::diode_held_nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
            continue
        }
        set loads [llength [$net getBTerms]]
        set diodes 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                incr diodes
            } else {
                incr loads
            }
        }
        if {$diodes && $loads <= $limit && $loads + $diodes > $limit} {
            $net setDoNotTouch 1
            lappend ::diode_held_nets $net
            puts "eco: [$net getName] has $loads loads and $diodes antenna diodes, held from repair_design"
        }
    }
    puts "eco: [llength $::diode_held_nets] nets over the fanout limit of $limit only by antenna diodes held"
}

proc free_diode_fanout_nets {} {
    foreach net $::diode_held_nets {
        $net setDoNotTouch 0
    }
    set ::diode_held_nets {}
}

proc level_before_repair {} {
    balance_regional_gates
    hold_diode_fanout_nets
}

proc level_before_setup {} {
    free_diode_fanout_nets
    buffer_weak_drivers
}

# The top's setup repair in the ECO rounds removes no buffer. On the routed database of the first release build
# of 1.1 the first round's setup repair stopped at its first move with GRT-0703, twice (the second time without
# the weak-driver buffer at a partition pin that the first had). Its first move is buffer removal, and GRT-0703
# comes from the router's merge of the routes of the two nets that a removal joins (no segment connects to the
# pin position). Sizing, buffering, cloning and pin swaps stay. The partition's rounds did not meet it and are
# unchanged.
rename repair_timing stock_repair_timing
proc repair_timing {args} {
    stock_repair_timing -skip_buffer_removal {*}$args
}

# The top's ECO rounds mend antennas with the same allowance for global routing congestion as the routing
# stage (flow/route.tcl). In the first release build of 1.1 the first round's global route ended with
# congestion, which that route allows (GRT-0115), and detailed routing took it to 0 violations; the antenna
# repair after it routed its diodes' nets again without the allowance, so their guides were marked congested
# and detailed routing refused them (DRT-0352).
rename repair_antennas stock_repair_antennas
proc repair_antennas {args} {
    stock_repair_antennas {*}$args -allow_congestion
}
