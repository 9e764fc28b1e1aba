{
  "top": "dqb_chan",
  "files": [
    "rtl/common/dqb_sync.sv",
    "rtl/common/dqb_reset_sync.sv",
    "rtl/common/dqb_clock_gate.sv",
    "rtl/common/dqb_rf_128x64.sv",
    "rtl/macros/fakeregfile_128x64.sv",
    "rtl/chan/chan_req.sv",
    "rtl/chan/chan_bank_queues.sv",
    "rtl/chan/chan_sched.sv",
    "rtl/chan/chan_tag_fifo.sv",
    "rtl/chan/chan_cmd_fifo.sv",
    "rtl/chan/chan_ret_fifo.sv",
    "rtl/chan/chan_ret_out.sv",
    "rtl/chan/chan_bclk_ctrl.sv",
    "rtl/chan/chan_cclk_ctrl.sv",
    "rtl/chan/dqb_chan.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "bclk", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "cclk", "period_ns": 0.8333, "target_ns": 0.8333}
  ],
  "reset": {"port": "brst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "crst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dqb_chan_tb",
    "files": ["tb/dqb_chan_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=conflict",
      "+test=backpressure +seed=3 +cclk_ratio=0.99",
      "+test=crst_pulse +seed=4",
      "+test=crst_long +seed=5",
      "+test=owed_reads,brst_returns +seed=6",
      "+test=brst_wait +cclk_ratio=2.5",
      "+test=disable +seed=7",
      "+test=bank_map +seed=8",
      "+test=first_access +seed=9",
      "+test=random +seed=1",
      "+test=random +seed=2 +cclk_ratio=0.993"
    ]
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": ["fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/dqb_chan/config.mk", "sdc": ["constraints/dqb_chan.func.sdc"]},
  "goal": {"figure": "cclk_per_read", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
