{
  "top": "bbm_channel",
  "files": [
    "build/eco/timeout/rtl/common/bbm_pkg.sv",
    "build/eco/timeout/rtl/common/sram_2p_512x32.sv",
    "build/eco/timeout/rtl/common/sram_1p_512x16.sv",
    "build/eco/timeout/rtl/common/clock_gate.sv",
    "build/eco/timeout/rtl/common/sync_bit.sv",
    "build/eco/timeout/rtl/common/reset_sync.sv",
    "build/eco/timeout/rtl/channel/bbm_channel.sv",
    "build/eco/timeout/rtl/channel/page_crc.sv",
    "build/eco/timeout/rtl/channel/tracker.sv",
    "build/eco/timeout/rtl/channel/stage_write.sv",
    "build/eco/timeout/rtl/channel/spare_pool.sv",
    "build/eco/timeout/rtl/channel/chan_cfg.sv",
    "build/eco/timeout/rtl/common/sync_gray.sv",
    "build/eco/timeout/rtl/channel/stage_fifo.sv",
    "build/eco/timeout/rtl/channel/status_fifo.sv",
    "build/eco/timeout/rtl/channel/sequencer.sv",
    "build/eco/timeout/rtl/channel/channel_flash.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "clk_fl",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bbm_tb",
    "files": [
      "rtl/common/sram_1p_1024x32.sv",
      "rtl/common/sram_1p_256x32.sv",
      "rtl/top/bbm_top.sv",
      "rtl/top/apb_regs.sv",
      "rtl/top/top_regs.sv",
      "rtl/top/clock_ctrl.sv",
      "rtl/top/dma_intake.sv",
      "rtl/top/map_lookup.sv",
      "rtl/top/stripe_issue.sv",
      "rtl/top/redirect_engine.sv",
      "rtl/top/commit_order.sv",
      "rtl/top/journal.sv",
      "tb/bbm_tb_pkg.sv",
      "tb/dma_model.sv",
      "tb/phy_model.sv",
      "tb/bbm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_chan0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=nocache +seed=2 +fl_ps=10080",
      "+test=cache_fail +seed=3",
      "+test=refetch +seed=4",
      "+test=stages +seed=5 +fl_ps=9930",
      "+test=withdraw +seed=6",
      "+test=fail_burst +seed=12",
      "+test=double_fail +seed=7",
      "+test=silent_die +seed=8 +fl_ps=10050",
      "+test=reset_core +seed=9",
      "+test=reset_fl +seed=10 +fl_ps=9950",
      "+test=reset_mix +seed=11 +fl_ps=10070"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bbm_channel.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_save_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
