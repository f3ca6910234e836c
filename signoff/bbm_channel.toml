include = "signoff/bbm_channel.limits.toml"
design = "designs/bbm_channel.json"

# the database that a run judges: final, or an earlier stage with -D stage=NAME while working
[vars]
stage = "final"

[files]
synth = "build/bbm_channel/synth.v"
odb = "build/bbm_channel/$stage.odb"
gds = "build/bbm_channel/$stage.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# the top's memories, which the partition's bench simulates around it
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# partition port budgets, derived in the floorplan chapter: the top-facing ports share the period with
# the top's own register and wire, and the PHY ports pass the top's south strip
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "page_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "fail_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "spare_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "redir_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "rf_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "cmt_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "busy"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "phy_*"
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 5.0]

[[timing.port]]
name = "rst_*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[mode]]
name = "func"
sdc = ["constraints/bbm_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bbm_channel.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after placement"
