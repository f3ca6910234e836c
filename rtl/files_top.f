rtl/common/bbm_pkg.sv
rtl/common/sram_1p_1024x32.sv
rtl/common/sram_1p_256x32.sv
rtl/common/clock_gate.sv
rtl/common/sync_bit.sv
rtl/common/reset_sync.sv
rtl/top/bbm_top.sv
rtl/top/apb_regs.sv
rtl/top/top_regs.sv
rtl/top/clock_ctrl.sv
rtl/top/first_set.sv
rtl/top/dma_intake.sv
rtl/top/map_lookup.sv
rtl/top/stripe_issue.sv
rtl/top/redirect_engine.sv
rtl/top/commit_order.sv
rtl/top/journal.sv
