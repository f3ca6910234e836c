# Parasitics as the sign-off command extracts them ('signoff help timing', corners and parasitics): one
# extraction by the kit's rules with the cut resistances of the technology LEF, written once for each corner
# with its capacitance scaled, maximum at the slow corner and minimum at the fast one. The factors are those of
# the sign-off command's own SPEF headers (C_UNIT 1.12 PF slow, 1 PF typical, 0.88 PF fast); the resistances
# are the same at every corner there, and so they are here.
set parasitic_scale {slow 1.12 typ 1 fast 0.88}

# Writes PREFIX.CORNER.spef for each corner. The database must be written first, since extraction drops the
# router's patches from the wires in memory.
proc extract_corners {prefix} {
    global platform parasitic_scale
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    write_spef $prefix.nom.spef
    set handle [open $prefix.nom.spef]
    set text [read $handle]
    close $handle
    if {![regexp -line -indices {^\*C_UNIT 1 PF$} $text where]} {
        fail "$prefix.nom.spef: no '*C_UNIT 1 PF' line to scale"
    }
    dict for {corner scale} $parasitic_scale {
        set handle [open $prefix.$corner.spef w]
        puts -nonewline $handle [string replace $text {*}$where "*C_UNIT $scale PF"]
        close $handle
    }
    file delete $prefix.nom.spef
}

# reads each loaded corner's own file
proc read_corner_spefs {prefix} {
    foreach corner {slow fast} {
        if {![file exists $prefix.$corner.spef]} {
            fail "no parasitics $prefix.$corner.spef"
        }
        read_spef -corner $corner $prefix.$corner.spef
    }
}

# The parasitics go in before the constraints as well as after them, as sign-off reads them, because the port
# budgets' reference register is the one nearest the mean clock arrival when the constraints are read. Read on
# wires without parasitics it was another register, and an input path of the top read 0.25 ns apart.
proc read_constraints_on_spefs {prefix} {
    read_corner_spefs $prefix
    set ::clock_tree_built 1
    read_constraints func
    free_scan_enable
    set_propagated_clock [all_clocks]
    read_corner_spefs $prefix
}

# The SRAM views give the load limit of an output bus on the bus itself (A_DOUT, 64 fF), which the timer does
# not pass to the bus's pins, so neither the repair nor the timer's own check saw it; sign-off does. Returns
# {pin slack} for each placed SRAM output pin over its bus's limit less MARGIN percent, with the load at the slow
# corner.
proc sram_bus_misses {{margin 0}} {
    global srams
    set found {}
    foreach name $srams lib [sram_libs slow] {
        set handle [open $lib]
        set text [read $handle]
        close $handle
        foreach {match bus limit} [regexp -all -inline {bus\((\w+)\)\s*\{[^\}]*?max_capacitance\s*:\s*([0-9.]+)} $text] {
            foreach inst [instances_of $name] {
                set pins [get_pins -quiet "[$inst getName]/$bus\[*\]"]
                if {![llength $pins]} {
                    fail "sram_bus_misses: no pins $bus on [$inst getName]"
                }
                foreach pin $pins {
                    set net [get_nets -quiet -of_objects $pin]
                    if {![llength $net]} {
                        continue
                    }
                    tee -variable text [list report_net -digits 4 [get_full_name $net]]
                    if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
                        fail "sram_bus_misses: no total capacitance for [get_full_name $net]"
                    }
                    set load [expr {$high eq "" ? $low : $high}]
                    if {$load > $limit * (1.0 - $margin / 100.0)} {
                        lappend found [list [get_full_name $pin] [format %.4f [expr {$limit - $load}]]]
                    }
                }
            }
        }
    }
    return $found
}

# The worst slew and the worst capacitance pin at five digits, each as {kind pin slack} where its slack is below
# zero. The timer's violator lists leave out a capacitance slack within 1 fF, its comparison tolerance.
proc strict_limit_misses {} {
    tee -variable text {report_check_types -max_slew -max_capacitance -verbose -digits 5}
    set found {}
    set read {}
    set kind ""
    set pin ""
    foreach line [split $text "\n"] {
        if {[regexp {^max (slew|capacitance)$} [string trim $line] -> word]} {
            set kind $word
            set pin ""
        } elseif {[regexp {^Pin (\S+)} $line -> name]} {
            set pin $name
        } elseif {[regexp {^Slack\s+(-?[0-9.]+)} $line -> slack]} {
            if {$kind eq "" || $pin eq ""} {
                fail "strict_limit_misses: a slack without its kind or pin in the limit report"
            }
            lappend read $kind
            if {$slack < 0} {
                lappend found [list $kind $pin $slack]
            }
            set pin ""
        }
    }
    foreach kind {slew capacitance} {
        if {$kind ni $read} {
            fail "strict_limit_misses: no worst $kind pin in the limit report"
        }
    }
    return $found
}

