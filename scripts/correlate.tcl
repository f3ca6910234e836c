# One corner of a level's final layout, timed as sign-off times it (the functional constraints, propagated
# clocks, one corner in the session) on the parasitics in SPEF, with every endpoint's slack, load and slew in
# REPORT. The flow's own constraint file is not read, so that the top's CLK_CORE ports count from the top's own
# registers and its CLK_FL ports from the ideal edge, as in sign-off.
source flow/common.tcl
set corner $::env(CORNER)
load_stage final $corner
if {[info exists ::env(VIEWS)]} {
    read_liberty $::env(VIEWS)/bbm_channel_$corner.lib
}
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_constraint_file constraints/$design.func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set report [open $::env(REPORT) w]
set side [expr {$corner eq "fast" ? "min" : "max"}]
set kind [expr {$corner eq "fast" ? "hold" : "setup"}]
tee -variable text [list report_checks -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
    -format end -digits 4]
set count 0
foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+(?:\([^)]*\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*(?:\((?:VIOLATED|MET)\))?\s*$} $line -> pin required arrival slack]} {
        puts $report "$kind $pin $slack"
        incr count
    }
}
if {!$count} {
    fail "no $kind endpoint read"
}

# with limits of zero every pin is listed, by its capacitance or slew
set_max_capacitance 0 [current_design]
set_max_transition 0 [current_design]
foreach {check word} {-max_capacitance load -max_slew slew} {
    tee -variable text [list report_check_types $check -violators -digits 4]
    set count 0
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin value]} {
            puts $report "$word $pin $value"
            incr count
        }
    }
    if {!$count} {
        fail "no $word read"
    }
}
close $report
