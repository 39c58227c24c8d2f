# Functional ECO stage: a netlist patch on a released routed database.
# The make flow sets START (the released database, with its DEF and SPEF
# beside it), PATCH (database edits from flow/lib/eco_cones.py) and
# ECO_NAME, besides LEVEL, BUILD_DIR and THREADS.
source flow/lib/common.tcl

set eco $::env(ECO_NAME)
set start_db $::env(START)
set drc_report $report_dir/${eco}_drc.rpt

read_views {SS FF}
read_db $start_db
set clock_tree_built 1
read_constraints
set_layers
read_spef [file rootname $start_db].spef
read_constraints

set block [ord::get_db_block]

# STARTING POINT
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    dict set states [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] { lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
    foreach bterm [$net getBTerms] { lappend names [$bterm getName] }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc slew_load_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

foreach corner $corners {
  foreach side {max min} { set start($corner,$side) [corner_slack $corner $side] }
}
set start(slew_load) [slew_load_misses]
set start_cells [cell_states]
set start_nets [net_pins]

# PATCH
# A new cell that drives a register's data pin is placed at that register,
# so that the long wire of a cone is one of its inputs and not the last
# stage. The other new cells take the mean place of the cells that they
# connect to, in the order of the patch, so that a cell fed only by new
# cells follows them. The placer then finds legal sites for the new cells
# alone.
remove_fillers
global_route -start_incremental
source $::env(PATCH)

# Nets that the patch left with no pin at all go with the cells it removed.
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} continue
  if {[dict exists $start_nets [$net getName]] && [llength [dict get $start_nets [$net getName]]]} {
    odb::dbNet_destroy $net
  }
}

proc mean_place {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} continue
      lassign [$neighbour getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
  }
  if {![llength $xs]} { return {} }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

proc register_place {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      if {[[$other getMTerm] getName] eq "D" && [string match SDF* [[[$other getInst] getMaster] getName]]} {
        return [[$other getInst] getLocation]
      }
    }
  }
  return {}
}

set new_cells {}
set free_cells {}
foreach inst [$block getInsts] {
  if {![string match ${eco}_cell_* [$inst getName]]} continue
  lappend new_cells $inst
  set place [register_place $inst]
  if {[llength $place]} {
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  } else {
    lappend free_cells $inst
  }
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $free_cells {
    set place [mean_place $inst]
    if {![llength $place]} continue
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} { error "$eco: [$inst getName] has no placed neighbour" }
}

# Only cells that the released database lacks may move. A released cell
# that the repair changed keeps its place, since the repair gives released
# cells only masters of the same footprint.
proc place_new_cells {before} {
  set edited [dict create]
  dict for {name state} [cell_states] {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} { dict set edited $name 1 }
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::start_cells [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  return [dict size $edited]
}

# Nets that are new or have other pins, and every net on a new, moved or
# resized cell, lose their wires and are routed again.
proc clear_changed_wires {before_cells before_nets} {
  set block [ord::get_db_block]
  set names [dict create]
  dict for {name pins} [net_pins] {
    if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins} { dict set names $name 1 }
  }
  dict for {name state} [cell_states] {
    if {[dict exists $before_cells $name] && [dict get $before_cells $name] eq $state} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set names [$net getName] 1
    }
  }
  foreach name [dict keys $names] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  return [dict size $names]
}

