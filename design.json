{
  "top": "ventoux_mac",
  "files": [
    "rtl/variant_two_port.sv",
    "rtl/ventoux_pkg.sv",
    "rtl/class_store.sv",
    "rtl/classifier.sv",
    "rtl/clock_gate.sv",
    "rtl/consistency_check.sv",
    "rtl/cordic.sv",
    "rtl/edge_exchange.sv",
    "rtl/fill.sv",
    "rtl/line_buffer.sv",
    "rtl/line_timing.sv",
    "rtl/mbist.sv",
    "rtl/pixel_input.sv",
    "rtl/register_file.sv",
    "rtl/reset_sync.sv",
    "rtl/revision_bit.sv",
    "rtl/result_output.sv",
    "rtl/solver.sv",
    "rtl/sram_2p_256x32.sv",
    "rtl/ventoux_mac.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "aclk",
      "period_ns": 13.332,
      "target_ns": 13.332
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ventoux_mac_tb",
    "files": [
      "tb/ventoux_mac_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=classes",
      "+test=config",
      "+test=period",
      "+test=pixreset",
      "+test=axireset",
      "+test=ends",
      "+test=axi",
      "+test=longline",
      "+test=idle_axi",
      "+test=idle_reset",
      "+test=idle_frames"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ventoux_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ventoux_mac.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
