{
  "top": "dqb_top",
  "files": [
    "rtl/common/dqb_sync.sv",
    "rtl/common/dqb_reset_sync.sv",
    "rtl/common/dqb_clock_mux.sv",
    "rtl/common/dqb_clock_gate.sv",
    "rtl/common/dqb_rf_128x64.sv",
    "rtl/common/dqb_sram_256x34.sv",
    "rtl/common/dqb_sram_256x128.sv",
    "rtl/macros/fakeregfile_128x64.sv",
    "rtl/macros/fakeram7_256x34.sv",
    "rtl/macros/fakeram_256x128.sv",
    "rtl/chan/chan_req.sv",
    "rtl/chan/chan_bank_queues.sv",
    "rtl/chan/chan_sched.sv",
    "rtl/chan/chan_tag_fifo.sv",
    "rtl/chan/chan_cmd_fifo.sv",
    "rtl/chan/chan_ret_fifo.sv",
    "rtl/chan/chan_ret_out.sv",
    "rtl/chan/chan_bclk_ctrl.sv",
    "rtl/chan/chan_cclk_ctrl.sv",
    "rtl/chan/dqb_chan.sv",
    "rtl/top/dqb_reset_tree.sv",
    "rtl/top/dqb_reg_slice.sv",
    "rtl/top/dqb_link.sv",
    "rtl/top/dqb_pipe.sv",
    "rtl/top/dqb_apb.sv",
    "rtl/top/dqb_cfg_sync.sv",
    "rtl/top/dqb_credit_lane.sv",
    "rtl/top/dqb_credit.sv",
    "rtl/top/dqb_pick.sv",
    "rtl/top/dqb_bundle.sv",
    "rtl/top/dqb_dispatch.sv",
    "rtl/top/dqb_rob_lane.sv",
    "rtl/top/dqb_rob.sv",
    "rtl/top/dqb_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "bclk", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "cclk0", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "cclk1", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "cclk2", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "cclk3", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "cclk4", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "cclk5", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "cclk6", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "cclk7", "period_ns": 0.8333, "target_ns": 0.8333},
    {"port": "pclk", "period_ns": 10, "target_ns": 10},
    {"port": "scan_clk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "brst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "crst0_n", "active": "low", "sync": false},
    {"port": "crst1_n", "active": "low", "sync": false},
    {"port": "crst2_n", "active": "low", "sync": false},
    {"port": "crst3_n", "active": "low", "sync": false},
    {"port": "crst4_n", "active": "low", "sync": false},
    {"port": "crst5_n", "active": "low", "sync": false},
    {"port": "crst6_n", "active": "low", "sync": false},
    {"port": "crst7_n", "active": "low", "sync": false},
    {"port": "presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dqb_top_tb",
    "files": ["tb/dqb_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=grant_every_cycle",
      "+test=forwarding",
      "+test=single_queue",
      "+test=same_macro",
      "+test=hot_queue",
      "+test=apb,status_copy",
      "+test=brst_wait,brst_output",
      "+test=crst_pulse",
      "+test=bundle_change",
      "+test=resets",
      "+test=scan_clock"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dqb_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x34", "fakeregfile_128x64", "dqb_chan"],
  "platform": "asap7",
  "flow": {"config": "flow/dqb_top/config.mk", "sdc": ["constraints/dqb_top.func.sdc"]},
  "goal": {"figure": "granules_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
