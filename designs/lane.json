{
  "top": "txffe_lane",
  "files": [
    "rtl/clock_gate.v",
    "rtl/coef_replica.v",
    "rtl/lane_bank.v",
    "rtl/lane_coef.v",
    "rtl/lane_history.v",
    "rtl/lane_lms.v",
    "rtl/lane_north_copy.v",
    "rtl/lane_output.v",
    "rtl/lane_regs.v",
    "rtl/lane_slice.v",
    "rtl/lane_south_copy.v",
    "rtl/sram_bank.v",
    "rtl/sram_history.v",
    "rtl/txffe_lane.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_tx",
      "period_ns": 0.941,
      "target_ns": 0.941
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lane_tb",
    "files": [
      "models/fakeregfile_128x64.v",
      "models/fakeram_32x46.v",
      "model/txffe_lane_model.sv",
      "tb/lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=r1 +seed=2",
      "+test=r2 +seed=3",
      "+test=r3 +seed=4",
      "+test=r5 +seed=5",
      "+test=stale +seed=6",
      "+test=written +seed=7",
      "+test=regs +seed=8",
      "+test=resets +seed=9",
      "+test=edges +seed=10",
      "+test=hold +seed=11",
      "+test=hold_timing +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/txffe_lane_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/lane_func.sdc"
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
