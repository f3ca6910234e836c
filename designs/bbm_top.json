{
  "top": "bbm_top",
  "files": [
    "rtl/common/bbm_pkg.sv",
    "rtl/common/sram_2p_512x32.sv",
    "rtl/common/sram_1p_512x16.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/reset_sync.sv",
    "rtl/channel/bbm_channel.sv",
    "rtl/common/sram_1p_1024x32.sv",
    "rtl/common/sram_1p_256x32.sv",
    "rtl/top/bbm_top.sv"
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
    },
    {
      "port": "pclk",
      "period_ns": 40,
      "target_ns": 40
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
    },
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bbm_tb",
    "files": [],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "bbm_channel"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/bbm_top.mk",
    "sdc": [
      "constraints/bbm_top.func.sdc"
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
