# MODE
# SDC_MODE is set by the flow, SIGNOFF_MODE by sign-off. SDC_DRIVERS=0
# leaves out the driving cells, for writing the timing views.
set mode func
if {[info exists ::env(SDC_MODE)]} { set mode $::env(SDC_MODE) }
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
set drivers 1
if {[info exists ::env(SDC_DRIVERS)]} { set drivers $::env(SDC_DRIVERS) }

switch $mode {
  func { set period 625 ; set scan_enable 0 }
  shift { set period 5000 ; set scan_enable 1 }
  default { error "fold_lane_1600.sdc: unknown mode $mode" }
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
# Every port meets a register on this side and another in the top. Outputs
# leave 60% of the period outside. Each input group has the top's latest
# arrival at SS as its maximum delay and its earliest arrival at FF as its
# minimum, both counted from the mean clock arrival at the lane's registers
# over the grade's first four routed tops (specification, Speed grade 1600).
source /opt/signoff/sdc.tcl
set outside [expr {0.6 * $period}]
set_output_delay {*}[at_mean_arrival clk] -max $outside $outputs
set_output_delay {*}[at_mean_arrival clk] -min 0 $outputs

# The maximum is the latest arrival plus at least 40 ps, the spread of the
# latest arrivals between the tops, rounded up to 5 ps. The minimum is the
# earliest arrival less at least 12 ps (5 extraction, 2 reference register,
# 5 a later top ECO), rounded down. scan_in has no setup check in func, and
# shift keeps 60% of its period.
set budgets {
  gather_data 310 15
  gather_beta 330 20
  gather_inverse 260 15
  gather_tag 235 20
  gather_valid 265 30
  gather_arity8 210 25
  rst_n 275 40
  scan_in 375 60
}
if {$mode eq "shift"} {
  set budgets [lmap {group latest earliest} $budgets { list $group $outside $earliest }]
  set budgets [concat {*}$budgets]
}
foreach {group latest earliest} $budgets {
  set_input_delay {*}[at_mean_arrival clk] -max $latest [get_ports $group*]
  set_input_delay {*}[at_mean_arrival clk] -min $earliest [get_ports $group*]
}

# In mission mode scan_en holds every scan flop on its D input, so no flop
# takes its scan input and the scan outputs carry data that nothing reads.
# The chains' ends lie anywhere on the die, so these paths have no setup
# check in that mode. Their hold checks stay.
if {$mode eq "func"} {
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}
