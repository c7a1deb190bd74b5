{
  "top": "release_unit",
  "files": [
    "build/eco/src/rtl/release_pkg.sv",
    "build/eco/src/rtl/lib/*.sv",
    "build/eco/src/rtl/hazard_bank*.sv",
    "build/eco/src/rtl/merger*.sv",
    "build/eco/src/rtl/release_unit*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "release_unit_tb",
    "files": [
      "build/eco/src/tb/release_unit_tb_pkg.sv",
      "build/eco/src/tb/release_unit_ref.sv",
      "build/eco/src/tb/release_unit_tb.sv"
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
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/tb/release_unit_ref.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128",
    "hazard_bank",
    "merger"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/release_unit/config.mk",
    "sdc": [
      "constraints/release_unit/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
