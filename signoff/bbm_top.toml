include = ["signoff/bbm_top.limits.toml", "signoff/bbm_top.common.toml"]
design = "designs/bbm_top.json"
patience = 3

# the database that a run judges: final, or an earlier stage with -D stage=NAME while working, and the
# partition's views, which the landing checks take from its floorplan (-D views=build/bbm_channel/abstract_plan)
[vars]
stage = "final"
views = "build/bbm_channel/abstract"

[files]
synth = "build/bbm_top/synth.v"
odb = "build/bbm_top/$stage.odb"
gds = "build/bbm_top/$stage.gds"

[[macro]]
name = "bbm_channel"
lef = "$views/bbm_channel.lef"
gds = "build/bbm_channel/final.gds"
lib = { slow = "$views/bbm_channel_slow.lib", typical = "$views/bbm_channel_typ.lib", fast = "$views/bbm_channel_fast.lib" }
