{
  "top": "bbm_channel",
  "files": [
    "rtl/common/bbm_pkg.sv",
    "rtl/common/sram_2p_512x32.sv",
    "rtl/common/sram_1p_512x16.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/reset_sync.sv",
    "rtl/channel/bbm_channel.sv"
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
      "rtl/top/bbm_top.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_chan0",
    "plusargs": [],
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
    "config": "flow/bbm_channel.mk",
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
