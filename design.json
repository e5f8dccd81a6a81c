{
  "top": "txffe",
  "files": [
    "rtl/async_fifo.v",
    "rtl/bc_deframer.v",
    "rtl/bc_fifo.v",
    "rtl/cfg_bridge.v",
    "rtl/cfg_decoder.v",
    "rtl/cfg_fifo.v",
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
    "rtl/prbs_gen.v",
    "rtl/reset_sync.v",
    "rtl/rpt_demux.v",
    "rtl/sram_bank.v",
    "rtl/sram_history.v",
    "rtl/sync_2ff.v",
    "rtl/txffe.v",
    "rtl/txffe_lane.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_tx",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "clk_bc",
      "period_ns": 3.2,
      "target_ns": 3.2
    },
    {
      "port": "clk_cfg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_tx_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_bc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txffe_tb",
    "files": [
      "model/txffe_lane_model.sv",
      "model/txffe_model.sv",
      "tb/txffe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 15,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=r1 +seed=2",
      "+test=r2 +seed=3",
      "+test=r4_bc +seed=4",
      "+test=r4_cfg +seed=5",
      "+test=reset_tx +seed=6",
      "+test=reset_bc +seed=7",
      "+test=reset_cfg +seed=8",
      "+test=reset_all +seed=9",
      "+test=crc +seed=10",
      "+test=broadcast +seed=11",
      "+test=handshake +seed=12"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/txffe_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_32x46",
    "txffe_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/txffe_func.sdc"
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
