{
  "top": "ctx_top",
  "files": [
    "rtl/common/ctx_clk_gate.v",
    "rtl/common/ctx_tbl_ram.v",
    "rtl/lane/slot_cost.v",
    "rtl/lane/slot_ctxsel.v",
    "rtl/lane/slot_bin.v",
    "rtl/lane/slot_bins.v",
    "rtl/lane/lane_slot.v",
    "rtl/lane/lane_intake.v",
    "rtl/lane/lane_xfer.v",
    "rtl/lane/ctx_lane.v",
    "rtl/common/ckpt_ram.v",
    "rtl/store/store_group.v",
    "rtl/store/store_pass.v",
    "rtl/store/store_save.v",
    "rtl/store/ctx_store.v",
    "rtl/common/ctx_sync2.v",
    "rtl/top/rst_sync.v",
    "rtl/top/pass_pipe.v",
    "rtl/top/apb_regs.v",
    "rtl/top/seq_mul.v",
    "rtl/top/seq_pool.v",
    "rtl/top/seq_dispatch.v",
    "rtl/top/seq_eval.v",
    "rtl/top/ctu_seq.v",
    "rtl/top/dec_stage.v",
    "rtl/top/dec_port.v",
    "rtl/top/ctx_top.v"
  ],
  "inc": [
    "rtl/lane"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8417,
      "target_ns": 0.8417
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ctx_top_tb",
    "files": [
      "tb/ctx_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hevc",
      "+test=stalls +seed=1",
      "+test=apb +pclk_ns=9.877",
      "+test=core_reset",
      "+test=reset_min +seed=2",
      "+test=corners",
      "+test=protocol",
      "+test=race",
      "+test=packed",
      "+test=masks",
      "+test=trees"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ctx_model.py",
  "macros": [
    "ctx_lane",
    "ctx_store",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/sdc/ctx_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ctu_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ]
}