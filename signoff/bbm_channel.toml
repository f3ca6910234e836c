include = ["signoff/bbm_channel.limits.toml", "signoff/bbm_channel.common.toml"]
design = "designs/bbm_channel.json"

# the database that a run judges: final, or an earlier stage with -D stage=NAME while working
[vars]
stage = "final"

[files]
synth = "build/bbm_channel/synth.v"
odb = "build/bbm_channel/$stage.odb"
gds = "build/bbm_channel/$stage.gds"
