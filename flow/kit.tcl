set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef

# The cells' timing views are the flow platform's copy, which sign-off reads. The kit's own copy is a later
# revision whose tables differ slightly; on one top path it read 0.134 ns worse than sign-off.
set cell_lib(slow) $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(typ) $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set cell_lib(fast) $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib

# the SRAM views name their fast corner for -55 C, the cells for -40 C
set sram_corner(slow) slow_1p08V_125C
set sram_corner(typ) typ_1p20V_25C
set sram_corner(fast) fast_1p32V_m55C

set srams {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x16_c2_bm_bist
    RM_IHPSG13_1P_1024x32_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}

proc sram_libs {corner} {
    global kit srams sram_corner
    lmap name $srams { string cat $kit/sg13g2_sram/lib/${name}_$sram_corner($corner).lib }
}

proc sram_lefs {} {
    global kit srams
    lmap name $srams { string cat $kit/sg13g2_sram/lef/$name.lef }
}

set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
