{
  "top": "wpe",
  "files": [
    "rtl/wpe_pkg.sv",
    "rtl/wpe_sync.sv",
    "rtl/wpe_reset_sync.sv",
    "rtl/wpe_clock_gate.sv",
    "rtl/wpe_sram_64x256.sv",
    "rtl/wpe_sram_256x128.sv",
    "rtl/wpe_sram_256x64.sv",
    "rtl/wpe_rf_64x64.sv",
    "rtl/wpe_regs_counter.sv",
    "rtl/wpe_regs.sv",
    "rtl/wpe_ring_node.sv",
    "rtl/wpe_cdc_handshake.sv",
    "rtl/wpe_passthrough.sv",
    "rtl/wpe_plane_ingress.sv",
    "rtl/wpe_context.sv",
    "rtl/wpe_crossbar.sv",
    "rtl/wpe_write_master.sv",
    "rtl/wpe_ack_tracker.sv",
    "rtl/wpe_coverage.sv",
    "rtl/wpe_completion.sv",
    "rtl/wpe_fence.sv",
    "rtl/wpe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_ring",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "wpe_tb",
    "files": [
      "tb/wpe_tb_pkg.sv",
      "tb/wpe_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=offered",
      "+test=short",
      "+test=coverage",
      "+test=cases",
      "+test=fence",
      "+test=race",
      "+test=backpressure +seed=1",
      "+test=random +seed=2",
      "+test=reset +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=ring_reset +seed=4",
      "+test=record +seed=5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wpe_model.py",
  "macros": [
    {
      "name": "fakeram7_64x256",
      "model": "macros/fakeram7_64x256.v"
    },
    {
      "name": "fakeram_256x128",
      "model": "macros/fakeram_256x128.v"
    },
    {
      "name": "fakeregfile_64x64",
      "model": "macros/fakeregfile_64x64.v"
    },
    {
      "name": "fakeram_256x64",
      "model": "macros/fakeram_256x64.v"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pnr.mk",
    "sdc": [
      "flow/constraints/wpe.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
