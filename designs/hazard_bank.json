{
  "top": "hazard_bank",
  "files": [
    "rtl/release_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/hazard_bank*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "release_unit_tb",
    "files": [
      "rtl/merger*.sv",
      "rtl/release_unit*.sv",
      "tb/release_unit_tb_pkg.sv",
      "tb/release_unit_ref.sv",
      "tb/release_unit_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload"
    ],
    "instance": "dut.u_bank0"
  },
  "spec": "doc/interface.rst",
  "model": "tb/release_unit_ref.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hazard_bank/config.mk",
    "sdc": [
      "constraints/hazard_bank/func.sdc"
    ]
  },
  "goal": {
    "figure": "utilisation_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
