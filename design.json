{
  "top": "tomato_sra",
  "files": [
    "rtl/stepping/sra_stepping_a.sv",
    "rtl/sra_sync.sv",
    "rtl/sra_reset_sync.sv",
    "rtl/sra_clock_gate.sv",
    "rtl/sram_1rw_128x64.sv",
    "rtl/sram_1rw_256x128.sv",
    "rtl/sram_1rw_256x256.sv",
    "rtl/sram_2p_128x64.sv",
    "rtl/sra_queue.sv",
    "rtl/sra_intake.sv",
    "rtl/sra_issue.sv",
    "rtl/sra_parse.sv",
    "rtl/sra_lookup.sv",
    "rtl/sra_state.sv",
    "rtl/sra_merge.sv",
    "rtl/sra_release.sv",
    "rtl/sra_ring.sv",
    "rtl/sra_ring_cdc.sv",
    "rtl/sra_csr.sv",
    "rtl/tomato_sra.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tomato_sra_tb",
    "files": [
      "tb/macros/fakeregfile_128x64.sv",
      "tb/macros/fakeram7_128x64.sv",
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/fakeram7_256x256.sv",
      "model/sra_ref_pkg.sv",
      "tb/sra_tb_pkg.sv",
      "tb/sra_tb_if.sv",
      "tb/sra_bench_pkg.sv",
      "tb/sra_cases_pkg.sv",
      "tb/tomato_sra_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=paced",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=errors",
      "+test=fin",
      "+test=overflow",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=ring_core_reset",
      "+test=collide"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sra_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/tools.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mops",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
