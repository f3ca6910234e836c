source flow/common.tcl
source flow/scan.tcl
source flow/parasitics.tcl

# The routed stage's parasitics at each corner, as sign-off extracts them, and its misses on them. The database is
# not written again: extraction drops the router's patches from the wires in memory.
set stage $::env(STAGE)
load_corners $stage
extract_corners $out/$stage
read_constraints_on_spefs $out/$stage
report_misses $out/$stage.misses
