# CLK_CORE trunk of placed buffers, ahead of the tree builder. From the entry at the middle of the north edge it
# runs west along the edge, south in the corridor west of the keep-out and east along the channel above the
# partitions to the root of an H whose four ends drive the partition gates. The map gate hangs on the H's west
# branch point by as many stages as a partition gate, and the ungated branch leaves at the H's root.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster sg13g2_buf_16]
set trunk_step 400.0

proc trunk_buffer {name position input} {
    global block dbu trunk_master
    lassign $position x y
    set inst [odb::dbInst_create $block $trunk_master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    return $net
}

# evenly spaced stages along a path of straight legs, the path's start left out
proc along {points count} {
    set legs {}
    set total 0.0
    for {set i 0} {$i < [llength $points] - 1} {incr i} {
        lassign [lindex $points $i] x0 y0
        lassign [lindex $points [expr {$i + 1}]] x1 y1
        set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        lappend legs [list $x0 $y0 $x1 $y1 $length]
        set total [expr {$total + $length}]
    }
    set positions {}
    for {set k 1} {$k <= $count} {incr k} {
        set target [expr {$total * $k / $count}]
        set walked 0.0
        foreach leg $legs {
            lassign $leg x0 y0 x1 y1 length
            if {$walked + $length >= $target - 1e-6} {
                set part [expr {$length > 0 ? ($target - $walked) / $length : 0.0}]
                lappend positions [list [expr {$x0 + ($x1 - $x0) * $part}] [expr {$y0 + ($y1 - $y0) * $part}]]
                break
            }
            set walked [expr {$walked + $length}]
        }
    }
    return $positions
}

proc path_length {points} {
    set total 0.0
    for {set i 0} {$i < [llength $points] - 1} {incr i} {
        lassign [lindex $points $i] x0 y0
        lassign [lindex $points [expr {$i + 1}]] x1 y1
        set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    return $total
}

proc trunk_chain {prefix input points count} {
    set net $input
    set k 0
    foreach position [along $points $count] {
        set net [trunk_buffer ${prefix}_$k $position $net]
        incr k
    }
    return $net
}

# loads of the entry net: five gates and the ungated registers
set entry_net [$block findNet clk_core]
set loads [$entry_net getITerms]
set ungated {}
foreach iterm $loads {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        if {![regexp {g_gate\\?\[(\d)\\?\]} [$inst getName] -> index]} {
            fail "clock gate [$inst getName] is not one of the regional gates"
        }
        set gate($index) $inst
    } else {
        lappend ungated $iterm
    }
    $iterm disconnect
}
if {[array size gate] != 5} {
    fail "expected 5 regional gates on clk_core, found [array size gate]"
}

# each partition gate's end of the H, at its partition's clk_core pin
set ends {}
for {set index 0} {$index < 4} {incr index} {
    set position ""
    foreach iterm [[[$gate($index) findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "bbm_channel"} {
            lassign [box_microns [$iterm getBBox]] x0 y0 x1 y1
            set position [list [expr {($x0 + $x1) / 2}] $y1]
        }
    }
    if {$position eq ""} {
        fail "gate $index drives no partition"
    }
    lappend ends [list $index {*}$position]
}
set ends [lsort -real -index 1 $ends]
set channel_y [expr {[lindex $ends 0 2] + 20.0}]

# entry, the corridor west of the keep-out's halo and the H's root
lassign [box_microns [[lindex [$entry_net getBTerms] 0] getBBox]] px0 py0 px1 py1
lassign [box_microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set halo_x0 ""
foreach blockage [$block getBlockages] {
    lassign [box_microns [$blockage getBBox]] bx0 by0 bx1 by1
    if {$halo_x0 eq "" || $bx0 < $halo_x0} {
        set halo_x0 $bx0
    }
}
if {$halo_x0 eq ""} {
    fail "no keep-out halo found"
}
set corridor_x [expr {$halo_x0 - 40.0}]
set edge_y [expr {$core_y1 - 10.0}]
set root_x [expr {([lindex $ends 1 1] + [lindex $ends 2 1]) / 2}]
set west_x [expr {([lindex $ends 0 1] + [lindex $ends 1 1]) / 2}]
set east_x [expr {([lindex $ends 2 1] + [lindex $ends 3 1]) / 2}]
set entry_x [expr {($px0 + $px1) / 2}]

set path [list [list $entry_x $edge_y] [list $corridor_x $edge_y] [list $corridor_x $channel_y] [list $root_x $channel_y]]
set stages [expr {int(ceil([path_length $path] / $trunk_step))}]
set first [trunk_buffer trunk_entry [list $entry_x $edge_y] $entry_net]
set root [trunk_chain trunk $first $path $stages]

# the H: root to branch points, branch points to the partition gates
set arm [expr {int(ceil(($root_x - $west_x) / $trunk_step))}]
set leg [expr {int(ceil(([lindex $ends 1 1] - $west_x) / $trunk_step))}]
set west [trunk_chain trunk_west $root [list [list $root_x $channel_y] [list $west_x $channel_y]] $arm]
set east [trunk_chain trunk_east $root [list [list $root_x $channel_y] [list $east_x $channel_y]] $arm]
foreach end $ends {
    lassign $end index x y
    set point [expr {$x < $root_x ? $west_x : $east_x}]
    set from [expr {$x < $root_x ? $west : $east}]
    set net [trunk_chain trunk_gate$index $from [list [list $point $channel_y] [list $x $channel_y]] $leg]
    [$gate($index) findITerm CLK] connect $net
}

# map gate on the west branch point, by as many stages as a partition gate
set map_position [list $west_x [expr {$channel_y + 160.0}]]
$gate(4) setLocation [expr {round([lindex $map_position 0] * $dbu)}] [expr {round(([lindex $map_position 1] + 12.0) * $dbu)}]
$gate(4) setPlacementStatus PLACED
set net [trunk_chain trunk_gate4 $west [list [list $west_x $channel_y] $map_position] $leg]
[$gate(4) findITerm CLK] connect $net

# The clock gate comes in one size, which drives the partition's clk_core pin (0.15 pF) with about 1 ns of slew
# at the slow corner, and the partition's tree latency then differs by 0.2 ns from its view's figure at a sharp
# edge, to which the ungated and map branches are balanced. A buf_16 at the pin drives it instead.
for {set index 0} {$index < 4} {incr index} {
    set gated [[$gate($index) findITerm GCLK] getNet]
    foreach iterm [$gated getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "bbm_channel"} {
            lassign [box_microns [$iterm getBBox]] x0 y0 x1 y1
            $iterm disconnect
            $iterm connect [trunk_buffer gate_drive$index [list [expr {($x0 + $x1) / 2}] [expr {$y1 + 6.0}]] $gated]
        }
    }
}

# The map gate's tree splits at once into a register tree beside the gate and an SRAM tree 650 um away, and
# the gate drove both roots through 0.9 ns at the slow corner. A buf_16 beside it drives the net, which keeps
# its name and sinks for the tree builder.
set map_net [[$gate(4) findITerm GCLK] getNet]
set map_gated [odb::dbNet_create $block gclk_map_gate]
$map_gated setSigType CLOCK
[$gate(4) findITerm GCLK] disconnect
[$gate(4) findITerm GCLK] connect $map_gated
set map_drive [odb::dbInst_create $block $trunk_master gate_drive4]
$map_drive setLocation [expr {round([lindex $map_position 0] * $dbu)}] [expr {round(([lindex $map_position 1] + 6.0) * $dbu)}]
$map_drive setPlacementStatus PLACED
[$map_drive findITerm A] connect $map_gated
[$map_drive findITerm X] connect $map_net

# CLK_FL: an H of the same stages along the strip below the partitions, from the entry at the middle of the
# south edge to the four partitions' clk_fl pins
set fl_net [$block findNet clk_fl]
set fl_ends {}
foreach iterm [$fl_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "bbm_channel"} {
        fail "clk_fl reaches [[$iterm getInst] getName] and not only the partitions"
    }
    lassign [box_microns [$iterm getBBox]] x0 y0 x1 y1
    lappend fl_ends [list $iterm [expr {($x0 + $x1) / 2}] $y0]
    $iterm disconnect
}
if {[llength $fl_ends] != 4} {
    fail "expected 4 partitions on clk_fl, found [llength $fl_ends]"
}
set fl_ends [lsort -real -index 1 $fl_ends]
lassign [box_microns [[lindex [$fl_net getBTerms] 0] getBBox]] px0 py0 px1 py1
set strip_y [expr {[lindex $fl_ends 0 2] - 20.0}]
set fl_root_x [expr {([lindex $fl_ends 1 1] + [lindex $fl_ends 2 1]) / 2}]
set fl_west_x [expr {([lindex $fl_ends 0 1] + [lindex $fl_ends 1 1]) / 2}]
set fl_east_x [expr {([lindex $fl_ends 2 1] + [lindex $fl_ends 3 1]) / 2}]
set fl_entry [trunk_buffer fl_entry [list [expr {($px0 + $px1) / 2}] [expr {$core_y0 + 10.0}]] $fl_net]
set fl_root [trunk_buffer fl_root [list $fl_root_x $strip_y] $fl_entry]
set fl_arm [expr {int(ceil(($fl_root_x - $fl_west_x) / $trunk_step))}]
set fl_leg [expr {int(ceil(([lindex $fl_ends 1 1] - $fl_west_x) / $trunk_step))}]
set fl_west [trunk_chain fl_west $fl_root [list [list $fl_root_x $strip_y] [list $fl_west_x $strip_y]] $fl_arm]
set fl_east [trunk_chain fl_east $fl_root [list [list $fl_root_x $strip_y] [list $fl_east_x $strip_y]] $fl_arm]
set index 0
foreach end $fl_ends {
    lassign $end iterm x y
    set point [expr {$x < $fl_root_x ? $fl_west_x : $fl_east_x}]
    set from [expr {$x < $fl_root_x ? $fl_west : $fl_east}]
    $iterm connect [trunk_chain fl_pin$index $from [list [list $point $strip_y] [list $x $strip_y]] $fl_leg]
    incr index
}

# ungated branch from the H's root; its tree and its delay follow the tree builder
set ungated_net [trunk_buffer trunk_ungated [list $root_x [expr {$channel_y + 12.0}]] $root]
foreach iterm $ungated {
    $iterm connect $ungated_net
}
global_connect
puts [format "clock: trunk of %d stages to the H root, %d to each branch point and %d to each gate, %d ungated registers" \
    [expr {$stages + 1}] $arm $leg [llength $ungated]]
puts [format "clock: CLK_FL H of 2 stages to its root, %d to each branch point and %d to each partition" $fl_arm $fl_leg]

# Delay at a branch's root until its registers' mean late arrival at the slow corner comes within 60 ps of the
# partitions' registers, which is the late arrival at the partition's clk_core pin plus the mean late latency
# inside it. A branch that is still more than 60 ps early or late after six rounds fails the stage.
proc branch_sinks {net} {
    set sinks {}
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        lappend sinks $pin
    }
    return $sinks
}

