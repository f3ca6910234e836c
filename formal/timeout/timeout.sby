[tasks]
fixed proof patched
frozen proof
reset from_reset patched
cover from_reset patched

[options]
proof:
mode prove
# the counterexample on rtl/ takes 13 steps, and the induction closes at 4
depth 16
--
reset:
mode bmc
depth 24
--
cover:
mode cover
depth 48
--
vcd_sim on

[engines]
proof: smtbmc --keep-going yices
from_reset: smtbmc yices

[script]
proof: read_slang --top timeout_proof bbm_pkg.sv sequencer.sv timeout_proof.sv
from_reset: read_slang --top timeout_proof -D FROM_RESET bbm_pkg.sv sequencer.sv timeout_proof.sv
prep -top timeout_proof

[files]
bbm_pkg.sv ../../rtl/common/bbm_pkg.sv
patched: sequencer.sv ../../build/eco/timeout/rtl/channel/sequencer.sv
frozen: sequencer.sv ../../rtl/channel/sequencer.sv
timeout_proof.sv
