# CLOCK GATES FED FROM PORTS
# gather_valid reaches the enables of the input and frame clock gates
# through one or two gates. A clock gate sits well ahead of its registers
# in the tree, so these enables have about 45 ps at SS. Each gate whose
# enable comes from an input port is moved beside its enable's driver.
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set enable [get_pins [get_full_name $gate]/ENA]
  set starts [get_fanin -to $enable -startpoints_only -flat -levels 3]
  if {![llength [lsearch -all -inline -not [lmap pin $starts {get_full_name $pin}] */*]]} continue
  set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $enable] -filter "direction == output"]]
  set place [[[ord::get_db_block] findInst [get_full_name $driver]] getLocation]
  [[ord::get_db_block] findInst [get_full_name $gate]] setLocation {*}$place
  puts "clock gate [get_full_name $gate] moved beside [get_full_name $driver]"
}
detailed_placement

# CLOCK TREE
# LVT buffers, like the registers. The skew bound keeps every port
# register near the mean arrival that the port budgets count from.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -max_skew 25 -max_slew 60

# SCAN ORDER
order_scan_chains $scan_chains

# PORT BUDGETS
set clock_tree_built 1
read_constraints

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup

# HOLD REPAIR
# Hold is repaired 6 ps past 0, because the lane reads 4 to 6 ps worse in
# the top's flat timing than alone. The kit's delay cells are freed for
# this step only: each gives the delay of two or three buffers, and each
# of the 1,200 input ports needs about 40 ps at SS.
unset_dont_use {HB*_ASAP7_75t_L}
repair_timing -hold -hold_margin 6
set_dont_use {HB*_ASAP7_75t_L}

# LEGAL PLACEMENT
detailed_placement