proc register_pins {names} {
    lmap name $names { get_pins $name }
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}

proc partition_target {} {
    global block_late_latency
    set total 0.0
    foreach name {u_chan0 u_chan1 u_chan2 u_chan3} {
        set total [expr {$total + [get_property [get_pins $name/clk_core] arrival_max_rise]}]
    }
    expr {$total / 4 + $block_late_latency(CLK_CORE)}
}

# The map branch's tree is the deepest, 12 levels below its roots, and its registers arrive about 0.6 ns after
# the partitions' at the slow corner. Ahead of the other branches the partitions are therefore delayed to it,
# by equal chains of buf_8 in front of each partition's pin driver, so that the pin keeps its sharp edge.
proc delay_partitions {map_pins} {
    global gate
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    set added 0
    for {set round 0} {$round < 6} {incr round} {
        estimate_parasitics -placement
        set late [expr {[mean_arrival $map_pins] - [partition_target]}]
        if {$late < 0.060} {
            break
        }
        set count [expr {max(1, int($late / 0.14))}]
        for {set index 0} {$index < 4} {incr index} {
            set drive [$block findInst gate_drive$index]
            lassign [$drive getLocation] x y
            set input [$drive findITerm A]
            set net [$input getNet]
            $input disconnect
            for {set k 0} {$k < $count} {incr k} {
                set inst [odb::dbInst_create $block $master delay_partition${index}_[expr {$added / 4 + $k}]]
                $inst setLocation $x [expr {$y + round(6.0 * $dbu)}]
                $inst setPlacementStatus PLACED
                [$inst findITerm A] connect $net
                set net [odb::dbNet_create $block [$inst getName]_clk]
                $net setSigType CLOCK
                [$inst findITerm X] connect $net
            }
            $input connect $net
        }
        incr added [expr {4 * $count}]
        detailed_placement
    }
    estimate_parasitics -placement
    set late [expr {[mean_arrival $map_pins] - [partition_target]}]
    puts [format "clock: partitions %d delay buffers each, mean arrival %.3f ns against the map branch's %.3f ns" \
        [expr {$added / 4}] [partition_target] [mean_arrival $map_pins]]
    if {abs($late) >= 0.060} {
        fail [format "clock: the partitions end %.3f ns before the map branch, outside 60 ps" $late]
    }
}

