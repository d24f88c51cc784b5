{
  "top": "gallery_hdp",
  "files": [
    "rtl/hdp_front_pkg.sv",
    "rtl/hdp_clock_gate.sv",
    "rtl/hdp_sync.sv",
    "rtl/hdp_reset_sync.sv",
    "rtl/hdp_rf_128x64.sv",
    "rtl/hdp_sram_256x64.sv",
    "rtl/hdp_sram_256x128.sv",
    "rtl/hdp_flow_state.sv",
    "rtl/hdp_beat_scan.sv",
    "rtl/hdp_pass_scan.sv",
    "rtl/hdp_lane_parse.sv",
    "rtl/hdp_framing.sv",
    "rtl/hdp_name_hash.sv",
    "rtl/hdp_value_ext.sv",
    "rtl/hdp_front_end.sv",
    "rtl/hdp_bank_arb.sv",
    "rtl/hdp_dict.sv",
    "rtl/hdp_name_store.sv",
    "rtl/hdp_lookup.sv",
    "rtl/hdp_record.sv",
    "rtl/hdp_value_out.sv",
    "rtl/hdp_revision.sv",
    "rtl/hdp_regs.sv",
    "rtl/gallery_hdp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "gallery_hdp_tb",
    "files": [
      "tb/gallery_hdp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=conflicts",
      "+test=framing",
      "+test=splits",
      "+test=slots",
      "+test=loader",
      "+test=backpressure",
      "+test=registers",
      "+test=malformed +then=review",
      "+test=random",
      "+test=resets",
      "+test=interleave"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/hdp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stream_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
