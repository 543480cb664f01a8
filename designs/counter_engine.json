{
  "top": "counter_engine",
  "files": [
    "rtl/clock_gate.v",
    "rtl/clock_mux.v",
    "rtl/counter_engine.v",
    "rtl/counter_slice.v",
    "rtl/counter_sram.v",
    "rtl/engine_axi_registers.v",
    "rtl/engine_clock_reset.v",
    "rtl/engine_dispatcher.v",
    "rtl/engine_event_counters.v",
    "rtl/engine_gated_register.v",
    "rtl/engine_order_queue.v",
    "rtl/engine_parser.v",
    "rtl/engine_pcs_egress.v",
    "rtl/engine_pcs_ingress.v",
    "rtl/engine_pll_control.v",
    "rtl/engine_request_buffer.v",
    "rtl/engine_reset_chain.v",
    "rtl/engine_response_fifo.v",
    "rtl/engine_response_merge.v",
    "rtl/slice_add_stage.v",
    "rtl/slice_bank_arbiter.v",
    "rtl/slice_ecc_decoder.v",
    "rtl/slice_ecc_encoder.v",
    "rtl/slice_hazard_table.v",
    "rtl/slice_initializer.v",
    "rtl/slice_intake.v",
    "rtl/slice_response_queue.v",
    "rtl/slice_saturating_adder.v",
    "rtl/synchronizer.v",
    "views/core_pll/core_pll_stub.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pll_ref_clk",
      "period_ns": 6.4,
      "target_ns": 6.4
    },
    {
      "port": "test_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_reset_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pll_reset_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "axi_reset_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "counter_engine_tb",
    "files": [
      "tb/bench_hooks_pkg.sv",
      "tb/reference_model.sv",
      "tb/stimulus_pkg.sv",
      "tb/protocol_cases_pkg.sv",
      "tb/counter_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=errors",
      "+test=hot_set",
      "+test=backpressure",
      "+test=operations",
      "+test=registers",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=pll",
      "+test=relock",
      "+test=protocol"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/reference_model.sv",
  "macros": [
    "counter_slice",
    "core_pll",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/counter_engine/setup.tcl",
    "sdc": [
      "constraints/counter_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}