# The tree builder moves the map gate's drive to the root of the register tree, which at the 1,000 um north
# region lies 800 um from the gate, and the gate cell then drives that wire itself (1.36 ns at the slow corner
# after extraction). The drive goes back beside the gate before any branch is balanced.
proc place_map_drive {} {
    global gate
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set drive [$block findInst gate_drive4]
    lassign [$gate(4) getLocation] x y
    $drive setLocation $x [expr {$y - round(6.0 * $dbu)}]
    $drive setPlacementStatus PLACED
    detailed_placement
    lassign [$drive getLocation] dx dy
    puts [format "clock: gate_drive4 at %.2f %.2f beside the map gate" [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]]
}

proc balance_branch {label net pins} {
    global map_pins
    if {$label eq "ungated"} {
        place_map_drive
        delay_partitions $map_pins
    }
    set block [ord::get_db_block]
    set dbnet [$block findNet $net]
    set added 0
    for {set round 0} {$round < 6} {incr round} {
        estimate_parasitics -placement
        set late [expr {[partition_target] - [mean_arrival $pins]}]
        if {$late < 0.060} {
            break
        }
        set driver ""
        foreach iterm [$dbnet getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        lassign [box_microns [[$driver getInst] getBBox]] x0 y0 x1 y1
        for {set k [expr {max(1, int($late / 0.14))}]} {$k > 0} {incr k -1} {
            insert_buffer -buffer_cell sg13g2_buf_8 -net $net -location [list $x0 $y0] -buffer_name delay_$label
            incr added
        }
        detailed_placement
    }
    estimate_parasitics -placement
    set late [expr {[partition_target] - [mean_arrival $pins]}]
    puts [format "clock: %s branch %d delay buffers, mean arrival %.3f ns against %.3f ns" $label $added \
        [mean_arrival $pins] [partition_target]]
    if {abs($late) >= 0.060} {
        fail [format "clock: the %s branch ends %.3f ns before the partitions' registers, outside 60 ps" $label $late]
    }
    if {$label eq "map"} {
        delay_macros
    }
}

# The tree builder hangs the top's SRAMs near the roots of the map branch, about 1.1 ns ahead of its registers,
# which takes that time from every path into an SRAM. Once the map branch is balanced, each SRAM's clock pin gets
# a chain of buf_8 beside it until the pin comes within 60 ps of the partitions' registers, as the branches do.
proc delay_macros {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sg13g2_buf_8]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq "bbm_channel"} {
            continue
        }
        set name [$inst getName]
        set input [$inst findITerm A_CLK]
        lassign [box_microns [$input getBBox]] x0 y0 x1 y1
        lassign [box_microns [$inst getBBox]] left bottom right top
        set y [expr {$y0 - $bottom < $top - $y1 ? $bottom - 8.0 : $top + 8.0}]
        set added 0
        for {set round 0} {$round < 6} {incr round} {
            estimate_parasitics -placement
            set late [expr {[partition_target] - [get_property [get_pins $name/A_CLK] arrival_max_rise]}]
            if {$late < 0.060} {
                break
            }
            set net [$input getNet]
            $input disconnect
            for {set k [expr {max(1, int($late / 0.14))}]} {$k > 0} {incr k -1} {
                set buffer [odb::dbInst_create $block $master delay_[string map {. _} $name]_$added]
                $buffer setLocation [expr {round(($x0 + $x1) / 2 * $dbu)}] [expr {round($y * $dbu)}]
                $buffer setPlacementStatus PLACED
                [$buffer findITerm A] connect $net
                set net [odb::dbNet_create $block [$buffer getName]_clk]
                $net setSigType CLOCK
                [$buffer findITerm X] connect $net
                incr added
            }
            $input connect $net
            detailed_placement
        }
        estimate_parasitics -placement
        set arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
        puts [format "clock: %s %d delay buffers, clock pin at %.3f ns against %.3f ns" $name $added $arrival \
            [partition_target]]
        if {abs([partition_target] - $arrival) >= 0.060} {
            fail [format "clock: %s ends %.3f ns before the partitions' registers, outside 60 ps" $name \
                [expr {[partition_target] - $arrival}]]
        }
    }
}

# A root that the tree builder leaves over Liberty's fanout limit of eight gets its loads split between new
# buffers, eight loads each from west to east.
proc split_clock_fanout {} {
    set block [ord::get_db_block]
    set split 0
    foreach dbnet [$block getNets] {
        if {[$dbnet getSigType] ne "CLOCK" || [llength [$dbnet getITerms]] <= 9} {
            continue
        }
        set loads {}
        foreach pin [get_pins -of_objects [get_nets [$dbnet getName]] -filter "direction == input"] {
            lassign [box_microns [[sta::sta_to_db_pin $pin] getBBox]] x0 y0 x1 y1
            lappend loads [list $pin [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        }
        if {[llength $loads] <= 8} {
            continue
        }
        set loads [lsort -real -index 1 $loads]
        for {set first 0} {$first < [llength $loads]} {incr first 8} {
            set group [lrange $loads $first [expr {$first + 7}]]
            set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
            insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap load $group { lindex $load 0 }] \
                -location [list $x $y] -buffer_name clksplit
        }
        incr split
    }
    puts "clock: $split clock nets over a fanout of eight split"
}
