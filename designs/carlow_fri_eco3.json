{
  "top": "carlow_fri",
  "files": [
    "build/eco3/src/rtl/carlow_pkg.sv",
    "build/eco3/src/rtl/clock_gate.sv",
    "build/eco3/src/rtl/csa_tree.sv",
    "build/eco3/src/rtl/booth_encode.sv",
    "build/eco3/src/rtl/booth_product.sv",
    "build/eco3/src/rtl/mod_add.sv",
    "build/eco3/src/rtl/mod_sub.sv",
    "build/eco3/src/rtl/mod_reduce.sv",
    "build/eco3/src/rtl/fp2_mul.sv",
    "build/eco3/src/rtl/fold_lane.sv",
    "build/eco3/src/rtl/reset_sync.sv",
    "build/eco3/src/rtl/bank_ram.sv",
    "build/eco3/src/rtl/inverse_ram.sv",
    "build/eco3/src/rtl/inbound_parser.sv",
    "build/eco3/src/rtl/round_sequencer.sv",
    "build/eco3/src/rtl/bank_array.sv",
    "build/eco3/src/rtl/inverse_array.sv",
    "build/eco3/src/rtl/gather_crossbar.sv",
    "build/eco3/src/rtl/scatter_queue.sv",
    "build/eco3/src/rtl/drain_engine.sv",
    "build/eco3/src/rtl/outbound_port.sv",
    "build/eco3/src/rtl/carlow_fri.sv"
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
      "build/eco3/src/tb/carlow_fri_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco3/src/tests/cases"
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
      "+test=reset_min",
      "+test=clear",
      "+test=clear_reset",
      "+test=marked",
      "+test=scan"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/eco3/src/model/block.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fold_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/carlow_fri.sdc"
    ]
  },
  "goal": {
    "figure": "bench_arity8_coset_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
