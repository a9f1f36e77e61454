{
  "top": "ric_top",
  "files": [
    "rtl/ric_pkg.sv",
    "rtl/common/ric_clock_gate.sv",
    "rtl/common/ric_clock_mux.sv",
    "rtl/common/ric_regfile_64x64.sv",
    "rtl/common/ric_reset_sync.sv",
    "rtl/common/ric_sram_128x64.sv",
    "rtl/common/ric_sram_256x256.sv",
    "rtl/common/ric_sram_64x256.sv",
    "rtl/common/ric_sync.sv",
    "rtl/lane/ric_lane.sv",
    "rtl/lane/ric_lane_booth_recoder.sv",
    "rtl/lane/ric_lane_csa_tree.sv",
    "rtl/lane/ric_lane_feed.sv",
    "rtl/lane/ric_lane_input.sv",
    "rtl/lane/ric_lane_monitor.sv",
    "rtl/lane/ric_lane_multiplier.sv",
    "rtl/lane/ric_lane_output.sv",
    "rtl/lane/ric_lane_receiver.sv",
    "rtl/lane/ric_lane_replica.sv",
    "rtl/lane/ric_lane_subtract.sv",
    "rtl/lane/ric_lane_tap_update.sv",
    "rtl/lane/ric_lane_taps.sv",
    "rtl/top/ric_ahb_bridge.sv",
    "rtl/top/ric_ahb_slave.sv",
    "rtl/top/ric_cmac.sv",
    "rtl/top/ric_corr_lane.sv",
    "rtl/top/ric_correlator.sv",
    "rtl/top/ric_cov_engine.sv",
    "rtl/top/ric_lane_bus.sv",
    "rtl/top/ric_peak_search.sv",
    "rtl/top/ric_reciprocal.sv",
    "rtl/top/ric_regressor_gen.sv",
    "rtl/top/ric_regs.sv",
    "rtl/top/ric_sequencer.sv",
    "rtl/top/ric_state_ctrl.sv",
    "rtl/top/ric_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "clk_rif0",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_rif1",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_rif2",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_rif3",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_rif4",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_rif5",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_rif6",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "clk_rif7",
      "period_ns": 8.138,
      "target_ns": 8.138
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_rif_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ric_top_tb",
    "files": [
      "tb/ric_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=frame",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
      "+test=scan",
      "+test=restart +verilator+rand+reset+2 +verilator+seed+11",
      "+test=change",
      "+test=jump +verilator+rand+reset+2 +verilator+seed+12",
      "+test=converge",
      "+test=powerup +verilator+rand+reset+2 +verilator+seed+21",
      "+test=powerup +verilator+rand+reset+2 +verilator+seed+22",
      "+test=powerup +verilator+rand+reset+2 +verilator+seed+23",
      "+test=rifreset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ric_model/canceller.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_256x256",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "ric_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ric_top/config.mk",
    "sdc": [
      "constraints/ric_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
