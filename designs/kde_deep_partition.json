{
  "top": "kde_deep_partition",
  "files": [
    "rtl/kde_pkg.sv",
    "rtl/common/kde_clock_gate.sv",
    "rtl/common/kde_sram_1p1024x32.sv",
    "rtl/partition/kde_lane.sv",
    "rtl/partition/kde_adder_tree.sv",
    "rtl/partition/kde_photon_accumulator.sv",
    "rtl/partition/kde_log_unit.sv",
    "rtl/partition/kde_track_accumulator.sv",
    "rtl/partition/kde_row_sequencer.sv",
    "rtl/partition/kde_partition.sv"
  ],
  "inc": [],
  "defines": [
    "KDE_DEEP_BANKS"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "kde_tb",
    "files": [
      "rtl/common/kde_sync.sv",
      "rtl/common/kde_reset_sync.sv",
      "rtl/common/kde_clock_mux.sv",
      "rtl/common/kde_sram_1p512x32.sv",
      "rtl/common/kde_sram_2p256x32.sv",
      "rtl/top/kde_phy_capture.sv",
      "rtl/top/kde_hit_fifo.sv",
      "rtl/top/kde_dispatcher.sv",
      "rtl/top/kde_regport_sc.sv",
      "rtl/top/kde_regport_core.sv",
      "rtl/top/kde_ranker.sv",
      "rtl/top/kde_result_queue.sv",
      "rtl/top/kde_engine.sv",
      "tb/kde_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_electron",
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
    "RM_IHPSG13_1P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/kde_deep_partition/config.mk",
    "sdc": [
      "constraints/kde_deep_partition.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
