source flow/common.tcl
read_db $out/$::env(STAGE).odb

# The database is not written again: extraction drops the router's patches from the wires in memory.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/$::env(STAGE).spef
