{
  "top": "fold_lane",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/csa_tree.sv",
    "rtl/booth_encode.sv",
    "rtl/booth_product.sv",
    "rtl/mod_add.sv",
    "rtl/mod_sub.sv",
    "rtl/mod_reduce.sv",
    "rtl/fp2_mul.sv",
    "rtl/fold_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "carlow_fri_tb",
    "files": [
      "rtl/carlow_pkg.sv",
      "rtl/clock_gate.sv",
      "rtl/reset_sync.sv",
      "rtl/bank_ram.sv",
      "rtl/inverse_ram.sv",
      "rtl/inbound_parser.sv",
      "rtl/round_sequencer.sv",
      "rtl/bank_array.sv",
      "rtl/inverse_array.sv",
      "rtl/gather_crossbar.sv",
      "rtl/scatter_queue.sv",
      "rtl/drain_engine.sv",
      "rtl/outbound_port.sv",
      "rtl/carlow_fri.sv",
      "tb/carlow_fri_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=backpressure",
      "+test=errors",
      "+test=reload",
      "+test=reset",
      "+test=reset_min"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.g_lane[0].u_lane"
  },
  "spec": "doc/specification.rst",
  "model": "model/block.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fold_lane.sdc"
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
