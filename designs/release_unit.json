{
  "top": "release_unit",
  "files": ["rtl/release_pkg.sv", "rtl/lib/*.sv", "rtl/hazard_bank*.sv", "rtl/merger*.sv", "rtl/release_unit*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "pclk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "release_unit_tb",
    "files": ["tb/release_unit_tb_pkg.sv", "tb/release_unit_ref.sv", "tb/release_unit_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/interface.rst",
  "model": "tb/release_unit_ref.sv",
  "macros": ["fakeregfile_128x64", "fakeram_256x128", "hazard_bank", "merger"],
  "platform": "asap7",
  "flow": {"config": "flow/release_unit/config.mk", "sdc": ["constraints/release_unit/func.sdc"]},
  "goal": {"figure": "bench_records_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
