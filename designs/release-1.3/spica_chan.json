{
  "top": "spica_chan",
  "files": [
    "build/release-1.3/src/rtl/spica_pkg.sv",
    "build/release-1.3/src/rtl/lib/spica_clock_gate.sv",
    "build/release-1.3/src/rtl/lib/spica_reset_sync.sv",
    "build/release-1.3/src/rtl/lib/spica_rf32x46.sv",
    "build/release-1.3/src/rtl/lib/spica_rf64x64.sv",
    "build/release-1.3/src/rtl/lib/spica_sync.sv",
    "build/release-1.3/src/rtl/chan_alloc.sv",
    "build/release-1.3/src/rtl/chan_class_bank.sv",
    "build/release-1.3/src/rtl/chan_desc_class.sv",
    "build/release-1.3/src/rtl/chan_egress.sv",
    "build/release-1.3/src/rtl/chan_first_set.sv",
    "build/release-1.3/src/rtl/chan_ingress.sv",
    "build/release-1.3/src/rtl/chan_port_queue.sv",
    "build/release-1.3/src/rtl/chan_rotate_pick.sv",
    "build/release-1.3/src/rtl/chan_sched.sv",
    "build/release-1.3/src/rtl/chan_slot_lists.sv",
    "build/release-1.3/src/rtl/spica_chan.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "spica_tb",
    "files": [
      "build/release-1.3/src/rtl/spine_alloc.sv",
      "build/release-1.3/src/rtl/spine_apb_slave.sv",
      "build/release-1.3/src/rtl/spine_beat_count.sv",
      "build/release-1.3/src/rtl/spine_credit.sv",
      "build/release-1.3/src/rtl/spine_regs.sv",
      "build/release-1.3/src/rtl/spine_reset.sv",
      "build/release-1.3/src/rtl/spine_station.sv",
      "build/release-1.3/src/rtl/spine_timebase.sv",
      "build/release-1.3/src/rtl/spine_xbar.sv",
      "build/release-1.3/src/rtl/spica_qrs.sv",
      "build/release-1.3/src/tb/spica_chan_driver.sv",
      "build/release-1.3/src/tb/spica_master.sv",
      "build/release-1.3/src/tb/spica_apb_master.sv",
      "build/release-1.3/src/tb/spica_ref_model.sv",
      "build/release-1.3/src/tb/spica_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_chan0",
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
      "+test=core_reset",
      "+test=apb_reset"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/release-1.3/src/tb/spica_ref_model.sv",
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": [
        "build/release-1.3/src/tb/spica_check_pkg.sv",
        "build/release-1.3/src/tb/spica_macro_check.sv",
        "build/release-1.3/src/tb/macros/fakeregfile_64x64.sv"
      ]
    },
    {
      "name": "fakeregfile_32x46",
      "model": [
        "build/release-1.3/src/tb/macros/fakeregfile_32x46.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/spica_chan.sdc"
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
