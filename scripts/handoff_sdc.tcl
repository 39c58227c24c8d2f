# The top's constraints of one mode, written out plain: the port budgets
# resolved against the routed clock tree, with no helper sourced.
source flow/lib/platform.tcl
set level carlow_fri
if {[info exists ::env(LEVEL)]} { set level $::env(LEVEL) }
source flow/$level/setup.tcl

foreach lib [kit_libs SS] { read_liberty $lib }
foreach macro $macros { read_liberty [macro_lib $macro] }
foreach block $blocks { read_liberty $::env(BLOCK_VIEWS)/${block}_ss.lib }
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)

# Sign-off's mode variable would win over the flow's.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::env(SDC_MODE) $::env(MODE)
set clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp -digits 3 $::env(OUT)
puts "handoff_sdc: $::env(MODE) written to $::env(OUT)"
