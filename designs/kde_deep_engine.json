{
  "top": "kde_deep_engine",
  "files": [
    "rtl/kde_pkg.sv",
    "rtl/common/kde_sync.sv",
    "rtl/common/kde_reset_sync.sv",
    "rtl/common/kde_clock_gate.sv",
    "rtl/common/kde_clock_mux.sv",
    "rtl/common/kde_sram_1p512x32.sv",
    "rtl/common/kde_sram_1p1024x32.sv",
    "rtl/common/kde_sram_2p256x32.sv",
    "rtl/partition/kde_lane.sv",
    "rtl/partition/kde_adder_tree.sv",
    "rtl/partition/kde_photon_accumulator.sv",
    "rtl/partition/kde_log_unit.sv",
    "rtl/partition/kde_track_accumulator.sv",
    "rtl/partition/kde_row_sequencer.sv",
    "rtl/partition/kde_partition.sv",
    "rtl/top/kde_phy_capture.sv",
    "rtl/top/kde_hit_fifo.sv",
    "rtl/top/kde_dispatcher.sv",
    "rtl/top/kde_regport_sc.sv",
    "rtl/top/kde_regport_core.sv",
    "rtl/top/kde_ranker.sv",
    "rtl/top/kde_result_queue.sv",
    "rtl/top/kde_engine.sv"
  ],
  "inc": [],
  "defines": [
    "KDE_DEEP_BANKS"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "sc_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "phy_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "sc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kde_tb",
    "files": [
      "tb/kde_tb_pkg.sv",
      "views/rx_phy/rx_phy_model.sv",
      "tb/kde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=regport",
      "+test=backpressure",
      "+test=stall",
      "+test=overflow",
      "+test=reset_core",
      "+test=reset_phy",
      "+test=reset_sc",
      "+test=reset_all",
      "+test=fullmap",
      "+test=limits"
    ],
    "defines": [
      "KDE_DEEP_BANKS"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kde_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "rx_phy",
    "kde_deep_partition"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/kde_deep_engine/config.mk",
    "sdc": [
      "constraints/kde_deep_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_efficiency_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
