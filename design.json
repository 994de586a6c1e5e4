{
  "top": "phe_engine",
  "files": [
    "rtl/phe_pkg.sv",
    "rtl/argmin.sv",
    "rtl/bcast.sv",
    "rtl/cdc.sv",
    "rtl/clk_gate.sv",
    "rtl/ctl_regs.sv",
    "rtl/grid_ctrl.sv",
    "rtl/key_norm.sv",
    "rtl/lane.sv",
    "rtl/lane_add.sv",
    "rtl/lane_bin.sv",
    "rtl/lane_square.sv",
    "rtl/nsm_ram.sv",
    "rtl/phe_engine.sv",
    "rtl/res_fmt.sv",
    "rtl/ring.sv",
    "rtl/rsm_ram.sv",
    "rtl/rst_sync.sv",
    "rtl/sync2.sv",
    "rtl/tcm_ram.sv",
    "rtl/trial_caller.sv",
    "rtl/ws_if.sv",
    "rtl/mem/fakeram_256x64.sv",
    "rtl/mem/fakeregfile_128x64.sv",
    "rtl/mem/fakeregfile_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "phe_engine_tb",
    "files": [
      "tb/phe_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2 +case=backpressure_long",
      "+test=frame +seed=3",
      "+test=reconfig",
      "+test=partial",
      "+test=gain",
      "+test=key2",
      "+test=key16",
      "+test=grid",
      "+test=order2",
      "+test=reset +seed=4 +verilator+rand+reset+2",
      "+test=ring +seed=5"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/phe_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/phe_engine.sdc"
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