# The detailed router takes up the wires of nets near the ones that it
# routes (on the first runs of this stage, about 530 neighbours for 236
# nets of the patch, clock nets among them). So every other net is held as
# a special net while it routes: its wires stay as they are, as fixed
# metal. Nets with wire on M1 to M3 within a margin (0.4 um) of a pin that
# is to be routed stay free, so that the router can reach that pin; the
# margin doubles while a pin has no way in (DRT-0073), and nets at a marker
# that the first route leaves are freed for the second. Boxes are sorted
# into buckets of 8 um.
set bucket [expr {8 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set pin_margin [expr {round(0.4 * [[ord::get_db_tech] getDbUnitsPerMicron])}]

proc box_grid_add {grid_name box} {
  upvar 1 $grid_name grid
  lassign $box x0 y0 x1 y1
  for {set i [expr {$x0 / $::bucket}]} {$i <= $x1 / $::bucket} {incr i} {
    for {set j [expr {$y0 / $::bucket}]} {$j <= $y1 / $::bucket} {incr j} { lappend grid($i,$j) $box }
  }
}

proc boxes_meet {grid_name x0 y0 x1 y1} {
  upvar 1 $grid_name grid
  for {set i [expr {$x0 / $::bucket}]} {$i <= $x1 / $::bucket} {incr i} {
    for {set j [expr {$y0 / $::bucket}]} {$j <= $y1 / $::bucket} {incr j} {
      if {![info exists grid($i,$j)]} continue
      foreach box $grid($i,$j) {
        lassign $box a0 b0 a1 b1
        if {$x0 <= $a1 && $a0 <= $x1 && $y0 <= $b1 && $b0 <= $y1} { return 1 }
      }
    }
  }
  return 0
}

proc low_wire_meets {net grid_name} {
  upvar 1 $grid_name grid
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin [$net getWire]
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set layer [[$shape getTechVia] getBottomLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] > 3} continue
    if {[boxes_meet grid [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} { return 1 }
  }
  return 0
}

proc hold_wires {margin {marker_boxes {}}} {
  set block [ord::get_db_block]
  array set grid {}
  set free_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    incr free_nets
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      box_grid_add grid [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  foreach box $marker_boxes { box_grid_add grid $box }
  set held {}
  set near 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    if {[low_wire_meets $net grid]} { incr near; continue }
    $net setSpecial
    lappend held $net
  }
  puts "eco: $free_nets nets to route, [llength $held] held, $near free near their pins (margin $margin)"
  return $held
}

# Each marker of the router's report, as a box grown by the pin margin.
proc marker_boxes {report} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set boxes {}
  set handle [open $report]
  set text [read $handle]
  close $handle
  foreach line [split $text \n] {
    if {![string match *bbox* $line]} continue
    if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} {
      error "eco: unread marker line in $report: $line"
    }
    set m $::pin_margin
    lappend boxes [list [expr {round($x0 * $dbu) - $m}] [expr {round($y0 * $dbu) - $m}] \
      [expr {round($x1 * $dbu) + $m}] [expr {round($y1 * $dbu) + $m}]]
  }
  if {[llength $boxes] != [regexp -all -line {^violation type} $text]} {
    error "eco: [llength $boxes] boxes for [regexp -all -line {^violation type} $text] markers in $report"
  }
  return $boxes
}

proc route_markers {} {
  global drc_report
  set handle [open $drc_report]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $markers
}

proc route_changed {} {
  global drc_report
  set margin $::pin_margin
  for {set try 1} {1} {incr try} {
    set held [hold_wires $margin]
    set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -droute_time_limit 1200 -verbose 1} message]
    foreach net $held { $net clearSpecial }
    if {!$failed} break
    if {$try == 4 || ![string match *DRT-0073* $message]} { error $message }
    puts "eco: $message"
    set margin [expr {$margin * 2}]
  }
  if {[route_markers]} {
    puts "eco: [route_markers] markers after the first detailed route"
    set held [hold_wires $margin [marker_boxes $drc_report]]
    detailed_route -output_drc $drc_report -droute_end_iter 64 -droute_time_limit 1200 -verbose 1
    foreach net $held { $net clearSpecial }
  }
  set faults [check_wiring]
  if {$faults} { error "eco: $faults wiring faults after the route" }
}

proc read_new_wires {} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $::build_dir/round.spef
  read_spef $::build_dir/round.spef
  file delete $::build_dir/round.spef
  read_constraints
}

# LAYERS
# As the released ECO stage: clocks stay on M5 to M7, and the global
# router keeps the same reserve on each layer.
set_routing_layers -signal $signal_layers -clock M5-M7
set_global_routing_layer_adjustment M2 0.4
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4-M7 0.1

