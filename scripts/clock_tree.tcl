set load_only 1
source scripts/flat_timing.tcl

set core_insertion $::env(CORE_INSERTION_NS)
set core_skew $::env(CORE_SKEW_NS)
set flash_insertion $::env(FL_INSERTION_NS)
set flash_skew $::env(FL_SKEW_NS)
set trunk_spread $::env(TRUNK_SPREAD_NS)
set gated_share $::env(GATED_SHARE_PCT)
set trunk_report $::env(TRUNK_REPORT)
set gate_report $::env(GATE_REPORT)
set clock_gates {sg13g2_slgcp_1 sg13g2_lgcp_1}
set enable_pin GATE

set faults {}
if {$ideal} {
    lappend faults "no parasitics, so none of the figures above measures a built tree"
    set_propagated_clock [all_clocks]
    set parasitics "none, clocks propagated without wire delay"
}

set sink_pins {}
foreach pin [all_registers -clock_pins] {
    dict set sink_pins $pin 1
}

proc edge_time {clock edge} {
    lassign [$clock waveform] rise fall
    expr {$edge eq "rise" ? $rise : $fall}
}

# The clock's network from its port, through buffers, inverters and clock gates, to the register and macro clock
# pins. Each reached pin keeps its driver, the inversions on its way and the first clock gate that it passed.
proc trace_clock {name} {
    global sink_pins clock_gates
    set clock [sta::find_clock $name]
    set source [lindex [$clock sources] 0]
    set network [dict create sinks {} gates {} strays {} driver {} inverted {}]
    set queue [list [list $source 0 ""]]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item driver inverted region
        if {[dict exists $seen $driver]} {
            continue
        }
        dict set seen $driver 1
        foreach load [wire_loads $driver] {
            dict set network driver $load $driver
            dict set network inverted $load $inverted
            if {[dict exists $sink_pins $load]} {
                dict set network sinks $load $region
                continue
            }
            set cell [[$load instance] liberty_cell]

            # an antenna diode only loads the clock net
            if {$cell ne "NULL" && [$cell name] eq "sg13g2_antennanp"} {
                continue
            }
            set outputs {}
            if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter] || [$cell name] in $clock_gates)} {
                foreach vertex [$load vertices] {
                    set edges [$vertex out_edge_iterator]
                    while {[$edges has_next]} {
                        set edge [$edges next]
                        if {[$edge role] eq "combinational"} {
                            lappend outputs [$edge to_pin] [$edge sense]
                        }
                    }
                    $edges finish
                }
            }
            if {![llength $outputs]} {
                dict lappend network strays $load
                continue
            }
            set next_region $region
            if {[$cell name] in $clock_gates} {
                dict set network gates [$load instance] $load
                if {$region eq ""} {
                    set next_region [$load instance]
                }
            }
            foreach {output sense} $outputs {
                if {$sense ni {positive_unate negative_unate}} {
                    dict lappend network strays $output
                    continue
                }
                dict set network driver $output $load
                lappend queue [list $output [expr {$sense eq "negative_unate" ? !$inverted : $inverted}] $next_region]
            }
        }
    }
    return $network
}

# the edge of a register or macro clock pin that launches or captures data
proc active_edge {pin} {
    foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] in {"Reg Clk to Q" setup}} {
                $edges finish
                return [[lindex [$edge timing_arcs] 0] from_edge_name]
            }
        }
        $edges finish
    }
    return ""
}

# late and early latency of one edge at a pin, counted from the source edge that causes it
proc latency {clock pin edge inverted} {
    set source_edge [expr {$inverted ? ($edge eq "rise" ? "fall" : "rise") : $edge}]
    set start [edge_time $clock $source_edge]
    list [expr {[get_property $pin arrival_max_$edge] - $start}] [expr {[get_property $pin arrival_min_$edge] - $start}]
}

proc is_tree_driver {pin} {
    if {[$pin is_top_level_port]} {
        return 0
    }
    set cell [[$pin instance] liberty_cell]
    expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}
}

proc region_of {name} {
    if {[regexp {^(u_chan\d+)/} $name -> partition]} {
        return $partition
    }
    return bbm_top
}

