# Synthesis of one level with gatesyn, run from the repository root as
#   gatesyn tools/synth.tcl
# with DESIGN, FILE_LISTS, FILES, BLACKBOXES, MACROS, SDC, OUT and THREADS in the environment.

source flow/lib/platform.tcl

set design $::env(DESIGN)
set out $::env(OUT)
file mkdir $out
set_thread_count $::env(THREADS)

# LIBRARIES
# Standard cells first, since the first library sets the units (ps, fF).
foreach lib [kit_libs SS] { read_liberty $lib }
foreach macro $::env(MACROS) { read_liberty [macro_lib $macro] }
set_dont_use $synth_dont_use
read_lef $tech_lef
read_lef $cell_lefs

# SOURCES
# A file named twice, as a wrapper shared by two lists, is read once.
set sources $::env(FILES)
foreach list $::env(FILE_LISTS) {
  set handle [open $list]
  foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    if {$line ni $sources} { lappend sources $line }
  }
  close $handle
}
set boxes {}
foreach box $::env(BLACKBOXES) { lappend boxes -blackbox $box }
read_rtl -top $design {*}$boxes {*}$sources

# REGISTERS
# Registers keep their names and polarity and none are merged, so the
# register-level checks against the RTL pair every flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_tie_cells -high $tie_high -low $tie_low -per_port

# CONSTRAINTS
set ::env(SDC_MODE) func
read_sdc -read_dir /opt/signoff $::env(SDC)

# BUILD
# SLVT counts as 1.3 times its area, which keeps it to a few percent of the
# cells where the clock is in reach.
set_layout_estimate -figures {leak_price 0.3}
synthesize -effort high -stages $out/stages
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 20 > $out/synth_timing.txt
write_netlist $out/synth.v
