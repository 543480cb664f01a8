{
  "top": "counter_slice",
  "files": [
    "rtl/clock_gate.v",
    "rtl/counter_slice.v",
    "rtl/counter_sram.v",
    "rtl/slice_add_stage.v",
    "rtl/slice_bank_arbiter.v",
    "rtl/slice_ecc_decoder.v",
    "rtl/slice_ecc_encoder.v",
    "rtl/slice_hazard_table.v",
    "rtl/slice_initializer.v",
    "rtl/slice_intake.v",
    "rtl/slice_response_queue.v",
    "rtl/slice_saturating_adder.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.969697,
      "target_ns": 0.969697
    }
  ],
  "reset": {
    "port": "reset_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "counter_engine_tb",
    "files": [
      "rtl/clock_mux.v",
      "rtl/counter_engine.v",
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
      "rtl/synchronizer.v",
      "views/core_pll/core_pll_stub.v",
      "tb/bench_hooks_pkg.sv",
      "tb/reference_model.sv",
      "tb/stimulus_pkg.sv",
      "tb/protocol_cases_pkg.sv",
      "tb/counter_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload +period_is_core",
      "+test=hazards +period_is_core",
      "+test=errors +period_is_core",
      "+test=hot_set +period_is_core",
      "+test=backpressure +period_is_core",
      "+test=operations +period_is_core",
      "+test=registers +period_is_core",
      "+test=core_reset +period_is_core",
      "+test=axi_reset +period_is_core",
      "+test=pll +period_is_core",
      "+test=protocol +period_is_core"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/reference_model.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/counter_slice/setup.tcl",
    "sdc": [
      "constraints/counter_slice_func.sdc"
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
