# NEEDS
# Setup is judged at SS and hold at FF on the routed wires. Hold keeps the
# route stage's target of 12 ps. On the routed top of commit 890ce89,
# sign-off read its thinnest hold at FF (+2.3 ps) 4.6 ps under this flow's
# figure for the same path.
set hold_margin 12

# SCAN_EN TREE
# Both modes hold scan_en by case analysis, so the timer propagates no slew
# into its tree, and repair_design does not see it. Sign-off reads the
# tree's real slews: on the routed top of commit d135f5d one buffer input of
# the tree read 339 ps at SS against the kit's 320 ps. Its net ran 167 um
# from a BUFx2, detoured at the mouth of the merge column, where the router
# takes many nets round the channel between the bank rows. Buffering such a
# net in this stage reroutes it through the same place: an ECO that
# repaired the tree with scan_en free left another detoured net at 483 ps.
# On the wires as routed, a BUFx12f in place of that BUFx2 gave 192 ps, the
# wire's own slew. So the stage counts slew with scan_en free, and sets the
# driver of every net of the tree that is over the limit less a 10 ps margin
# to BUFx12f, with no new buffers. scan_en holds still in mission mode, so
# this costs area and leakage only.
set scan_slew_limit 310
proc scan_tree_drivers {} {
  unset_case_analysis [get_ports scan_en]
  set drivers [dict create]
  set nets [get_nets -of_objects [get_ports scan_en]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $::scan_slew_limit && $driver ne ""} {
        dict set drivers [get_full_name [get_property $driver instance]] 1
      }
      set inst [get_property $pin instance]
      if {[regexp {^(BUF|INV)} [get_property $inst ref_name]]} {
        lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
      }
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  return [dict keys $drivers]
}

proc size_scan_tree_drivers {} {
  foreach name [scan_tree_drivers] {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    if {[regexp {^BUF} $master] && ![regexp {^BUFx(12f|16f|24)_} $master]} {
      replace_cell $inst BUFx12f_ASAP7_75t_L
      puts "eco: scan_en tree driver $name, $master set to BUFx12f"
    } else {
      puts "eco: scan_en tree driver $name, $master, left as it is"
    }
  }
}

proc eco_needs {} {
  set setup_slack [corner_slack ss max]
  set hold_slack [corner_slack ff min]
  set misses [expr {[slew_load_misses] + [llength [scan_tree_drivers]]}]
  puts "eco: setup $setup_slack ps at SS, hold $hold_slack ps at FF, $misses slew and load misses and scan_en tree drivers over"
  return [expr {$setup_slack < 0 || $hold_slack < $::hold_margin || $misses > 0}]
}

if {![eco_needs]} {
  puts "eco: nothing to repair, the routed database is kept as it is"
  file copy -force $report_dir/$::env(ECO_STAGE)_drc.rpt $drc_report
  return
}

# LAYERS
set_routing_layers -signal $signal_layers -clock M5-M7
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-M7 0.1

# ROUNDS
# A changed net can detour round the full strip above the lanes and miss
# the slew limit anew, so the stage extracts the new wires after each route
# and repairs again, up to three rounds.
set block [ord::get_db_block]
for {set round 1} {$round <= 3} {incr round} {
  set round_cells [cell_states]
  set round_nets [net_pins]

  # REPAIR
  # Cells keep their places and the clock tree stays, so that only new and
  # resized cells need legal sites. Slew is repaired with a small margin,
  # 10% of the limit (32 ps), because on these wires the flow's figures came
  # within 10 ps of sign-off's. The route stage's margin of 25% (80 ps) took
  # in 59 nets on the routed top of commit 41d38f1, against 5 pins that
  # sign-off found over, and routing them again through the strip cost
  # 86 ps of setup.
  remove_fillers
  global_route -start_incremental
  if {[corner_slack ss max] < 0} {
    repair_timing -setup -skip_cell_moves -skip_placing_again
  }
  if {[corner_slack ff min] < $hold_margin} {
    unset_dont_use {HB*_ASAP7_75t_L}
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
    set_dont_use {HB*_ASAP7_75t_L}
  }
  # The scan_en tree's drivers are sized in a round of their own, once the
  # other repairs are done, so that only their nets are routed again.
  set scan_round [expr {[corner_slack ss max] >= 0 && [corner_slack ff min] >= $hold_margin && [slew_load_misses] == 0}]
  if {$scan_round} {
    size_scan_tree_drivers
  } elseif {[slew_load_misses]} {
    repair_design -slew_margin 10 -cap_margin 5
    if {[corner_slack ss max] < 0} {
      repair_timing -setup -skip_cell_moves -skip_placing_again
    }
    if {[corner_slack ff min] < $hold_margin} {
      unset_dont_use {HB*_ASAP7_75t_L}
      repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
      set_dont_use {HB*_ASAP7_75t_L}
    }
  }

  # LEGAL PLACEMENT
  # Every cell that the repair left alone is locked, so that the placer
  # moves only the new and resized ones.
  set edited [dict create]
  foreach name [changed_cells $round_cells] { dict set edited $name 1 }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $edited [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }

  # WIRES OF CHANGED NETS
  set rewired [changed_nets $round_nets [changed_cells $round_cells]]
  foreach name $rewired {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: round $round, [dict size $edited] cells placed, [llength $rewired] nets routed again"
  global_route -end_incremental

  # DETAILED ROUTE
  # A pin without an access point (DRT-1231) can stop the route on a net
  # that the change did not touch. Such nets lose their wires too, and the
  # route runs once more.
  if {[catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -droute_time_limit 1200 -verbose 1} message]} {
    if {![string match *DRT-1231* $message]} { error $message }
    puts "eco: $message"
    set again {}
    foreach word [regexp -all -inline {\S+} $message] {
      set iterm [$block findITerm [string trim $word "'\".,;:()"]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend again [$iterm getNet] }
    }
    if {![llength $again]} { error "eco: no pin named in $message" }
    foreach net $again {
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    detailed_route -output_drc $drc_report -droute_end_iter 64 -droute_time_limit 1200 -verbose 1
  }
  set handle [open $drc_report]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
  if {$markers} {
    puts "eco: $markers markers after the first detailed route"
    detailed_route -output_drc $drc_report -droute_end_iter 64 -droute_time_limit 1200 -verbose 1
  }

  # FILL
  filler_placement $fill_cells
  global_connect

  # NEW WIRES
  # The extraction reaches the timer only through a SPEF.
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $build_dir/eco_round.spef
  read_spef $build_dir/eco_round.spef
  file delete $build_dir/eco_round.spef
  read_constraints
  if {![eco_needs]} break
}
