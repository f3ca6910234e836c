include = ["signoff/bbm_top.limits.toml", "signoff/bbm_top.common.toml"]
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
name = "bbm_channel"
lef = "build/bbm_channel/abstract/bbm_channel.lef"
gds = "build/bbm_channel/final.gds"
lib = { slow = "build/bbm_channel/abstract/bbm_channel_slow.lib", typical = "build/bbm_channel/abstract/bbm_channel_typ.lib", fast = "build/bbm_channel/abstract/bbm_channel_fast.lib" }
