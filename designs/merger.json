{
  "top": "merger",
  "files": [
    "rtl/release_pkg.sv",
    "rtl/lib/*.sv",
    "rtl/merger*.sv"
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
      "rtl/hazard_bank*.sv",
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
    "instance": "dut.u_merger"
  },
  "spec": "doc/interface.rst",
  "model": "tb/release_unit_ref.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/merger/config.mk",
    "sdc": [
      "constraints/merger/func.sdc"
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
