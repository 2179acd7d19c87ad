{
  "top": "queich_rrd",
  "files": [
    "build/eco/src/rtl/rrd_pkg.sv",
    "rtl/g1000/rrd_grade_pkg.sv",
    "build/eco/src/rtl/rrd_lsb_pick_isolate.sv",
    "build/eco/src/rtl/rrd_lsb_pick_cascade.sv",
    "build/eco/src/rtl/rrd_lsb_pick_prefix.sv",
    "build/eco/src/rtl/rrd_lsb_pick.sv",
    "build/eco/src/rtl/rrd_clock_gate.sv",
    "build/eco/src/rtl/rrd_sync.sv",
    "build/eco/src/rtl/rrd_sram_64x64.sv",
    "build/eco/src/rtl/rrd_redirector_queue.sv",
    "build/eco/src/rtl/rrd_redirector_refresh.sv",
    "build/eco/src/rtl/rrd_redirector_window.sv",
    "build/eco/src/rtl/rrd_redirector.sv",
    "build/eco/src/rtl/rrd_sram_128x64.sv",
    "build/eco/src/rtl/rrd_ordering_head.sv",
    "build/eco/src/rtl/rrd_ordering_offer.sv",
    "build/eco/src/rtl/rrd_ordering.sv",
    "build/eco/src/rtl/rrd_csr.sv",
    "build/eco/src/rtl/rrd_csr_config.sv",
    "build/eco/src/rtl/rrd_front_end.sv",
    "build/eco/src/rtl/rrd_front_end_hash.sv",
    "build/eco/src/rtl/rrd_front_end_lane.sv",
    "build/eco/src/rtl/rrd_front_end_queue.sv",
    "build/eco/src/rtl/rrd_front_end_tag_pick.sv",
    "build/eco/src/rtl/rrd_front_end_tags.sv",
    "build/eco/src/rtl/rrd_refresh_timer.sv",
    "build/eco/src/rtl/rrd_reset_sync.sv",
    "build/eco/src/rtl/queich_rrd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "csr_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "queich_rrd_tb",
    "files": [
      "build/eco/src/tb/rrd_tb_pkg.sv",
      "build/eco/src/tb/rrd_tb_csr_master.sv",
      "build/eco/src/tb/rrd_tb_release_monitor.sv",
      "build/eco/src/tb/rrd_tb_request_driver.sv",
      "build/eco/src/tb/rrd_tb_scheduler.sv",
      "build/eco/src/tb/rrd_tb_scoreboard.sv",
      "build/eco/src/tb/queich_rrd_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "build/eco/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=order",
      "+test=hazard",
      "+test=refresh,refresh_lead,order",
      "+test=refresh_pick",
      "+test=drain",
      "+test=limits",
      "+test=reset",
      "+test=reset_transfer",
      "+test=model_case",
      "+test=order +seed=2",
      "+test=sweep"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/rrd_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "rrd_redirector",
    "rrd_ordering"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/g1000/queich_rrd.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "csr_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
