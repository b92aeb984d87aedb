{
  "top": "comber_rxo",
  "files": [
    "rtl/crx_pkg.sv",
    "rtl/crx_ecc_enc.sv",
    "rtl/crx_ecc_dec.sv",
    "rtl/crx_sync.sv",
    "rtl/crx_reset_sync.sv",
    "rtl/crx_clock_gate.sv",
    "rtl/crx_clock_ctrl.sv",
    "rtl/crx_sram_256x128.sv",
    "rtl/crx_sram_256x64.sv",
    "rtl/crx_sram_256x32.sv",
    "rtl/crx_regfile_64x64.sv",
    "rtl/crx_bank.sv",
    "rtl/crx_store.sv",
    "rtl/crx_store_port.sv",
    "rtl/crx_ingress.sv",
    "rtl/crx_admit.sv",
    "rtl/crx_alloc.sv",
    "rtl/crx_queues.sv",
    "rtl/crx_depmatrix.sv",
    "rtl/crx_output_select.sv",
    "rtl/crx_release.sv",
    "rtl/crx_regs.sv",
    "rtl/crx_apb_bridge.sv",
    "rtl/comber_rxo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "comber_rxo_tb",
    "files": [
      "tb/models/crx_mem_fault_pkg.sv",
      "tb/models/fakeram_256x128.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_256x32.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/crx_tb_if.sv",
      "tb/crx_tb_pkg.sv",
      "tb/crx_tb_env.sv",
      "tb/crx_tb_tests.sv",
      "tb/comber_rxo_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=single_queue+bank_share",
      "+test=interleave",
      "+test=backpressure",
      "+test=old_read",
      "+test=ordering+functions",
      "+test=ecc",
      "+test=slot_map",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=throttle",
      "+test=class_limits"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "tb/crx_tb_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_release_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}