# MODE
# SDC_MODE is set by the flow, SIGNOFF_MODE by sign-off. SDC_DRIVERS=0
# leaves out the driving cells.
set mode func
if {[info exists ::env(SDC_MODE)]} { set mode $::env(SDC_MODE) }
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
set drivers 1
if {[info exists ::env(SDC_DRIVERS)]} { set drivers $::env(SDC_DRIVERS) }

switch $mode {
  func { set period 625 ; set scan_enable 0 }
  shift { set period 5000 ; set scan_enable 1 }
  default { error "carlow_fri_1600.sdc: unknown mode $mode" }
}

# CLOCK
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, which serves every corner, so their
# own delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# SCAN
# Shift runs with scan_en at 1 and mission mode with it at 0, so each mode
# times only its own path through the scan flops and clock gates.
set_case_analysis $scan_enable [get_ports scan_en]

# ELECTRICAL
if {$drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# INBOUND STREAM
# The channel from the router takes 305 ps of the period, in_ready included.
set_input_delay {*}[at_mean_arrival clk] -max 305 [get_ports {in_valid in_data* in_last}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {in_valid in_data* in_last}]
set_output_delay {*}[at_mean_arrival clk] -max 305 [get_ports in_ready]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports in_ready]

# OUTBOUND STREAM AND STATUS
# The channel to the hash tile takes 270 ps, out_ready included.
# status_error leaves on the same edge.
set_input_delay {*}[at_mean_arrival clk] -max 270 [get_ports out_ready]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports out_ready]
set_output_delay {*}[at_mean_arrival clk] -max 270 [get_ports {out_valid out_data* out_last status_error}]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports {out_valid out_data* out_last status_error}]

# SCAN PORTS
# The tester's scan channel takes 40% of the period in either mode.
set scan_outside [expr {0.4 * $period}]
set_input_delay {*}[at_mean_arrival clk] -max $scan_outside [get_ports scan_in*]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival clk] -max $scan_outside [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_out*]

# In mission mode scan_en holds every scan flop on its D input, so no flop
# takes its scan input and the scan outputs carry data that nothing reads.
# The chains' ends lie anywhere on the die, so these paths have no setup
# check in that mode. Their hold checks stay.
if {$mode eq "func"} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}

# RESET
# rst_n is asynchronous at the pin and reaches only the first stage of the
# two-flop synchronizer. Its path is bounded to one period so that the
# synchronizer sees a clean edge, and has no hold check because no clock
# launches it.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