# sinks of every clock, their latencies and whether a tree drives them
foreach name {CLK_CORE CLK_FL PCLK} {
    set clock [sta::find_clock $name]
    if {$clock eq "NULL"} {
        fail "the constraints define no clock $name"
    }
    set network($name) [trace_clock $name]
    set sinks [dict get $network($name) sinks]
    if {![dict size $sinks]} {
        fail "$name reaches no register or macro clock pin"
    }
    foreach pin [dict get $network($name) strays] {
        lappend faults "$name reaches [get_full_name $pin], which is neither a sink nor a buffer, inverter or clock gate"
    }
    set unbuffered {}
    dict for {pin region} $sinks {
        set edge [active_edge $pin]
        if {$edge eq ""} {
            lappend faults "$name: [get_full_name $pin] has no clock edge that launches or captures"
            continue
        }
        lassign [latency $clock $pin $edge [dict get $network($name) inverted $pin]] late early
        dict set latencies($name) $pin [list $late $early]
        if {![is_tree_driver [dict get $network($name) driver $pin]]} {
            lappend unbuffered [get_full_name $pin]
        }
    }
    if {[llength $unbuffered]} {
        lappend faults "no clock tree: [llength $unbuffered] $name sinks are driven straight from the port or a clock gate, such as [lrange $unbuffered 0 4]"
    }
}

# every register clock pin that a clock reaches is one that the trace found
foreach pin [dict keys $sink_pins] {
    foreach clock [get_property $pin clocks] {
        set name [get_property $clock name]
        if {[info exists network($name)] && ![dict exists $network($name) sinks $pin]} {
            lappend faults "$name reaches [get_full_name $pin] on a path that passes a cell other than a buffer, inverter or clock gate"
        }
    }
}

# worst sink of a group, or the earliest and latest, in ns
proc insertion {name pins} {
    global latencies
    set worst ""
    foreach pin $pins {
        set late [lindex [dict get $latencies($name) $pin] 0]
        if {$worst eq "" || $late > [lindex $worst 0]} {
            set worst [list $late $pin]
        }
    }
    return $worst
}

proc skew {name pins} {
    global latencies
    set widest ""
    foreach side {0 1} {
        set times [lmap pin $pins { list [lindex [dict get $latencies($name) $pin] $side] $pin }]
        set times [lsort -real -index 0 $times]
        lassign [lindex $times 0] first first_pin
        lassign [lindex $times end] last last_pin
        if {$widest eq "" || $last - $first > [lindex $widest 0]} {
            set widest [list [expr {$last - $first}] $first_pin $last_pin]
        }
    }
    return $widest
}

set rows {}
proc judge {figure group value bar where} {
    global rows faults
    lappend rows [format "%-20s %-8s %9.3f %9.3f  %s" $figure $group $value $bar $where]
    if {$value > $bar} {
        lappend faults "$figure of $group is [format %.3f $value] ns, over [format %.3f $bar] ns, at $where"
    }
}

set core_pins [dict keys $latencies(CLK_CORE)]
lassign [insertion CLK_CORE $core_pins] value pin
judge "CLK_CORE insertion" all $value $core_insertion [get_full_name $pin]
lassign [skew CLK_CORE $core_pins] value first last
judge "CLK_CORE skew" all $value $core_skew "[get_full_name $first] to [get_full_name $last]"

set flash_pins [dict keys $latencies(CLK_FL)]
lassign [insertion CLK_FL $flash_pins] value pin
judge "CLK_FL insertion" all $value $flash_insertion [get_full_name $pin]
set groups {}
foreach pin $flash_pins {
    dict lappend groups [region_of [get_full_name $pin]] $pin
}
foreach group [lsort [dict keys $groups]] {
    lassign [insertion CLK_FL [dict get $groups $group]] value pin
    judge "CLK_FL insertion" $group $value $flash_insertion [get_full_name $pin]
    lassign [skew CLK_FL [dict get $groups $group]] value first last
    judge "CLK_FL skew" $group $value $flash_skew "[get_full_name $first] to [get_full_name $last]"
}
if {[lsort [dict keys $groups]] ne {u_chan0 u_chan1 u_chan2 u_chan3}} {
    lappend faults "CLK_FL reaches sinks in [lsort [dict keys $groups]], not in exactly the four partitions"
}

