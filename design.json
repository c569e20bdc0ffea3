{
  "top": "rca",
  "files": [
    "rtl/rca_pkg.sv",
    "rtl/rca_sync.sv",
    "rtl/rca_clock_gate.sv",
    "rtl/rca_clock_mux.sv",
    "rtl/rca_clock.sv",
    "rtl/rca_reset.sv",
    "rtl/rca_sram_256x128.sv",
    "rtl/rca_sram_2clk_64x64.sv",
    "rtl/rca_ingress.sv",
    "rtl/rca_qp.sv",
    "rtl/rca_capsule.sv",
    "rtl/rca_lookup.sv",
    "rtl/rca_write_queue.sv",
    "rtl/rca_interval_table.sv",
    "rtl/rca_update.sv",
    "rtl/rca_command_table.sv",
    "rtl/rca_format.sv",
    "rtl/rca_record_fifo.sv",
    "rtl/rca_egress.sv",
    "rtl/rca.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pll_a",
      "period_ns": 0.853333,
      "target_ns": 0.853333
    },
    {
      "port": "pll_b",
      "period_ns": 1.28,
      "target_ns": 1.28
    },
    {
      "port": "trc_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trc_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rca_tb",
    "files": [
      "tb/rca_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=lifecycle",
      "+test=review",
      "+test=churn",
      "+test=recovery",
      "+test=config",
      "+test=backpressure",
      "+test=resets",
      "+test=rate",
      "+test=backpressure +seed=2",
      "+test=resets +seed=2",
      "+test=reset_edge"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rca_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/rca_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
