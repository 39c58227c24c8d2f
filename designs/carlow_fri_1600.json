{
  "top": "carlow_fri",
  "files": [
    "build/1600/src/rtl/carlow_pkg.sv",
    "build/1600/src/rtl/clock_gate.sv",
    "build/1600/src/rtl/csa_tree.sv",
    "build/1600/src/rtl/booth_encode.sv",
    "build/1600/src/rtl/booth_product.sv",
    "build/1600/src/rtl/mod_add.sv",
    "build/1600/src/rtl/mod_sub.sv",
    "build/1600/src/rtl/mod_reduce.sv",
    "build/1600/src/rtl/fp2_mul.sv",
    "build/1600/src/rtl/fold_lane.sv",
    "build/1600/src/rtl/reset_sync.sv",
    "build/1600/src/rtl/bank_ram.sv",
    "build/1600/src/rtl/inverse_ram.sv",
    "build/1600/src/rtl/inbound_parser.sv",
    "build/1600/src/rtl/round_sequencer.sv",
    "build/1600/src/rtl/bank_array.sv",
    "build/1600/src/rtl/inverse_array.sv",
    "build/1600/src/rtl/gather_crossbar.sv",
    "build/1600/src/rtl/scatter_queue.sv",
    "build/1600/src/rtl/drain_engine.sv",
    "build/1600/src/rtl/outbound_port.sv",
    "build/1600/src/rtl/carlow_fri.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.625,
      "target_ns": 0.625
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
      "build/1600/src/tb/carlow_fri_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/1600/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/1600/src/tests/cases/",
      "+test=random +seed=1 +cases=build/1600/src/tests/cases/",
      "+test=random +seed=2 +cases=build/1600/src/tests/cases/",
      "+test=backpressure +cases=build/1600/src/tests/cases/",
      "+test=errors +cases=build/1600/src/tests/cases/",
      "+test=reload +cases=build/1600/src/tests/cases/",
      "+test=reset +cases=build/1600/src/tests/cases/",
      "+test=reset_min +cases=build/1600/src/tests/cases/",
      "+test=clear +cases=build/1600/src/tests/cases/",
      "+test=clear_reset +cases=build/1600/src/tests/cases/",
      "+test=scan +cases=build/1600/src/tests/cases/"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "build/1600/src/model/block.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fold_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/carlow_fri_1600.sdc"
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