# The regional gates are the clock gates of the top that CLK_CORE reaches. Each is named by the sinks behind it:
# one for all CLK_CORE sinks of a partition, and the one in front of the map SRAMs.
set core_clock [sta::find_clock CLK_CORE]
set regions {}
dict for {pin region} [dict get $network(CLK_CORE) sinks] {
    if {$region ne ""} {
        dict lappend regions $region $pin
    }
}
set trunk {}
dict for {gate clock_pin} [dict get $network(CLK_CORE) gates] {
    set gate_name [get_full_name $gate]
    if {[string first / $gate_name] >= 0} {
        continue
    }
    set behind [expr {[dict exists $regions $gate] ? [dict get $regions $gate] : {}}]
    set partitions [lsort -unique [lmap pin $behind { region_of [get_full_name $pin] }]]
    set map_srams 0
    foreach pin $behind {
        if {[[[$pin instance] liberty_cell] name] eq "RM_IHPSG13_1P_1024x32_c2_bm_bist"} {
            incr map_srams
        }
    }
    if {[llength $partitions] == 1 && $partitions ne "bbm_top"} {
        set role $partitions
    } elseif {$partitions eq "bbm_top" && $map_srams == 2} {
        set role map
    } else {
        set role "none, [llength $behind] sinks in {$partitions}, $map_srams map SRAMs"
    }
    lassign [latency $core_clock $clock_pin rise [dict get $network(CLK_CORE) inverted $clock_pin]] late early
    lappend trunk [list $role $gate_name $clock_pin $late $early [llength $behind]]
}
set trunk [lsort -index 0 $trunk]
set roles [lmap gate $trunk { lindex $gate 0 }]
if {$roles ne {map u_chan0 u_chan1 u_chan2 u_chan3}} {
    lappend faults "the regional gates serve {$roles}, not the map region and u_chan0 to u_chan3"
}
foreach partition {u_chan0 u_chan1 u_chan2 u_chan3} {
    set outside {}
    foreach pin $core_pins {
        if {[region_of [get_full_name $pin]] eq $partition && [dict get $network(CLK_CORE) sinks $pin] eq ""} {
            lappend outside [get_full_name $pin]
        }
    }
    if {[llength $outside]} {
        lappend faults "[llength $outside] CLK_CORE sinks of $partition have no regional gate, such as [lrange $outside 0 4]"
    }
}
if {[llength $trunk]} {
    foreach side {3 4} label {late early} {
        set times [lsort -real [lmap gate $trunk { lindex $gate $side }]]
        set spread($label) [expr {[lindex $times end] - [lindex $times 0]}]
    }
    set widest [expr {max($spread(late), $spread(early))}]
    judge "trunk spread" gates $widest $trunk_spread "the CLK inputs of [llength $trunk] regional gates"
}

# Registers behind a regional gate, over all CLK_CORE registers of both levels. SRAM clock pins are not
# counted, as in the layout measurement.
set registers 0
set gated 0
set regional [lmap gate $trunk { lindex $gate 1 }]
dict for {pin region} [dict get $network(CLK_CORE) sinks] {
    if {[get_property [[$pin instance] liberty_cell] is_memory]} {
        continue
    }
    incr registers
    if {$region ne "" && [get_full_name $region] in $regional} {
        incr gated
    }
}
set share [expr {$registers ? 100.0 * $gated / $registers : 0.0}]
lappend rows [format "%-20s %-8s %9.1f %9.1f  %d of %d registers" "gated CLK_CORE" "share" $share $gated_share $gated $registers]
if {$share < $gated_share} {
    lappend faults [format "share of CLK_CORE registers behind a regional gate is %.1f%%, under %.1f%%" $share $gated_share]
}

