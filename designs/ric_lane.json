{
  "top": "ric_lane",
  "files": [
    "rtl/ric_pkg.sv",
    "rtl/common/ric_clock_gate.sv",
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
    "rtl/lane/ric_lane_taps.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.01725,
      "target_ns": 1.01725
    },
    {
      "port": "clk_rif",
      "period_ns": 8.138,
      "target_ns": 8.138
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_rif_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ric_lane_tb",
    "files": [
      "tb/ric_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=datapath",
      "+test=control",
      "+test=move",
      "+test=datapath +verilator+rand+reset+2 +verilator+seed+7",
      "+test=control +verilator+rand+reset+2 +verilator+seed+8",
      "+test=move +verilator+rand+reset+2 +verilator+seed+9",
      "+test=powerup +verilator+rand+reset+2 +verilator+seed+21",
      "+test=powerup +verilator+rand+reset+2 +verilator+seed+22",
      "+test=powerup +verilator+rand+reset+2 +verilator+seed+23"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ric_model/lane.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/ric_lane/config.mk",
    "sdc": [
      "constraints/ric_lane.func.sdc"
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
