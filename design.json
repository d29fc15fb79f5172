{
  "top": "weevil",
  "files": [
    "rtl/weevil.sv",
    "rtl/weevil_ahb.sv",
    "rtl/weevil_clock_gate.sv",
    "rtl/weevil_egress.sv",
    "rtl/weevil_engine.sv",
    "rtl/weevil_engine_pick.sv",
    "rtl/weevil_engine_recover.sv",
    "rtl/weevil_engine_transpose.sv",
    "rtl/weevil_front.sv",
    "rtl/weevil_genstore.sv",
    "rtl/weevil_ingress.sv",
    "rtl/weevil_lane.sv",
    "rtl/weevil_pattern_reader.sv",
    "rtl/weevil_ram_gen.sv",
    "rtl/weevil_ram_pattern.sv",
    "rtl/weevil_rank.sv",
    "rtl/weevil_reencode.sv",
    "rtl/weevil_reset.sv",
    "rtl/weevil_reset_sync.sv",
    "rtl/weevil_rf_bank.sv",
    "rtl/weevil_rf_lane.sv",
    "rtl/weevil_selector.sv",
    "rtl/weevil_sync.sv",
    "rtl/weevil_xcore.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "weevil_tb",
    "files": [
      "tb/weevil_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=review",
      "+test=malformed",
      "+test=ahb",
      "+test=backpressure",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_min",
      "+test=reload",
      "+test=crossing"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/weevil_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/weevil/setup.tcl",
    "sdc": [
      "sdc/layout.sdc"
    ]
  },
  "goal": {
    "figure": "frame_cycles_at_16_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
