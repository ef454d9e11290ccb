{
  "top": "amu_collect",
  "files": [
    "rtl/amu_pkg.sv",
    "rtl/amu_ecc_pkg.sv",
    "rtl/amu_collect.sv",
    "rtl/amu_collect_combine.sv",
    "rtl/amu_collect_completion.sv",
    "rtl/amu_collect_context.sv",
    "rtl/amu_collect_formats.sv",
    "rtl/amu_collect_write_buffer.sv",
    "rtl/amu_ecc_classify.sv",
    "rtl/amu_ecc_correct.sv",
    "rtl/amu_ecc_encode.sv",
    "rtl/amu_lane_select.sv",
    "rtl/amu_sram_256x32.sv",
    "rtl/amu_sram_256x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "amu_tb",
    "files": [
      "rtl/amu_clock_gate.sv",
      "rtl/amu_complete.sv",
      "rtl/amu_config.sv",
      "rtl/amu_credit_return.sv",
      "rtl/amu_expand.sv",
      "rtl/amu_hazard.sv",
      "rtl/amu_ingress.sv",
      "rtl/amu_reset_sync.sv",
      "rtl/amu_ring.sv",
      "rtl/amu_ring_core.sv",
      "rtl/amu_sram_256x34.sv",
      "rtl/amu_sync_bit.sv",
      "rtl/amu_xbar.sv",
      "rtl/amu_xbar_link.sv",
      "rtl/amu.sv",
      "tb/amu_bench_pkg.sv",
      "tb/amu_model_pkg.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_256x34.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/amu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=latency",
      "+test=forwarding",
      "+test=backpressure +seed=3",
      "+test=core_reset +seed=5",
      "+test=ring",
      "+test=ecc +seed=7",
      "+test=hazard",
      "+test=malformed",
      "+test=resets +seed=11 +verilator+rand+reset+2",
      "+test=entries"
    ],
    "instance": "dut.u_collect0",
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/amu_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/amu_collect/config.mk",
    "sdc": [
      "constraints/amu_collect_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
