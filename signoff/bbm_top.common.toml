# memories of both levels
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# shift-mode budgets: the same delays as in the functional mode, against the 40 ns shift clock
[[timing.port]]
name = "dma_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "phy*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "rst_*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "presetn"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "test_mode"
modes = ["shift"]
input_ns = [0.0, 4.0]

[[mode]]
name = "func"
sdc = ["constraints/bbm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bbm_top.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and chains stitched after placement"

# crossings between PCLK and CLK_CORE
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.req_toggle"]
reason = "APB request toggle, inverted once per access on PCLK and caught by a three-stage sync_bit on CLK_CORE, one stage more than the presetn clear of the CLK_CORE side"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.request_addr", "u_apb_regs.request_wdata", "u_apb_regs.request_write"]
to = ["reg_addr", "cfg_addr", "cfg_wdata", "cfg_write"]
reason = "APB request, held on PCLK from the request toggle until the acknowledge returns and copied on CLK_CORE only when the synchronized request toggle differs from the acknowledge toggle"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ack_toggle"]
reason = "APB acknowledge toggle, inverted once per answered access on CLK_CORE and caught by a two-stage sync_bit on PCLK"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.response_data_core", "u_apb_regs.response_ok_core"]
to = ["apb_prdata", "apb_pslverr"]
reason = "APB response, loaded on CLK_CORE with the acknowledge toggle and held until the next request. PCLK reads it only when the synchronized acknowledge equals its request toggle"

[[crossing]]
scheme = "synchroniser"
from = ["irq_core"]
reason = "interrupt level from top_regs, caught by a two-stage sync_bit on PCLK that drives apb_irq"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_fl_n"]
to = ["u_flash_up.stage"]
reason = "rst_fl_n read as a level on CLK_CORE through a two-stage sync_bit, which holds the channel gates open until the flash side is out of reset"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fl_n"]
to = ["u_chan*.rst_core_n", "u_chan*.rst_fl_n"]
reason = "each partition releases both resets through its own reset_sync chains in CLK_CORE and CLK_FL, which the partition's crossings check verifies"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "presetn"]
reason = "each port is released through two-stage reset_sync chains in PCLK and CLK_CORE. Each side of the APB crossing is reset by its own port only and sees the other port through a two-stage sync_bit. rst_core_n reaches the PCLK side as the unreset core_alive condition, and presetn clears the CLK_CORE side synchronously"

[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "presetn"]
reason = "test_mode bypasses the reset synchronizers, so in scan shift the ports drive every flop directly, the PCLK ones included. rst_core_n also drives the D input of the slave's core_alive synchronizer on PCLK, and presetn that of its clear synchronizer on CLK_CORE. Every clock then comes from the one 40 ns tester source in phase, and the shift constraints time these paths against CLK_CORE"

# partition pins without a timing arc
[[crossing]]
scheme = "static"
from = ["u_chan*.cfg_rdata[24]", "u_chan*.cfg_rdata[25]", "u_chan*.cfg_rdata[26]", "u_chan*.cfg_rdata[27]", "u_chan*.cfg_rdata[28]", "u_chan*.cfg_rdata[29]", "u_chan*.cfg_rdata[30]", "u_chan*.cfg_rdata[31]"]
to = ["cfg_rdata"]
reason = "bits 31:24 of a partition's read data are tied low, because no channel register is wider than 24 bits, so the partition's Liberty gives them no arc from either clock"


