{
  "top": "rrd_ordering",
  "files": [
    "rtl/rrd_pkg.sv",
    "rtl/rrd_grade_pkg.sv",
    "rtl/rrd_lsb_pick_isolate.sv",
    "rtl/rrd_lsb_pick_cascade.sv",
    "rtl/rrd_lsb_pick_prefix.sv",
    "rtl/rrd_lsb_pick.sv",
    "rtl/rrd_clock_gate.sv",
    "rtl/rrd_sync.sv",
    "rtl/rrd_sram_128x64.sv",
    "rtl/rrd_ordering_head.sv",
    "rtl/rrd_ordering_offer.sv",
    "rtl/rrd_ordering.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "queich_rrd_tb",
    "files": [
      "rtl/rrd_sram_64x64.sv",
      "rtl/rrd_redirector_queue.sv",
      "rtl/rrd_redirector_refresh.sv",
      "rtl/rrd_redirector_window.sv",
      "rtl/rrd_redirector.sv",
      "rtl/rrd_csr.sv",
      "rtl/rrd_csr_config.sv",
      "rtl/rrd_front_end.sv",
      "rtl/rrd_front_end_hash.sv",
      "rtl/rrd_front_end_lane.sv",
      "rtl/rrd_front_end_queue.sv",
      "rtl/rrd_front_end_tag_pick.sv",
      "rtl/rrd_front_end_tags.sv",
      "rtl/rrd_refresh_timer.sv",
      "rtl/rrd_reset_sync.sv",
      "rtl/queich_rrd.sv",
      "tb/rrd_tb_pkg.sv",
      "tb/rrd_tb_csr_master.sv",
      "tb/rrd_tb_release_monitor.sv",
      "tb/rrd_tb_request_driver.sv",
      "tb/rrd_tb_scheduler.sv",
      "tb/rrd_tb_scoreboard.sv",
      "tb/queich_rrd_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=hazard",
      "+test=refresh",
      "+test=refresh_pick",
      "+test=drain",
      "+test=limits",
      "+test=reset",
      "+test=reset_transfer",
      "+test=model_case",
      "+test=order +seed=2",
      "+test=sweep"
    ],
    "instance": "dut.u_ordering"
  },
  "spec": "doc/specification.rst",
  "model": "model/rrd_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/rrd_ordering.func.sdc"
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