set placed [place_new_cells $start_cells]
set rewired [clear_changed_wires $start_cells $start_nets]
puts "$eco: patch placed, $placed cells placed, $rewired nets routed again"
global_route -end_incremental
route_changed
filler_placement $fill_cells
global_connect
read_new_wires

# REPAIR
# Timing is repaired only where the patched layout misses: setup at SS,
# hold at FF with the released stage's 12 ps target, slew and load with a
# 10% margin. Each round places and routes only what it changed. Released
# cells are held first, so that the repair sizes the patch's cells and adds
# buffers. Where setup still misses, released gates may take another
# threshold voltage, which keeps their width and place. Released flops are
# never resized: on the first run of this stage a repair widened a scan
# flop of the parser, and the resizer shifted it by half the difference.
set hold_margin 12

proc hold_released {hold {flops_only 0}} {
  foreach inst $::held { $inst setDoNotTouch 0 }
  set ::held {}
  if {!$hold} return
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::start_cells [$inst getName]] || [$inst isDoNotTouch]} continue
    if {$flops_only && ![string match SDF* [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    lappend ::held $inst
  }
}
set held {}

proc eco_needs {} {
  set setup_slack [corner_slack ss max]
  set hold_slack [corner_slack ff min]
  set misses [slew_load_misses]
  puts "$::eco: setup $setup_slack ps at SS, hold $hold_slack ps at FF, $misses slew and load misses"
  return [expr {$setup_slack < 0 || $hold_slack < $::hold_margin || $misses > 0}]
}

for {set round 1} {$round <= 3 && [eco_needs]} {incr round} {
  set round_cells [cell_states]
  set round_nets [net_pins]
  remove_fillers
  global_route -start_incremental
  hold_released 1
  if {[slew_load_misses]} {
    repair_design -slew_margin 10 -cap_margin 5
  }
  if {[corner_slack ss max] < 0} {
    repair_timing -setup -skip_cell_moves -skip_placing_again
  }
  hold_released 1 1
  if {[corner_slack ss max] < 0} {
    repair_timing -setup -skip_cell_moves -skip_placing_again -sequence vt_swap
  }
  hold_released 1
  if {[corner_slack ff min] < $hold_margin} {
    unset_dont_use {HB*_ASAP7_75t_L}
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again
    set_dont_use {HB*_ASAP7_75t_L}
  }
  hold_released 0
  set placed [place_new_cells $round_cells]
  set rewired [clear_changed_wires $round_cells $round_nets]
  puts "$eco: repair round $round, $placed cells placed, $rewired nets routed again"
  global_route -end_incremental
  route_changed
  filler_placement $fill_cells
  global_connect
  read_new_wires
}
check_placement -verbose

# The database and DEF are written before the final extraction.
save_stage $eco
report_stage $eco
report_routing $eco
set_parasitics $eco
read_constraints
report_timing_summary $eco
report_clock_tree $eco

# BEFORE AND AFTER
set added 0
set changed 0
set moved 0
set end_cells [cell_states]
dict for {name state} $end_cells {
  if {![dict exists $start_cells $name]} { incr added; continue }
  lassign [dict get $start_cells $name] master location orient
  lassign $state now_master now_location now_orient
  if {$location ne $now_location || $orient ne $now_orient} { incr moved }
  if {$master ne $now_master} { incr changed }
}
set removed 0
foreach name [dict keys $start_cells] {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
set handle [open $report_dir/${eco}_change.rpt w]
puts $handle [format "%-24s %9s %9s" item before after]
foreach corner $corners {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts $handle [format "%-24s %9.1f %9.1f" "$check $corner (ps)" $start($corner,$side) [corner_slack $corner $side]]
  }
}
puts $handle [format "%-24s %9d %9d" "slew and load misses" $start(slew_load) [slew_load_misses]]
puts $handle "cells added $added, removed $removed, resized $changed, moved $moved"
close $handle
puts "$eco:\n[string trim [read [open $report_dir/${eco}_change.rpt]]]"
