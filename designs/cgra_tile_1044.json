{
  "top": "cgra_tile",
  "files": [
    "rtl/cgra_tile.v",
    "rtl/cgra_pe.v",
    "rtl/cgra_pe_fetch.v",
    "rtl/cgra_input_switch.v",
    "rtl/cgra_alu.v",
    "rtl/cgra_multiplier.v",
    "rtl/cgra_prefix_adder.v",
    "rtl/cgra_register_file.v",
    "rtl/cgra_clock_gate.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.957414,
      "target_ns": 0.957414
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cgra_top_bench",
    "files": [
      "rtl/cgra_top.v",
      "rtl/cgra_sync.v",
      "rtl/cgra_reg_port.v",
      "rtl/cgra_register_map.v",
      "rtl/cgra_array_control.v",
      "rtl/cgra_context_loader.v",
      "rtl/cgra_context_bank.v",
      "rtl/cgra_stream_in.v",
      "rtl/cgra_operand_buffer.v",
      "rtl/cgra_feeder.v",
      "rtl/cgra_result_collector.v",
      "rtl/cgra_result_buffer.v",
      "rtl/cgra_stream_out.v",
      "tests/bench/cgra_top_bench.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_r0_c0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=hop +seed=2 +cfg_period_ns=0.731",
      "+test=feed_latency +seed=3 +cfg_period_ns=0.83",
      "+test=regport +seed=4",
      "+test=backpressure +seed=5 +cfg_period_ns=0.97",
      "+test=bubbles +seed=6 +cfg_period_ns=0.863",
      "+test=multiply +seed=7 +cfg_period_ns=0.79",
      "+test=window +seed=8 +cfg_period_ns=0.91",
      "+test=reset_clk +seed=9 +cfg_period_ns=0.77",
      "+test=reset_cfg +seed=10",
      "+test=hazards +seed=11 +cfg_period_ns=0.94",
      "+test=start_at_done +seed=12 +cfg_period_ns=0.87"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cgra_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/cgra_tile_1044/block.mk",
    "sdc": [
      "constraints/cgra_tile_1044.func.sdc",
      "constraints/cgra_tile.shift.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
