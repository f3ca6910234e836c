read_db $::env(IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

switch $::env(CASE) {
    sparse {
        set index 0
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock] && [incr index] % 2} {
                odb::dbInst_destroy $inst
            }
        }
    }
    wide_channel {
        set inst [$block findInst u_chan2]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + 20 * $dbu}] $y
        $inst setPlacementStatus FIRM
    }
    ungated {
        set gate [[[$block findInst u_chan1] findITerm clk_core] getNet]
        set trunk ""
        foreach iterm [$gate getITerms] {
            if {[[$iterm getMTerm] getName] eq "GCLK"} {
                set trunk [[[$iterm getInst] findITerm CLK] getNet]
            }
        }
        set pin [[$block findInst u_chan1] findITerm clk_core]
        $pin disconnect
        $pin connect $trunk
    }
    missing_partition {
        odb::dbInst_destroy [$block findInst u_chan3]
    }
}

write_db $::env(OUT)