# APB inputs that the slave needs no bit of
[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave starts an access on PSEL alone and answers in the access phase, so PENABLE carries nothing it needs"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so the byte lanes of the address are not decoded"

# written by scripts/feed_points.tcl from the top's floorplan stage (make top-feed-points); each TopMetal2 strap fed at both ends
[power]
sources.VDD = [["TopMetal2", 11.60, 30.00], ["TopMetal2", 4158.80, 30.00], ["TopMetal2", 1802.08, 2034.00], ["TopMetal2", 2704.16, 2034.00], ["TopMetal2", 2694.12, 2015.34], ["TopMetal2", 4188.40, 2015.34], ["TopMetal2", 2694.12, 1935.34], ["TopMetal2", 4188.40, 1935.34], ["TopMetal2", 2694.12, 1855.34], ["TopMetal2", 4188.40, 1855.34], ["TopMetal2", 2694.12, 1775.34], ["TopMetal2", 4188.40, 1775.34], ["TopMetal2", 2694.12, 1695.34], ["TopMetal2", 4188.40, 1695.34], ["TopMetal2", 11.60, 2015.34], ["TopMetal2", 1806.36, 2015.34], ["TopMetal2", 11.60, 1935.34], ["TopMetal2", 1806.36, 1935.34], ["TopMetal2", 11.60, 1855.34], ["TopMetal2", 1806.36, 1855.34], ["TopMetal2", 11.60, 1775.34], ["TopMetal2", 1806.36, 1775.34], ["TopMetal2", 11.60, 1695.34], ["TopMetal2", 1806.36, 1695.34], ["TopMetal2", 11.60, 1615.34], ["TopMetal2", 4188.40, 1615.34], ["TopMetal2", 11.60, 1535.34], ["TopMetal2", 4188.40, 1535.34], ["TopMetal2", 11.60, 1455.34], ["TopMetal2", 4188.40, 1455.34], ["TopMetal2", 11.60, 1375.34], ["TopMetal2", 4188.40, 1375.34], ["TopMetal2", 11.60, 1295.34], ["TopMetal2", 4188.40, 1295.34], ["TopMetal2", 11.60, 1215.34], ["TopMetal2", 4188.40, 1215.34], ["TopMetal2", 11.60, 1135.34], ["TopMetal2", 4188.40, 1135.34], ["TopMetal2", 11.60, 1055.34], ["TopMetal2", 4188.40, 1055.34], ["TopMetal2", 11.60, 975.34], ["TopMetal2", 4188.40, 975.34], ["TopMetal2", 11.60, 895.34], ["TopMetal2", 4188.40, 895.34], ["TopMetal2", 11.60, 815.34], ["TopMetal2", 4188.40, 815.34], ["TopMetal2", 11.60, 735.34], ["TopMetal2", 4188.40, 735.34], ["TopMetal2", 11.60, 655.34], ["TopMetal2", 4188.40, 655.34], ["TopMetal2", 11.60, 575.34], ["TopMetal2", 4188.40, 575.34], ["TopMetal2", 11.60, 495.34], ["TopMetal2", 4188.40, 495.34], ["TopMetal2", 11.60, 415.34], ["TopMetal2", 4188.40, 415.34], ["TopMetal2", 11.60, 335.34], ["TopMetal2", 4188.40, 335.34], ["TopMetal2", 11.60, 255.34], ["TopMetal2", 4188.40, 255.34], ["TopMetal2", 11.60, 175.34], ["TopMetal2", 4188.40, 175.34], ["TopMetal2", 11.60, 95.34], ["TopMetal2", 4188.40, 95.34]]
sources.VSS = [["TopMetal2", 2694.12, 1975.34], ["TopMetal2", 4188.40, 1975.34], ["TopMetal2", 2694.12, 1895.34], ["TopMetal2", 4188.40, 1895.34], ["TopMetal2", 2694.12, 1815.34], ["TopMetal2", 4188.40, 1815.34], ["TopMetal2", 2694.12, 1735.34], ["TopMetal2", 4188.40, 1735.34], ["TopMetal2", 11.60, 2055.34], ["TopMetal2", 4188.40, 2055.34], ["TopMetal2", 11.60, 1975.34], ["TopMetal2", 1806.36, 1975.34], ["TopMetal2", 11.60, 1895.34], ["TopMetal2", 1806.36, 1895.34], ["TopMetal2", 11.60, 1815.34], ["TopMetal2", 1806.36, 1815.34], ["TopMetal2", 11.60, 1735.34], ["TopMetal2", 1806.36, 1735.34], ["TopMetal2", 11.60, 1655.34], ["TopMetal2", 4188.40, 1655.34], ["TopMetal2", 11.60, 1575.34], ["TopMetal2", 4188.40, 1575.34], ["TopMetal2", 11.60, 1495.34], ["TopMetal2", 4188.40, 1495.34], ["TopMetal2", 11.60, 1415.34], ["TopMetal2", 4188.40, 1415.34], ["TopMetal2", 11.60, 1335.34], ["TopMetal2", 4188.40, 1335.34], ["TopMetal2", 11.60, 1255.34], ["TopMetal2", 4188.40, 1255.34], ["TopMetal2", 11.60, 1175.34], ["TopMetal2", 4188.40, 1175.34], ["TopMetal2", 11.60, 1095.34], ["TopMetal2", 4188.40, 1095.34], ["TopMetal2", 11.60, 1015.34], ["TopMetal2", 4188.40, 1015.34], ["TopMetal2", 11.60, 935.34], ["TopMetal2", 4188.40, 935.34], ["TopMetal2", 11.60, 855.34], ["TopMetal2", 4188.40, 855.34], ["TopMetal2", 11.60, 775.34], ["TopMetal2", 4188.40, 775.34], ["TopMetal2", 11.60, 695.34], ["TopMetal2", 4188.40, 695.34], ["TopMetal2", 11.60, 615.34], ["TopMetal2", 4188.40, 615.34], ["TopMetal2", 11.60, 535.34], ["TopMetal2", 4188.40, 535.34], ["TopMetal2", 11.60, 455.34], ["TopMetal2", 4188.40, 455.34], ["TopMetal2", 11.60, 375.34], ["TopMetal2", 4188.40, 375.34], ["TopMetal2", 11.60, 295.34], ["TopMetal2", 4188.40, 295.34], ["TopMetal2", 11.60, 215.34], ["TopMetal2", 4188.40, 215.34], ["TopMetal2", 11.60, 135.34], ["TopMetal2", 4188.40, 135.34], ["TopMetal2", 11.60, 55.34], ["TopMetal2", 4188.40, 55.34]]
