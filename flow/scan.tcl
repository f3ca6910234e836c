set scan_flop sg13g2_sdfrbpq_1
# The top's 64 refetch records put most of its flops on its 15 CLK_CORE chains, and its scan ports are fixed by
# the interface, so its chains may be longer. 600 flops shift in 24 us at the 40 ns shift period.
set scan_limit {bbm_channel 300 bbm_top 600}
set chain_plan {
    bbm_channel {clk_core 11 clk_fl 5}
    bbm_top {clk_core 15 pclk 1}
}

# The flow leaves the scan enable and test_mode free, so that repair sees the shift paths' hold as well, and the
# resets' paths through the synchronizer bypass to every flop. Both are held steady by the tester around every
# capture edge, so the flow times no path from them. The modes of sign-off hold them by case analysis, and
# hold_scan_enable puts that back for the flow's own checks.
proc free_scan_enable {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
    set_false_path -from [get_ports {scan_en test_mode}]
}

# shift mode's hold on the crossings, which the flow repairs in the functional mode
set ::flow_hold_crossings 1

proc hold_scan_enable {} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

# the port that clocks a pin, traced back through buffers, inverters and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
        lassign [driver_of $net] kind driver
        if {$kind eq "port"} {
            return $driver
        }
        if {$kind ne "pin"} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

proc flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^sg13g2_s?dfrbpq?_[12]$} [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $found
}

# Every flop becomes its scan twin in place, keeping name and nets. The scan enable goes to every flop now and
# the scan inputs once placement gives the order.
proc swap_scan_flops {} {
    global scan_flop
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $scan_flop]
    set enable [$block findNet scan_en]
    if {$enable eq "NULL"} {
        set enable [odb::dbNet_create $block scan_en]
        [$block findBTerm scan_en] connect $enable
    }
    set count 0
    foreach inst [flops] {
        set old [[$inst getMaster] getName]
        if {$old eq $scan_flop} {
            continue
        }
        if {$old ne "sg13g2_dfrbpq_1"} {
            fail "no scan twin for [$inst getName] ($old)"
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block $master $name]
        foreach {pin net} $nets {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SCE] connect $enable
        incr count
    }
    puts "scan: $count flops swapped to $scan_flop"
}

# driven by a tie cell, directly or through synthesis' output buffer
proc tied_low {net} {
    lassign [driver_of $net] kind driver
    if {$kind ne "pin"} {
        return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {$master eq "sg13g2_buf_1"} {
        return [tied_low [[[$driver getInst] findITerm A] getNet]]
    }
    expr {$master eq "sg13g2_tielo"}
}

proc location {inst} {
    lassign [$inst getLocation] x y
    list [microns $x] [microns $y]
}

# a synchronizer's first stage can't end a chain, since the scan output would read a metastable flop
proc first_stage {inst} {
    regexp {stage\\?\[0\\?\]|sync\.d\$|_sync_n\$} [$inst getName]
}

# The flops of one clock are cut into equal vertical strips, one a chain. Each chain runs north up the strip's west
# half and back down its east half, so that it starts and ends near the south edge.
proc order_domain {insts chains} {
    set sorted [lsort -real -index 1 [lmap inst $insts { list $inst {*}[location $inst] }]]
    set size [expr {int(ceil(double([llength $sorted]) / $chains))}]
    set result {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set strip [lrange $sorted [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]
        set half [expr {[llength $strip] / 2}]
        set west [lsort -real -index 2 [lrange $strip 0 [expr {$half - 1}]]]
        set east [lsort -real -decreasing -index 2 [lrange $strip $half end]]
        set order [lmap item [concat $west $east] { lindex $item 0 }]
        for {set end [expr {[llength $order] - 1}]} {$end > 0 && [first_stage [lindex $order $end]]} {incr end -1} {}
        if {$end != [llength $order] - 1} {
            set last [lindex $order $end]
            set order [concat [lreplace $order $end $end] [list $last]]
        }
        lappend result $order
    }
    return $result
}

# the net at the core side of a port, past the port buffer if one was inserted
proc inner_net {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        fail "no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

proc stitch_chains {report} {
    global scan_limit
    set block [ord::get_db_block]
    # the design's own chains are the scan outputs still tied low; the others pass through to blocks
    set indexes {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
            continue
        }
        if {[$bterm getNet] eq "NULL"} {
            continue
        }
        if {[tied_low [$bterm getNet]]} {
            lappend indexes $index
        }
    }
    set indexes [lsort -integer $indexes]
    set own [llength $indexes]
    if {!$own} {
        fail "no scan output is free for a chain"
    }
    set domains {}
    foreach inst [flops] {
        set clock [clock_port [$inst findITerm CLK]]
        if {$clock eq ""} {
            fail "no clock port found for [$inst getName]"
        }
        dict lappend domains $clock $inst
    }

    # chains a clock in a fixed plan, since each level's constraints time every scan port against its chain's clock
    global design chain_plan
    set shares [dict get $chain_plan $design]
    if {[lsort [dict keys $shares]] ne [lsort [dict keys $domains]]} {
        fail "flops on clocks [dict keys $domains], the chain plan has [dict keys $shares]"
    }
    if {[tcl::mathop::+ {*}[dict values $shares]] != $own} {
        fail "the chain plan has [tcl::mathop::+ {*}[dict values $shares]] chains, the design $own free scan outputs"
    }

    set handle [open $report w]
    set count 0
    dict for {clock share} $shares {
        foreach order [order_domain [dict get $domains $clock] $share] {
            set index [lindex $indexes $count]
            if {[llength $order] > [dict get $scan_limit $design]} {
                fail "chain $index has [llength $order] flops, over [dict get $scan_limit $design]"
            }
            set net [inner_net scan_in\[$index\]]
            foreach inst $order {
                [$inst findITerm SCD] connect $net
                set net [[$inst findITerm Q] getNet]
            }

            # the output port leaves its tie cell for the chain's last flop
            set bterm [$block findBTerm scan_out\[$index\]]
            set old [$bterm getNet]
            lassign [driver_of $old] kind driver
            $bterm disconnect
            if {[[[$driver getInst] getMaster] getName] eq "sg13g2_buf_1"} {
                odb::dbInst_destroy [$driver getInst]
                odb::dbNet_destroy $old
            }
            $bterm connect $net

            puts $handle "chain $index clock $clock length [llength $order]"
            foreach inst $order {
                puts $handle "  [$inst getName]"
            }
            incr count
        }
    }
    close $handle

    # tie cells whose only loads were the scan outputs
    foreach inst [instances_of sg13g2_tielo] {
        set net [[$inst findITerm L_LO] getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
    puts "scan: $count chains over [dict size $domains] clocks, [dict values [dict map {clock share} $shares {list $share}]] a clock"
}
