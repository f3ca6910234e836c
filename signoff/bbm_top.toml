include = "signoff/bbm_top.limits.toml"
design = "designs/bbm_top.json"
patience = 3

[files]
synth = "build/top/synth.v"
odb = "build/top/final.odb"
gds = "build/top/final.gds"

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
lef = "build/channel/views/bbm_channel.lef"
gds = "build/channel/final.gds"
lib = { slow = "build/channel/views/bbm_channel_slow.lib", typical = "build/channel/views/bbm_channel_typ.lib", fast = "build/channel/views/bbm_channel_fast.lib" }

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