# Every clock gate with the arrival at its clock input and the slack of its enable. A regional gate of
# CLK_CORE is named by its region, a CLK_FL gate by its partition.
set gate_rows {}
foreach name {CLK_CORE CLK_FL} {
    set clock [sta::find_clock $name]
    dict for {gate clock_pin} [dict get $network($name) gates] {
        set gate_name [get_full_name $gate]
        set role [region_of $gate_name]
        foreach entry $trunk {
            if {[lindex $entry 1] eq $gate_name} {
                set role [lindex $entry 0]
            }
        }
        set behind 0
        dict for {pin region} [dict get $network($name) sinks] {
            if {$region eq $gate} {
                incr behind
            }
        }
        lassign [latency $clock $clock_pin rise [dict get $network($name) inverted $clock_pin]] late early
        set enable [get_pins -quiet $gate_name/$enable_pin]
        set slacks {}
        set launch ""
        foreach side {max min} label {setup hold} {
            set paths [expr {[llength $enable] ? [find_timing_paths -to $enable -path_delay $side] : {}}]
            set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "INF"}]
            if {![string is double -strict $slack] || abs($slack) > 1e6} {
                lappend faults "the enable of $gate_name has no timed $label path"
                lappend slacks none
                continue
            }
            set launch [get_full_name [[get_property [lindex $paths 0] startpoint] instance]]
            if {$slack < 0} {
                lappend faults [format "enable %s slack of %s is %.3f ns" $label $gate_name $slack]
            }
            lappend slacks [format %.3f $slack]
        }
        lappend gate_rows [list $name $role $gate_name $late $early $behind {*}$slacks $launch]
    }
}
set counts [dict create]
foreach row $gate_rows {
    dict incr counts [lindex $row 0]
}
foreach {name expected} {CLK_CORE 5 CLK_FL 4} {
    set found [expr {[dict exists $counts $name] ? [dict get $counts $name] : 0}]
    if {$found != $expected} {
        lappend faults "$name passes $found clock gates, where the plan has $expected"
    }
}
set handle [open $gate_report w]
puts $handle "clock gates, mode $mode, corner $corner"
puts $handle "parasitics $parasitics"
puts $handle ""
puts $handle [format "%-8s %-8s %-46s %8s %8s %6s %8s %8s  %s" clock region gate late_ns early_ns sinks setup_ns hold_ns enable_from]
foreach row [lsort -index 0 [lsort -index 1 $gate_rows]] {
    lassign $row name role gate_name late early behind setup hold launch
    puts $handle [format "%-8s %-8s %-46s %8.3f %8.3f %6d %8s %8s  %s" $name $role $gate_name $late $early $behind $setup $hold $launch]
}
close $handle

# trunk plan with the late arrival at each stage
set handle [open $trunk_report w]
puts $handle "CLK_CORE trunk, mode $mode, corner $corner"
puts $handle "parasitics $parasitics"
puts $handle ""
puts $handle [format "%-8s %-40s %8s %8s %6s" region gate late_ns early_ns sinks]
foreach gate $trunk {
    lassign $gate role name pin late early count
    puts $handle [format "%-8s %-40s %8.3f %8.3f %6d" $role $name $late $early $count]
}
if {[llength $trunk]} {
    puts $handle [format "spread of the arrivals %.3f ns late, %.3f ns early" $spread(late) $spread(early)]
}
foreach gate $trunk {
    lassign $gate role name pin
    puts $handle "\npath to the $role gate"
    set stages [list $pin]
    while {[dict exists $network(CLK_CORE) driver $pin]} {
        set pin [dict get $network(CLK_CORE) driver $pin]
        if {[$pin is_driver]} {
            set stages [linsert $stages 0 $pin]
        }
    }
    foreach stage $stages {
        if {[$stage is_top_level_port]} {
            set cell port
        } else {
            set cell [[[$stage instance] liberty_cell] name]
        }
        puts $handle [format "  %-50s %-16s %8.3f" [get_full_name $stage] $cell [get_property $stage arrival_max_rise]]
    }
}
close $handle

