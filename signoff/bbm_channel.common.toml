# the partition's memories
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# the top's memories, which the partition's bench simulates around it
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# partition port budgets, derived in the floorplan chapter: the top-facing ports share the period with
# the top's own register and wire, and the PHY ports pass the top's south strip
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "page_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "fail_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "spare_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "redir_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "rf_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "cmt_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "busy"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "phy_*"
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 5.0]

[[timing.port]]
name = "rst_*"
modes = ["shift"]
input_ns = [0.0, 10.0]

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

# crossings between CLK_CORE and CLK_FL
[[crossing]]
scheme = "synchroniser"
from = ["u_channel_flash.u_stage_fifo.g_half[*].u_hand_sync.d"]
reason = "hand flag of each staging half, a CLK_CORE toggle that changes once per hand-over and is caught by a two-stage sync_bit on CLK_FL"

[[crossing]]
scheme = "synchroniser"
from = ["u_channel_flash.u_stage_fifo.g_half[*].u_return_sync.d"]
reason = "return flag of each staging half, a CLK_FL toggle that changes once per freed half and is caught by a three-stage sync_bit on CLK_CORE"

[[crossing]]
scheme = "qualified"
from = ["u_channel_flash.u_stage_fifo.core_entry", "u_channel_flash.u_stage_fifo.core_lpn", "u_channel_flash.u_stage_fifo.core_die", "u_channel_flash.u_stage_fifo.core_block", "u_channel_flash.u_stage_fifo.core_cancel", "u_channel_flash.u_stage_fifo.core_crc"]
to = ["u_channel_flash.half_entry", "u_channel_flash.half_lpn", "u_channel_flash.half_die", "u_channel_flash.half_block", "u_channel_flash.half_cancel", "u_channel_flash.half_crc"]
reason = "half descriptor, loaded on CLK_CORE with the hand flag and held until the half returns. CLK_FL copies it only when the synchronized hand flag differs from the one already taken"

[[crossing]]
scheme = "synchroniser"
from = ["u_channel_flash.g_cancel[*].u_cancel_sync.d"]
reason = "cancel mark of each tracker entry, a level that stays set until the entry is released, caught by a two-stage sync_bit on the gated CLK_FL"

[[crossing]]
scheme = "synchroniser"
from = ["u_channel_flash.u_work_sync.d"]
reason = "core work flag, a level that asks for the CLK_FL gate, caught by a two-stage sync_bit on the ungated CLK_FL"

[[crossing]]
scheme = "synchroniser"
from = ["u_channel_flash.u_status_fifo.u_write_sync.g_bit[*].u_sync.d"]
reason = "status FIFO write pointer, Gray-coded on CLK_FL so that one bit changes per status, each bit caught by a three-stage sync_bit on CLK_CORE"

[[crossing]]
scheme = "qualified"
from = ["u_channel_flash.u_status_fifo.slot"]
to = ["status_entry", "status_code"]
reason = "status FIFO slots, written on CLK_FL at the edge that advances the Gray write pointer and read on CLK_CORE only after the synchronized pointer shows them filled"

[[crossing]]
scheme = "synchroniser"
from = ["u_channel_flash.sequencer_ready", "u_channel_flash.sequencer_busy", "u_channel_flash.g_dead[*].u_dead_sync.d"]
reason = "sequencer ready, busy and dead-die flags, levels from CLK_FL registers, each caught by a two-stage sync_bit on CLK_CORE"

[[crossing]]
scheme = "static"
from = ["poll_interval", "timeout"]
to = ["u_channel_flash.u_sequencer.poll_wait", "u_channel_flash.u_sequencer.expired"]
reason = "CH_POLL and CH_TIMEOUT, which chan_cfg accepts only while the channel is disabled and idle, so the sequencer never reads them as they change"

# resets
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_fl_n"]
reason = "each port is released through two-stage reset_sync chains in both clocks. Either port resets the CLK_FL side of every crossing at once, while rst_fl_n clears the CLK_CORE side only synchronously, through a two-stage sync_bit, so that it never reaches core logic of the rst_core_n domain asynchronously"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_fl_n"]
reason = "test_mode bypasses the reset synchronizers, so in scan shift the ports drive every flop directly, the CLK_FL ones included. Every clock then comes from the one 40 ns tester source in phase, and the shift constraints time these paths against CLK_CORE"

# ports that the interface keeps at full width for the top's register map
[[allow]]
what = "constant_output"
names = ["cfg_rdata[24]", "cfg_rdata[25]", "cfg_rdata[26]", "cfg_rdata[27]", "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[30]", "cfg_rdata[31]"]
reason = "no channel register is wider than 24 bits, so the top bits of the 32-bit read data read as zero"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no channel register is wider than 24 bits, so the top bits of the 32-bit write data are not stored"

[[allow]]
what = "unread_input"
names = ["phy_dq_in[2]", "phy_dq_in[3]", "phy_dq_in[4]", "phy_dq_in[7]"]
reason = "of the status byte the sequencer reads only FAIL, FAILC, ARDY and RDY (bits 0, 1, 5 and 6)"

# the partition's own bench, which drives bbm_channel at its ports as the top would
[[extra_bench]]
top = "chan_tb"
files = ["tb/bbm_tb_pkg.sv", "tb/channel/chan_bench_pkg.sv", "tb/phy_model.sv", "tb/busy_check.sv", "tb/channel/chan_check.sv", "tb/channel/chan_tb.sv"]
plusargs = ["+test=workload +seed=1", "+test=workload +seed=2 +fl_ps=10070", "+test=reset_core +seed=3 +fl_ps=9950", "+test=reset_fl +seed=4 +fl_ps=10040", "+test=reset_min +seed=5 +fl_ps=10030", "+test=sweep_hand +seed=6 +fl_ps=9970", "+test=sweep_status +seed=7 +fl_ps=10060", "+test=reset_blocking +seed=8", "+test=test_mode +seed=9 +fl_ps=9960", "+test=silent_die +seed=10 +fl_ps=10020"]
timescale = "1ns/1ps"
