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
      "+test=workload +seed=1 +pclk_phase_ps=0",
      "+test=gaps +seed=2 +pclk_phase_ps=1234",
      "+test=queues +seed=3 +pclk_phase_ps=2718",
      "+test=backpressure +seed=4 +pclk_phase_ps=3141",
      "+test=rebaseline +seed=5 +pclk_phase_ps=4669",
      "+test=channels +seed=6 +pclk_phase_ps=5772",
      "+test=core_reset +seed=7 +pclk_phase_ps=6180",
      "+test=apb_reset +seed=8 +pclk_phase_ps=7071",
      "+test=core_reset_sweep +seed=9 +pclk_phase_ps=8414",
      "+test=apb_reset_sweep +seed=10 +pclk_phase_ps=9265",
      "+test=random_reset +seed=11 +pclk_phase_ps=random",
      "+test=models +seed=12 +pclk_phase_ps=3333"
    ],
    "instance": "dut.u_merger"
  },
  "spec": "doc/interface.rst",
  "model": "tb/release_unit_ref.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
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
