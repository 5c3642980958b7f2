{
  "top": "tx_dpd",
  "files": [
    "rtl/dpd_sync.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_sram_256x64.sv",
    "rtl/dpd_sram_128x64.sv",
    "rtl/dpd_rf_64x64.sv",
    "rtl/dpd_adapt.sv",
    "rtl/dpd_align.sv",
    "rtl/dpd_broadcast.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_carry_save.sv",
    "rtl/dpd_coef_bank.sv",
    "rtl/dpd_compound_adder.sv",
    "rtl/dpd_core_regs.sv",
    "rtl/dpd_corr_lane.sv",
    "rtl/dpd_host.sv",
    "rtl/dpd_host_channel.sv",
    "rtl/dpd_input.sv",
    "rtl/dpd_pass.sv",
    "rtl/tx_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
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
      "sync": false
    }
  ],
  "bench": {
    "top": "tx_dpd_tb",
    "files": [
      "model/dpd_model_pkg.sv",
      "tb/tx_dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=swap",
      "+test=extremes",
      "+test=align_ends",
      "+test=collisions",
      "+test=ahb",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=reset_min",
      "+test=reset_random",
      "+test=gaps"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dpd_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tx_dpd_func.sdc"
    ]
  },
  "goal": {
    "figure": "placed_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}