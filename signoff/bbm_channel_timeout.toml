include = ["signoff/bbm_channel.limits.toml", "signoff/bbm_channel.common.toml", "signoff/bbm_channel_timeout.frozen.toml"]
name = "bbm_channel-timeout"
design = "designs/bbm_channel_timeout.json"

# Release 1.3: the time-out ECO on release 1.2's routed partition (flow/patch.mk). The database that a run
# judges is final, or an earlier stage of the ECO with -D stage=NAME while working.
[vars]
stage = "final"

[files]
synth = "build/bbm_channel_timeout/synth.v"
odb = "build/bbm_channel_timeout/$stage.odb"
gds = "build/bbm_channel_timeout/$stage.gds"
