set path [expr {[info exists ::env(TOP_DB)] ? $::env(TOP_DB) : "build/bbm_top/final.odb"}]
set limit [expr {[info exists ::env(MAX_DIE_UM2)] ? $::env(MAX_DIE_UM2) : 6650000}]
if {![file isfile $path] || ![file readable $path]} {
    puts "FAIL: cannot read $path"
    exit 1
}
read_db $path
set die [[ord::get_db_block] getDieArea]
set area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
puts [format "FIGURE top_die_area_um2 %.0f" $area]
if {$area > $limit} {
    puts [format "FAIL: the top's die of %.0f um2 is over %.0f um2" $area $limit]
    exit 1
}
puts [format "die area: %.0f um2, at most %.0f um2" $area $limit]
