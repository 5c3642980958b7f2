{
  "top": "tx_dpd",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "fabric_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fabric_rst_n", "active": "low", "sync": false}],
  "bench": {"top": "tx_dpd_tb", "files": [], "inc": [], "data": [], "seconds": 40, "plusargs": []},
  "spec": "doc/interface.rst",
  "model": "model/dpd_model_pkg.sv",
  "macros": ["fakeram_256x64", "fakeram7_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/tx_dpd_func.sdc", "constraints/tx_dpd_shift.sdc"]},
  "goal": {"figure": "placed_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
