include = "signoff/bbm_channel.limits.toml"
design = "designs/bbm_channel.json"

[files]
synth = "build/channel/synth.v"
odb = "build/channel/final.odb"
gds = "build/channel/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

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
