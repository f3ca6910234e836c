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

# The ECO's own bounds: the cones' 427 gates and at most about a hundred cells of repair, no start cell removed
# but the 348 gates of the old cones, and no start cell moved unless the repair resized it.
[[goal]]
figure = "cells_added"
max = 530

[[goal]]
figure = "cells_removed"
max = 348

[[goal]]
figure = "start_cells_moved_unresized"
value = "cells_moved - cells_resized"
max = 0