# Release bars: an endpoint with less slack is a miss. Rounds that stopped at the first positive slack left
# the partition's hold at +0.001 ns in release 1.2.
set miss_bars {setup 0.25 hold 0.020}

# Every miss at the flow's two corners on the extracted wires, one line each, into FILE: setup endpoints under
# their bar at the slow corner, hold endpoints under theirs at the fast one, and pins over a slew, capacitance
# or fanout limit. Returns their number.
proc report_misses {file} {
    global miss_bars
    set misses {}
    foreach {side scene kind} {max slow setup min fast hold} {
        set bar [dict get $miss_bars $kind]
        tee -variable text [list report_checks -path_delay $side -scenes $scene -slack_max $bar -group_path_count 100000 \
            -endpoint_path_count 1 -format end -digits 5]
        foreach line [split $text "\n"] {
            if {[regexp {^\s*(\S+)\s+(?:\([^)]*\)\s+)?-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)\s*(?:\((?:VIOLATED|MET)\))?\s*$} $line -> pin slack]} {
                if {$slack < $bar || [string match "*(VIOLATED)*" $line]} {
                    lappend misses [list $kind $pin $slack]
                }
            } elseif {[string match "*(VIOLATED)*" $line]} {
                fail "report_misses: unparsed line '$line'"
            }
        }
    }
    tee -variable text {report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3}
    set kind ""
    foreach line [split $text "\n"] {
        if {[regexp {^max (slew|capacitance|fanout)} $line -> word]} {
            set kind $word
        } elseif {$kind eq "fanout" && [regexp {^\s*(\S+)\s+([0-9]+)\s+[0-9]+\s+(?:-[0-9]+\s+)?\(VIOLATED\)} $line -> pin limit]} {
            # Sign-off counts no antenna diode in a fanout. The timer prints a fanout miss with or without its slack;
            # this branch comes before the one for slew and capacitance, which a line with its slack matches too: until
            # 513849e such a line counted the diodes (a release build round listed 10 loads, 2 of them diodes).
            set loads 0
            foreach iterm [[[sta::sta_to_db_pin [get_pins $pin]] getNet] getITerms] {
                if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
                    incr loads
                }
            }
            if {$loads > $limit} {
                lappend misses [list fanout $pin [expr {$limit - $loads}]]
            }
        } elseif {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
            lappend misses [list $kind $pin $slack]
        } elseif {[string match "*(VIOLATED)*" $line]} {
            fail "report_misses: unparsed line '$line'"
        }
    }
    # The violator list of slew and capacitance leaves out a slack within the timer's tolerance of 1 fF (a release
    # build's top kept a driver at 300.44 fF against its 300 fF limit through its ECO stage, and sign-off failed
    # it), so the worst endpoint of each side and the worst slew and capacitance pin are read again at five digits.
    foreach {side scene kind} {max slow setup min fast hold} {
        tee -variable text [list report_checks -path_delay $side -scenes $scene -group_path_count 1 \
            -endpoint_path_count 1 -format end -digits 5]
        set bar [dict get $miss_bars $kind]
        set read 0
        foreach line [split $text "\n"] {
            if {[regexp {^\s*(\S+)\s+(?:\([^)]*\)\s+)?-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)\s*\((?:VIOLATED|MET)\)\s*$} $line -> pin slack]} {
                incr read
                if {$slack < $bar && [lsearch -exact [lmap miss $misses { lrange $miss 0 1 }] [list $kind $pin]] < 0} {
                    lappend misses [list $kind $pin $slack]
                }
            } elseif {[string match "*(VIOLATED)*" $line] || [string match "*(MET)*" $line]} {
                fail "report_misses: unparsed line '$line'"
            }
        }
        if {!$read} {
            fail "report_misses: no $kind endpoint in the worst-path report"
        }
    }
    foreach miss [strict_limit_misses] {
        if {[lsearch -exact [lmap listed $misses { lrange $listed 0 1 }] [lrange $miss 0 1]] < 0} {
            lappend misses $miss
        }
    }
    foreach miss [sram_bus_misses] {
        lappend misses [list capacitance {*}$miss]
    }
    set handle [open $file w]
    foreach miss $misses {
        puts $handle [join $miss " "]
    }
    close $handle
    puts "misses: [llength $misses] ([llength [lsearch -all -index 0 $misses setup]] setup,\
        [llength [lsearch -all -index 0 $misses hold]] hold, [llength [lsearch -all -index 0 $misses slew]] slew,\
        [llength [lsearch -all -index 0 $misses capacitance]] capacitance, [llength [lsearch -all -index 0 $misses fanout]] fanout)"
    return [llength $misses]
}
