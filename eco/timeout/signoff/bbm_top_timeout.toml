include = ["signoff/bbm_top.limits.toml", "signoff/bbm_top.common.toml"]
name = "bbm_top-timeout"
design = "designs/bbm_top_timeout.json"
patience = 3

# Release 1.3: release 1.2's top layout, whose stages read release 1.2's partition views, with the time-out ECO's
# partition in its GDS and timing views. The top's database is release 1.2's final database.
[files]
synth = "build/bbm_top/synth.v"
odb = "build/bbm_top/final.odb"
gds = "build/bbm_top_timeout/final.gds"

[[macro]]
name = "bbm_channel"
lef = "build/bbm_channel_timeout/abstract/bbm_channel.lef"
gds = "build/bbm_channel_timeout/final.gds"
lib = { slow = "build/bbm_channel_timeout/abstract/bbm_channel_slow.lib", typical = "build/bbm_channel_timeout/abstract/bbm_channel_typ.lib", fast = "build/bbm_channel_timeout/abstract/bbm_channel_fast.lib" }
report = "build/signoff/bbm_channel_timeout/report.json"

[frozen]
start = "build/bbm_top/final.def"
keep = ["netlist", "placement", "clock_tree", "pins", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the ECO changes only the partition's inside, so the top keeps release 1.2's layout in full"
