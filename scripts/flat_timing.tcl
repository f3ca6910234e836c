source flow/kit.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/bbm_top.$mode.sdc"}]
set ideal [expr {$::env(PARASITICS) eq "none"}]

proc fail {message} {
    puts "FAIL: $message"
    exit 1
}

# the pins on the net that a driver pin drives, across the hierarchy
proc wire_loads {pin} {
    set loads {}
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] eq "wire"} {
                lappend loads [$edge to_pin]
            }
        }
        $edges finish
    }
    return $loads
}

# Each read runs with its messages caught, because the timer only warns about a cell, pin, net or object that it
# can't find, and such a warning leaves part of the design untimed.
proc quiet {command} {
    sta::redirect_string_begin
    set code [catch {uplevel #0 $command} result]
    set text [sta::redirect_string_end]
    set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
    if {$code} {
        lappend warnings $result
    }
    if {[llength $warnings]} {
        fail "[lindex $command 0] [lindex $command end]:\n[join [lrange $warnings 0 9] "\n"]"
    }
}

# inputs of the session
set inputs [list $::env(CHANNEL_NETLIST) $::env(TOP_NETLIST) $sdc]
if {!$ideal} {
    lappend inputs $::env(TOP_SPEF) $::env(CHANNEL_SPEF)
}
set missing {}
foreach file $inputs {
    if {![file isfile $file] || ![file size $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    fail "missing input: [join $missing ", "]"
}

quiet [list read_liberty $cell_lib($corner)]
foreach lib [sram_libs $corner] {
    quiet [list read_liberty $lib]
}

# both levels, linked flat
quiet [list read_verilog $::env(CHANNEL_NETLIST)]
quiet [list read_verilog $::env(TOP_NETLIST)]
quiet {link_design bbm_top}
set partitions {}
foreach instance [get_cells u_chan*] {
    if {[get_property $instance ref_name] eq "bbm_channel"} {
        lappend partitions [get_full_name $instance]
    }
}
if {[lsort $partitions] ne {u_chan0 u_chan1 u_chan2 u_chan3}} {
    fail "the top holds the partitions {$partitions}, not u_chan0 to u_chan3"
}

# The top's parasitics are read ahead of the partitions'. Read the other way round, the timer keeps only the top's
# part of each net that crosses a partition pin, and gives the loads inside no wire delay.
if {!$ideal} {
    quiet [list read_spef $::env(TOP_SPEF)]
    foreach partition $partitions {
        quiet [list read_spef -path $partition $::env(CHANNEL_SPEF)]
    }

    # a driver without parasitics is allowed only when nothing loads it
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set section ""
    set counts {}
    set loaded {}
    foreach line [split [string trimright $text] "\n"] {
        if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
            dict set counts $section $count
        } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
            set pin [sta::find_pin $name]
            if {$pin eq "NULL"} {
                fail "parasitic annotation lists $name, which the netlist does not hold"
            }
            if {[llength [wire_loads $pin]]} {
                lappend loaded $name
            }
        } elseif {$section eq "partially unannotated" && [regexp {^  ?\S+$} $line]} {
            continue
        } else {
            fail "parasitic annotation, line not understood: $line"
        }
    }
    if {[dict size $counts] != 2} {
        fail "parasitic annotation gave no count of unannotated drivers:\n$text"
    }
    set faults {}
    if {[dict get $counts "partially unannotated"]} {
        lappend faults "[dict get $counts "partially unannotated"] drivers have loads without parasitics"
    }
    if {[llength $loaded]} {
        lappend faults "[llength $loaded] nets have no parasitics, such as [lrange $loaded 0 9]"
    }
    if {[llength $faults]} {
        fail [join $faults "\n"]
    }
}

# With parasitics the clocks are propagated through the built tree, and the port budgets of the constraints count
# from its mean arrival.
set clock_tree_built [expr {!$ideal}]
quiet [list read_sdc $sdc]
if {!$ideal} {
    set_propagated_clock [all_clocks]
}

# The partitions' crossings between CLK_CORE and CLK_FL are asynchronous in the functional mode, and the
# partition's own constraints hold each to one period with no hold check. The top's constraints name no
# such path, since the top has no CLK_FL register, so the flat session restates them.
if {$mode eq "func"} {
    set_max_delay 10.0 -ignore_clock_latency -from [get_clocks CLK_CORE] -to [get_clocks CLK_FL]
    set_max_delay 10.0 -ignore_clock_latency -from [get_clocks CLK_FL] -to [get_clocks CLK_CORE]
    set_false_path -hold -from [get_clocks CLK_CORE] -to [get_clocks CLK_FL]
    set_false_path -hold -from [get_clocks CLK_FL] -to [get_clocks CLK_CORE]
}

# In shift mode the partition's constraints give the same form only to the D pins of the crossings' capture
# registers, which no scan flop loads while scan_en is high, and the flat session restates that for each
# partition. The SCD pins of those flops, and port paths into them, keep their checks.
if {$mode eq "shift"} {
    quiet {set channel_core_registers [get_cells -filter {full_name =~ u_chan*} [all_registers -clock CLK_CORE -cells]]}
    quiet {set channel_flash_registers [get_cells -filter {full_name =~ u_chan*} [all_registers -clock CLK_FL -cells]]}
    quiet {set channel_core_syncs [get_cells -filter {full_name =~ u_chan*/*sync*.stage?0?*} $channel_core_registers]}
    quiet {set channel_core_captures [concat [get_pins -of_objects $channel_core_syncs -filter {name == D}] \
        [get_pins {u_chan*/status_entry*/D u_chan*/status_code*/D}]]}
    quiet {set channel_flash_syncs [get_cells -filter {full_name =~ u_chan*/*sync*.stage?0?*} $channel_flash_registers]}
    quiet {set channel_flash_captures [concat [get_pins -of_objects $channel_flash_syncs -filter {name == D}] \
        [get_pins {u_chan*/u_channel_flash.half_entry*/D u_chan*/u_channel_flash.half_lpn*/D}] \
        [get_pins {u_chan*/u_channel_flash.half_die*/D u_chan*/u_channel_flash.half_block*/D}] \
        [get_pins {u_chan*/u_channel_flash.half_cancel*/D u_chan*/u_channel_flash.half_crc*/D}] \
        [get_pins {u_chan*/u_channel_flash.u_sequencer.poll_wait*/D u_chan*/u_channel_flash.u_sequencer.expired*/D}]]}
    set_max_delay 10.0 -ignore_clock_latency -from $channel_flash_registers -to $channel_core_captures
    set_false_path -hold -from $channel_flash_registers -to $channel_core_captures
    set_max_delay 10.0 -ignore_clock_latency -from $channel_core_registers -to $channel_flash_captures
    set_false_path -hold -from $channel_core_registers -to $channel_flash_captures
}
set parasitics [expr {$ideal ? "none, ideal clocks" : "$::env(TOP_SPEF), $::env(CHANNEL_SPEF) at $partitions, propagated clocks"}]

