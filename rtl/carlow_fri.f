rtl/carlow_pkg.sv
rtl/clock_gate.sv
rtl/reset_sync.sv
rtl/bank_ram.sv
rtl/inverse_ram.sv
rtl/inbound_parser.sv
rtl/round_sequencer.sv
rtl/bank_array.sv
rtl/inverse_array.sv
rtl/gather_crossbar.sv
rtl/scatter_queue.sv
rtl/drain_engine.sv
rtl/outbound_port.sv
rtl/carlow_fri.sv
