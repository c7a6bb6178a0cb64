{
  "top": "lrb_lane",
  "files": [
    "rtl/lrb_pkg.sv",
    "rtl/lrb_sram_32x46.sv",
    "rtl/lrb_clock_gate.sv",
    "rtl/lrb_lane_map.sv",
    "rtl/lrb_lane_skid.sv",
    "rtl/lrb_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lrb_tb",
    "files": [
      "rtl/lrb_sync.sv",
      "rtl/lrb_reset_sync.sv",
      "rtl/lrb_east_edge.sv",
      "rtl/lrb_ahb_slave.sv",
      "rtl/lrb_regfile.sv",
      "rtl/lrb_capture.sv",
      "rtl/lrb_sequencer.sv",
      "rtl/lrb_allocator.sv",
      "rtl/lrb_sessions.sv",
      "rtl/lrb_predictor.sv",
      "rtl/lrb_control.sv",
      "rtl/lrb_top.sv",
      "tb/models/fakeram_32x46.sv",
      "tb/lrb_model.sv",
      "tb/lrb_tb.sv"
    ],
    "inc": [],
    "instance": "dut.u_lane4",
    "plusargs": [
      "+test=workload",
      "+test=bodies",
      "+test=mispredict",
      "+test=tags",
      "+test=flush",
      "+test=credits",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "tb/lrb_model.sv",
  "macros": [
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lrb_lane/config.mk",
    "sdc": [
      "constraints/lrb_lane.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