if {[info exists load_only]} {
    return
}

# worst and total negative slack
set handle [open $report w]
puts $handle "flat timing of bbm_top with u_chan0 to u_chan3 linked in, mode $mode, corner $corner"
puts $handle "netlists $::env(TOP_NETLIST), $::env(CHANNEL_NETLIST)"
puts $handle "parasitics $parasitics"
puts $handle "constraints $sdc"
puts $handle ""
puts $handle [format "%-6s %10s %10s %10s" check wns_ns tns_ns failing]
# release bars: setup in the functional mode at the slow corner, hold in either mode at the fast corner
set bars [dict create \
    setup [expr {$mode eq "func" && $corner eq "slow" ? $::env(SETUP_BAR_NS) : ""}] \
    hold [expr {$corner eq "fast" ? $::env(HOLD_BAR_NS) : ""}]]
set faults {}
foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    if {$worst > 1e6} {
        fail "no $check path was timed"
    }
    set failing [sta::endpoint_violation_count $side]
    puts $handle [format "%-6s %10.3f %10.3f %10d" $check $worst $total $failing]
    set bar [dict get $bars $check]
    if {$worst < 0} {
        lappend faults "negative $check slack, wns [format %.3f $worst] ns over $failing endpoints"
    } elseif {$bar ne "" && $worst < $bar} {
        lappend faults "$check slack [format %.3f $worst] ns under the release bar of $bar ns"
    }
}
close $handle
puts [string trimright [read [open $report]]]

# worst failing endpoints of each group
foreach {check side} {setup max hold min} {
    if {[sta::worst_slack_cmd $side] < 0} {
        report_checks -path_delay $side -slack_max 0 -group_path_count 10 -format end >> $report
    }
}
if {[llength $faults]} {
    fail "[join $faults "\n"]\nsee $report"
}
if {$ideal} {
    puts "NOT JUDGED: no negative slack, but with ideal clocks and no parasitics"
    exit 1
}
puts "PASS: flat timing, mode $mode, corner $corner"
