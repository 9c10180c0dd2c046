{
  "top": "rabaul_hdm",
  "files": [
    "rtl/hdm_sync.sv",
    "rtl/hdm_reset_sync.sv",
    "rtl/hdm_clock_gate.sv",
    "rtl/hdm_sram_256x128.sv",
    "rtl/hdm_hc_adder.sv",
    "rtl/hdm_minstar.sv",
    "rtl/hdm_minstar_network.sv",
    "rtl/hdm_llr_scale.sv",
    "rtl/hdm_quantizer.sv",
    "rtl/hdm_ingress.sv",
    "rtl/hdm_lane.sv",
    "rtl/hdm_histogram.sv",
    "rtl/hdm_neglog.sv",
    "rtl/hdm_table_builder.sv",
    "rtl/hdm_regs.sv",
    "rtl/hdm_ahb_bridge.sv",
    "rtl/rabaul_hdm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "ahb_hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rabaul_hdm_tb",
    "files": [
      "tb/hdm_tb_pkg.sv",
      "tb/hdm_ahb_monitor.sv",
      "tb/rabaul_hdm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=vectors",
      "+test=first_build",
      "+test=idle_phase",
      "+test=histogram",
      "+test=reset_access",
      "+test=protocol",
      "+test=build_requests",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=resets +seed=3"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hdm_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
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
