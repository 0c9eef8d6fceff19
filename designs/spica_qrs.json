{
  "top": "spica_qrs",
  "files": [
    "rtl/spica_pkg.sv",
    "rtl/lib/spica_clock_gate.sv",
    "rtl/lib/spica_reset_sync.sv",
    "rtl/lib/spica_rf32x46.sv",
    "rtl/lib/spica_rf64x64.sv",
    "rtl/lib/spica_sync.sv",
    "rtl/chan_alloc.sv",
    "rtl/chan_class_bank.sv",
    "rtl/chan_desc_class.sv",
    "rtl/chan_egress.sv",
    "rtl/chan_first_set.sv",
    "rtl/chan_ingress.sv",
    "rtl/chan_port_queue.sv",
    "rtl/chan_rotate_pick.sv",
    "rtl/chan_sched.sv",
    "rtl/chan_slot_lists.sv",
    "rtl/spica_chan.sv",
    "rtl/spine_alloc.sv",
    "rtl/spine_apb_slave.sv",
    "rtl/spine_beat_count.sv",
    "rtl/spine_credit.sv",
    "rtl/spine_regs.sv",
    "rtl/spine_reset.sv",
    "rtl/spine_station.sv",
    "rtl/spine_timebase.sv",
    "rtl/spine_xbar.sv",
    "rtl/spica_qrs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spica_tb",
    "files": [
      "tb/spica_chan_driver.sv",
      "tb/spica_master.sv",
      "tb/spica_apb_master.sv",
      "tb/spica_ref_model.sv",
      "tb/spica_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=qos",
      "+test=credit",
      "+test=banks",
      "+test=apb",
      "+test=disable",
      "+test=timebase",
      "+test=scrub",
      "+test=class_hold",
      "+test=shared_ports",
      "+test=core_reset,apb_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/spica_ref_model.sv",
  "macros": [
    {
      "name": "spica_chan"
    },
    {
      "name": "fakeregfile_64x64",
      "model": [
        "tb/spica_check_pkg.sv",
        "tb/spica_macro_check.sv",
        "tb/macros/fakeregfile_64x64.sv"
      ]
    },
    {
      "name": "fakeregfile_32x46",
      "model": [
        "tb/macros/fakeregfile_32x46.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/spica_qrs.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slice_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
