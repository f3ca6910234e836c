source flow/common.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef [sram_lefs] {
    read_lef $lef
}
if {$partition_views ne ""} {
    read_lef $partition_views/bbm_channel.lef
}
read_libraries slow

read_verilog $out/synth.v
link_design $design
write_stage synth
