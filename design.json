{
  "top": "avp_slice",
  "files": [
    "rtl/avp_pkg.sv",
    "rtl/avp_sync.sv",
    "rtl/avp_reset_sync.sv",
    "rtl/avp_clock_gate.sv",
    "rtl/avp_rf_128x64.sv",
    "rtl/avp_ram_256x64.sv",
    "rtl/avp_ram_64x256.sv",
    "rtl/avp_ing.sv",
    "rtl/avp_hdr.sv",
    "rtl/avp_match.sv",
    "rtl/avp_avw_shift.sv",
    "rtl/avp_avw_ring.sv",
    "rtl/avp_avw_queue.sv",
    "rtl/avp_avw.sv",
    "rtl/avp_crc.sv",
    "rtl/avp_ext.sv",
    "rtl/avp_txt.sv",
    "rtl/avp_out.sv",
    "rtl/avp_reg_fabric.sv",
    "rtl/avp_reg_core.sv",
    "rtl/avp_reg.sv",
    "rtl/avp_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94,
      "target_ns": 0.94
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "avp_tb",
    "files": [
      "tb/avp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=walker",
      "+test=table",
      "+test=collide",
      "+test=backpressure",
      "+test=malformed",
      "+test=ahb",
      "+test=match_update",
      "+test=ageing",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_all"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/avp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/avp_slice.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_beat_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
