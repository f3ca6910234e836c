include = "signoff/bbm_top.limits.toml"
design = "designs/bbm_top.json"
patience = 3

# the database that a run judges: final, or an earlier stage with -D stage=NAME while working
[vars]
stage = "final"

[files]
synth = "build/bbm_top/synth.v"
odb = "build/bbm_top/$stage.odb"
gds = "build/bbm_top/$stage.gds"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "bbm_channel"
lef = "build/bbm_channel/abstract/bbm_channel.lef"
gds = "build/bbm_channel/final.gds"
lib = { slow = "build/bbm_channel/abstract/bbm_channel_slow.lib", typical = "build/bbm_channel/abstract/bbm_channel_typ.lib", fast = "build/bbm_channel/abstract/bbm_channel_fast.lib" }

# shift-mode budgets: the same delays as in the functional mode, against the 40 ns shift clock
[[timing.port]]
name = "dma_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "phy*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "rst_*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "presetn"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[mode]]
name = "func"
sdc = ["constraints/bbm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bbm_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after placement"
