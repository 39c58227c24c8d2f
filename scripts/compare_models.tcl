# Port timing of the top at one corner, either from its own routed netlist
# and SPEF (SIDE block) or from its timing model in a wrapper (SIDE model).
# Both sides get the same clock and port constraints, with every port budget
# at zero, so that the slack at an input gives its setup and hold time and
# the arrival at an output its clock-to-output time.
source flow/lib/platform.tcl
set level carlow_fri
source flow/$level/setup.tcl

set side $::env(SIDE)
set corner $::env(CORNER)
set handoff $::env(HANDOFF)
set lower [string tolower $corner]

if {$side eq "block"} {
  foreach lib [kit_libs $corner] { read_liberty $lib }
  foreach macro $macros { read_liberty [macro_lib $macro] }
  foreach block $blocks { read_liberty $handoff/${block}_$lower.lib }
  read_verilog $handoff/${design}_logic.v
  link_design $design
  read_spef $handoff/$design.spef
} else {
  read_liberty $handoff/${design}_$lower.lib
  read_verilog $::env(WRAPPER)
  link_design ${design}_model
}

# CONSTRAINTS
# Clock, uncertainty, case analysis and load as in the level's SDC, without
# driving cells, as the views are written.
set period 680
if {[info exists ::env(PERIOD)]} { set period $::env(PERIOD) }
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]
set_load 10 [all_outputs]
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs] {get_name $port}] clk]
set_input_delay 0 -clock clk [get_ports $inputs]
set_output_delay 0 -clock clk [all_outputs]

# The clock is propagated on both sides. With an ideal clock the timer takes
# the model's own clock tree latency out of every arc, as if the block's
# clocks were ideal too.
set_propagated_clock [get_clocks clk]

# The block carries the SDC's derates. The model is read once as it stands
# and once with the same derates, as a chip's constraints would apply them.
if {$side eq "block" || $::env(DERATE)} {
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
}
if {$side eq "block"} {
  set sram_cells [get_lib_cells [lmap macro $macros {format */%s $macro}]]
  set_timing_derate -early 0.90 -cell_delay $sram_cells
  set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# SRAM instances, to mark the paths that pass one.
set srams {}
if {$side eq "block"} {
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] in $macros} { lappend srams "[get_full_name $cell]/" }
  }
}

proc through_sram {points} {
  foreach point $points {
    set name [get_full_name [get_property $point pin]]
    foreach prefix $::srams {
      if {[string first $prefix $name] == 0} { return 1 }
    }
  }
  return 0
}

# PORTS
set handle [open $::env(OUT) w]
foreach port [concat [lmap name $inputs {get_ports $name}] [all_outputs]] {
  set name [get_name $port]
  if {$name eq "rst_n"} continue
  set input [expr {[get_property $port direction] eq "input"}]
  foreach delay {max min} {
    set ends [expr {$input ? [find_timing_paths -from $port -path_delay $delay -group_path_count 1] \
                           : [find_timing_paths -to $port -path_delay $delay -group_path_count 1]}]
    if {![llength $ends]} {
      puts $handle "$name $delay none"
      continue
    }
    set end [lindex $ends 0]
    set points [get_property $end points]
    if {$input} {
      set value [get_property $end slack]
    } else {
      set value [get_property [lindex $points end] arrival]
    }
    puts $handle "$name $delay $value [through_sram $points] [get_full_name [get_property $end endpoint]]"
  }
}
close $handle
puts "compare_models: $side $corner written to $::env(OUT)"
