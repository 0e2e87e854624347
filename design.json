{
  "top": "sdd",
  "files": [
    "rtl/sdd_sync.sv",
    "rtl/sdd_reset_sync.sv",
    "rtl/sdd_clock_gate.sv",
    "rtl/sdd_sram_256x32.sv",
    "rtl/sdd_ingress.sv",
    "rtl/sdd_seq.sv",
    "rtl/sdd_codegen.sv",
    "rtl/sdd_lane.sv",
    "rtl/sdd_combine.sv",
    "rtl/sdd_decide.sv",
    "rtl/sdd_wpos.sv",
    "rtl/sdd_report.sv",
    "rtl/sdd_ahb.sv",
    "rtl/sdd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.82,
      "target_ns": 12.82
    },
    {
      "port": "hclk",
      "period_ns": 20.833,
      "target_ns": 20.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sdd_tb",
    "files": [
      "tb/sdd_model_pkg.sv",
      "tb/sdd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=crosstalk",
      "+test=tracking",
      "+test=acquisition",
      "+test=edges",
      "+test=fifo",
      "+test=framing",
      "+test=host",
      "+test=resets",
      "+test=config",
      "+test=stepping"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/sdd_model_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/sdd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_set_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
