rtl/common/bbm_pkg.sv
rtl/common/sram_2p_512x32.sv
rtl/common/sram_1p_512x16.sv
rtl/common/clock_gate.sv
rtl/common/sync_bit.sv
rtl/common/reset_sync.sv
rtl/channel/bbm_channel.sv
rtl/channel/page_crc.sv
rtl/channel/tracker.sv
rtl/channel/stage_write.sv
rtl/channel/spare_pool.sv
rtl/channel/chan_cfg.sv
rtl/common/sync_gray.sv
rtl/channel/stage_fifo.sv
rtl/channel/status_fifo.sv
rtl/channel/sequencer.sv
rtl/channel/channel_flash.sv
