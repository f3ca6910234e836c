[tasks]
fixed prove rtl
release_1_2 prove old
polls prove rtl
reset reset_bmc rtl
reset_polls reset_bmc rtl
cover rtl
cases cover_cases rtl
turns cover_cases rtl

[options]
prove:
mode prove
# the induction closes at k = 3 for the rule and k = 2 for the bound
depth 3
--
release_1_2:
# the counterexample through the wrap takes 13 steps
depth 13
--
polls:
depth 2
--
reset_bmc:
mode bmc
depth 24
--
cover:
mode cover
depth 48
--
cover_cases:
mode cover
depth 40
--
vcd_sim on

[engines]
prove: smtbmc --keep-going yices
reset_bmc: smtbmc yices
cover: smtbmc yices
cover_cases: smtbmc yices

[script]
fixed: read_slang --top timeout_proof bbm_pkg.sv sequencer.sv timeout_proof.sv
release_1_2: read_slang --top timeout_proof bbm_pkg.sv sequencer.sv timeout_proof.sv
polls: read_slang --top timeout_proof -D POLL_BOUND bbm_pkg.sv sequencer.sv timeout_proof.sv
reset: read_slang --top timeout_proof -D FROM_RESET bbm_pkg.sv sequencer.sv timeout_proof.sv
reset_polls: read_slang --top timeout_proof -D FROM_RESET -D POLL_BOUND bbm_pkg.sv sequencer.sv timeout_proof.sv
cover: read_slang --top timeout_proof -D FROM_RESET bbm_pkg.sv sequencer.sv timeout_proof.sv
cases: read_slang --top timeout_proof -D CASES bbm_pkg.sv sequencer.sv timeout_proof.sv
turns: read_slang --top timeout_proof -D POLL_BOUND -D CASES bbm_pkg.sv sequencer.sv timeout_proof.sv
prep -top timeout_proof

[files]
bbm_pkg.sv ../../rtl/common/bbm_pkg.sv
rtl: sequencer.sv ../../rtl/channel/sequencer.sv
old: sequencer.sv release_1_2/rtl/channel/sequencer.sv
timeout_proof.sv
