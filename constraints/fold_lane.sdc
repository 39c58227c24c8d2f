# MODE
# SDC_MODE is set by the flow, SIGNOFF_MODE by sign-off. SDC_DRIVERS=0
# leaves out the driving cells, for writing the timing views.
set mode func
if {[info exists ::env(SDC_MODE)]} { set mode $::env(SDC_MODE) }
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
set drivers 1
if {[info exists ::env(SDC_DRIVERS)]} { set drivers $::env(SDC_DRIVERS) }

switch $mode {
  func { set period 680 ; set scan_enable 0 }
  shift { set period 5000 ; set scan_enable 1 }
  default { error "fold_lane.sdc: unknown mode $mode" }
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

# SCAN
# Shift runs with scan_en at 1 and mission mode with it at 0, so each mode
# times only its own path through the scan flops and clock gates.
set_case_analysis $scan_enable [get_ports scan_en]

# ELECTRICAL
set data_inputs [get_ports {rst_n gather_* scan_in*}]
set outputs [all_outputs]
if {$drivers} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 $outputs

# BOUNDARY
# Every port meets a register on this side and another in the top, so 60%
# of the period is left outside.
source /opt/signoff/sdc.tcl
set outside [expr {0.6 * $period}]
set_input_delay {*}[at_mean_arrival clk] -max $outside $data_inputs
set_input_delay {*}[at_mean_arrival clk] -min 0 $data_inputs
set_output_delay {*}[at_mean_arrival clk] -max $outside $outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $outputs

# In mission mode scan_en holds every scan flop on its D input, so the
# chains' last flops drive the scan outputs with data that nothing reads.
# Those paths start anywhere in the lane and are false in that mode only.
if {$mode eq "func"} {
  set_false_path -to [get_ports scan_out*]
}