# Clock-path slew is judged here only where the constraints limit it. Any other transition limit is for sign-off.
set limits {}
set sdc_files [list $sdc constraints/bbm_channel.$mode.sdc]
for {set index 0} {$index < [llength $sdc_files]} {incr index} {
    set file [lindex $sdc_files $index]
    set handle [open $file]
    set number 0
    foreach line [split [read $handle] "\n"] {
        incr number
        if {[regexp {^\s*source\s+(\S+)\s*$} $line -> sourced] && $sourced ni $sdc_files} {
            set sourced [subst -nocommands -nobackslashes $sourced]
            if {![file isfile $sourced]} {
                fail "$file line $number sources $sourced, which can't be read"
            }
            lappend sdc_files $sourced
        }
        if {![regexp {^\s*set_max_transition\s} $line] || [string first -clock_path $line] < 0} {
            continue
        }
        if {[regexp {^\s*set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)\s+(?:-clock_path\s+)?\[get_clocks\s+\{?([^\]\}]+)\}?\]\s*$} $line -> limit names]} {
            foreach name $names {
                dict set limits $name $limit
            }
        } elseif {[regexp {^\s*set_max_transition\s+(?:-clock_path\s+)?([0-9.]+)\s+(?:-clock_path\s+)?\[all_clocks\]\s*$} $line -> limit]} {
            foreach name {CLK_CORE CLK_FL PCLK} {
                dict set limits $name $limit
            }
        } else {
            lappend faults "$file line $number, clock-path transition limit not understood: [string trim $line]"
        }
    }
    close $handle
}
if {![dict size $limits]} {
    set slew_note "clock-path slew: does not apply, because no set_max_transition -clock_path stands in [join $sdc_files ", "]"
}
dict for {name limit} $limits {
    if {[sta::find_clock $name] eq "NULL"} {
        lappend faults "clock-path transition limit on $name, which the constraints do not define"
        continue
    }
    if {![info exists network($name)]} {
        set network($name) [trace_clock $name]
    }
    set pins [concat [dict keys [dict get $network($name) driver]] [dict values [dict get $network($name) driver]]]
    set worst ""
    foreach pin [lsort -unique $pins] {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$worst eq "" || $slew > [lindex $worst 0]} {
            set worst [list $slew $pin]
        }
    }
    judge "$name slew" tree [lindex $worst 0] $limit [get_full_name [lindex $worst 1]]
}

# figures
set handle [open $report w]
puts $handle "clock tree of bbm_top with u_chan0 to u_chan3 linked in, mode $mode, corner $corner"
puts $handle "netlists $::env(TOP_NETLIST), $::env(CHANNEL_NETLIST)"
puts $handle "parasitics $parasitics"
puts $handle "sinks CLK_CORE [llength $core_pins], CLK_FL [llength $flash_pins]"
puts $handle ""
puts $handle [format "%-20s %-8s %9s %9s  %s" figure group ns bar_ns where]
puts $handle [join $rows "\n"]
if {[info exists slew_note]} {
    puts $handle $slew_note
}

# Latency of each clock's registers from its port, for the clock unit that drives the port: the earliest early
# arrival, the mean of each register's midpoint between early and late, and the latest late arrival.
puts $handle ""
puts $handle [format "%-20s %-8s %6s %9s %9s %9s" latency group sinks early_ns mean_ns late_ns]
foreach name {CLK_CORE CLK_FL PCLK} {
    set groups [dict create all {}]
    dict for {pin times} $latencies($name) {
        if {[get_property [[$pin instance] liberty_cell] is_memory]} {
            continue
        }
        dict lappend groups all $times
        dict lappend groups [region_of [get_full_name $pin]] $times
    }
    foreach group [lsort [dict keys $groups]] {
        set times [dict get $groups $group]
        if {![llength $times]} {
            lappend faults "$name reaches no register"
            continue
        }
        set early [tcl::mathfunc::min {*}[lmap time $times { lindex $time 1 }]]
        set late [tcl::mathfunc::max {*}[lmap time $times { lindex $time 0 }]]
        set mean [expr {[tcl::mathop::+ {*}[lmap time $times { expr {([lindex $time 0] + [lindex $time 1]) / 2} }]] / [llength $times]}]
        puts $handle [format "%-20s %-8s %6d %9.3f %9.3f %9.3f" "$name registers" $group [llength $times] $early $mean $late]
    }
}
close $handle
puts [string trimright [read [open $report]]]

if {[llength $faults]} {
    fail [join $faults "\n"]
}
puts "PASS: clock tree, mode $mode, corner $corner"
