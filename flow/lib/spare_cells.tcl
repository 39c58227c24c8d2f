source flow/lib/common.tcl

set eco spares
set start_db $::env(START)
set drc_report $report_dir/${eco}_drc.rpt

read_views {SS FF}
read_db $start_db
set clock_tree_built 1
read_constraints
set_layers
read_spef [file rootname $start_db].spef
read_constraints

source flow/lib/held_route.tcl
set block [ord::get_db_block]

# SPARE MIX
# One group: kit cell, count and the name of each kind. Every input is tied
# low through the group's tie cell, and outputs stay open.
set group_mix {
  INVx1_ASAP7_75t_L   3 inv
  NAND2x1_ASAP7_75t_L 3 nand2_
  NOR2x1_ASAP7_75t_L  3 nor2_
  AND2x2_ASAP7_75t_L  2 and2_
  OR2x2_ASAP7_75t_L   1 or2_
  AOI21x1_ASAP7_75t_L 1 aoi21_
  OAI21x1_ASAP7_75t_L 1 oai21_
  XOR2x1_ASAP7_75t_L  1 xor2_
  BUFx2_ASAP7_75t_L   1 buf
}
set group_count 23
set tie_master [lindex $tie_low 0]
set tie_pin [lindex $tie_low 1]

# STARTING POINT
foreach corner $corners {
  foreach side {max min} { set start($corner,$side) [corner_slack $corner $side] }
}
set start_cells [cell_states]
set start_nets [net_pins]
set start_wires [wire_signatures]
set start_shapes [dict create]
dict for {name shapes} $start_wires {
  foreach shape $shapes { dict set start_shapes $shape 1 }
}
set fixed_nets [held_fixed_nets 30.0]

# MACROS AND LANES
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return $found
}

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set banks [instances_of fakeram_256x128]
set lanes [instances_of fold_lane]
if {[llength $banks] != 16 || [llength $lanes] != 2} {
  error "$eco: found [llength $banks] banks and [llength $lanes] lanes"
}

set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set die [$block getDieArea]
set notch_x [expr {round(2.0 * [$die xMax] / 3.0)}]

# Slot 0's row is the upper one. Banks of a row stand in mirrored pairs
# around channels, found as the gaps between neighbours.
proc bank_number {inst} {
  regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> number
  return $number
}

set rows {}
foreach slot {0 1} {
  set boxes {}
  foreach inst $banks {
    if {[bank_number $inst] / 8 == $slot} { lappend boxes [box_of $inst] }
  }
  lappend rows [lsort -integer -index 0 $boxes]
}

set lane_boxes [lsort -integer -index 0 [lmap inst $lanes {box_of $inst}]]
set lanes_top [tcl::mathfunc::max {*}[lmap box $lane_boxes {lindex $box 3}]]
set row1_bottom [tcl::mathfunc::min {*}[lmap box [lindex $rows 1] {lindex $box 1}]]
set row_left [tcl::mathfunc::min {*}[lmap box [lindex $rows 1] {lindex $box 0}]]

# REGIONS
# Each region is a list of boxes, and a cell counts in the first region
# whose box holds its centre. The parser's decode registers come first,
# so that the group beside them is not shared with the strip.
set decode_xs {}
set decode_ys {}
foreach inst [$block getInsts] {
  if {![regexp {^u_parser\.(beat_|length_|config_legal)} [$inst getName]]} continue
  lassign [$inst getLocation] x y
  lappend decode_xs $x
  lappend decode_ys $y
}
if {[llength $decode_xs] < 100} { error "$eco: found [llength $decode_xs] decode registers of the parser" }
set decode_x [expr {round([tcl::mathop::+ {*}$decode_xs] / double([llength $decode_xs]))}]
set decode_y [expr {round([tcl::mathop::+ {*}$decode_ys] / double([llength $decode_ys]))}]
set half [expr {12 * $dbu}]

proc clip {box} {
  lassign $box x0 y0 x1 y1
  lassign $::core_box c0 d0 c1 d1
  return [list [expr {max($x0, $c0)}] [expr {max($y0, $d0)}] [expr {min($x1, $c1)}] [expr {min($y1, $d1)}]]
}

set regions {}
lappend regions parser [list [clip [list [expr {$decode_x - $half}] [expr {$decode_y - $half}] \
  [expr {$decode_x + $half}] [expr {$decode_y + $half}]]]]
foreach slot {0 1} {
  set row [lindex $rows $slot]
  set channel 0
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    if {[lindex $right 0] - [lindex $left 2] < $dbu} continue
    lappend regions channel${channel}_slot$slot [list [list [lindex $left 2] [lindex $left 1] [lindex $right 0] [lindex $left 3]]]
    incr channel
  }
  if {$channel != 4} { error "$eco: found $channel bank channels in slot $slot's row" }
}
lappend regions strip [list [clip [list [lindex $core_box 0] $lanes_top $notch_x $row1_bottom]]]
lappend regions merge [list [list [lindex $lane_boxes 0 2] [lindex $core_box 1] [lindex $lane_boxes 1 0] $lanes_top]]
lappend regions west [list [list [lindex $core_box 0] [lindex $core_box 1] [lindex $lane_boxes 0 0] $lanes_top] \
  [list [lindex $core_box 0] $row1_bottom $row_left [lindex $core_box 3]]]
lappend regions east [list [list [lindex $lane_boxes 1 2] [lindex $core_box 1] [lindex $core_box 2] [lindex $core_box 3]] \
  [list $notch_x $lanes_top [lindex $lane_boxes 1 2] [lindex $core_box 3]]]

# LOGIC BY REGION
# Logic cells are the standard cells other than fill, taps, tie cells and
# the clock tree's buffers.
proc logic_cell {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isBlock]} { return 0 }
  if {[string match TAPCELL* [$master getName]] || [string match TIE* [$master getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
  }
  return 1
}

proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { return 1 }
  }
  return 0
}

foreach {name boxes} $regions { set region_cells($name) {} }
set placed_logic 0
foreach inst [$block getInsts] {
  if {![logic_cell $inst]} continue
  incr placed_logic
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach {name boxes} $regions {
    if {[inside $x $y $boxes]} {
      lappend region_cells($name) [list $x $y]
      break
    }
  }
}

# GROUPS BY REGION
# One group a region, two beside the parser's decode registers, where the
# reserved-bit change of ECO 3 takes 12 cells, and the rest in proportion
# to each region's logic, by largest remainder.
set assigned 0
set total_logic 0
foreach {name boxes} $regions {
  set groups($name) [expr {$name eq "parser" ? 2 : 1}]
  incr assigned $groups($name)
  incr total_logic [llength $region_cells($name)]
}
set left [expr {$group_count - $assigned}]
set shares {}
foreach {name boxes} $regions {
  set exact [expr {double($left) * [llength $region_cells($name)] / $total_logic}]
  incr groups($name) [expr {int($exact)}]
  incr assigned [expr {int($exact)}]
  lappend shares [list $name [expr {$exact - int($exact)}]]
}
foreach share [lsort -real -decreasing -index 1 $shares] {
  if {$assigned >= $group_count} break
  incr groups([lindex $share 0])
  incr assigned
}

# Within a region the logic is cut into equal shares along its longer
# side, and each group stands at the centre of its share's logic.
proc group_places {points count} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set places {}
  for {set index 0} {$index < $count} {incr index} {
    set share [lrange $sorted [expr {$index * [llength $sorted] / $count}] [expr {($index + 1) * [llength $sorted] / $count - 1}]]
    set x [expr {round([tcl::mathop::+ {*}[lmap point $share {lindex $point 0}]] / double([llength $share]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap point $share {lindex $point 1}]] / double([llength $share]))}]
    lappend places [list $x $y]
  }
  return $places
}

# PLACEMENT
# Fill comes out, the spares are made at their group's place, and the
# legalizer moves them alone to free sites, every other cell locked.
remove_fillers
global_route -start_incremental

set spares {}
set ties {}
set group_rows {}
foreach {name boxes} $regions {
  if {![llength $region_cells($name)]} { error "$eco: region $name holds no logic" }
  set index 0
  foreach place [group_places $region_cells($name) $groups($name)] {
    lassign $place x y
    set prefix spare_${name}_$index
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] ${prefix}_tie]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend ties $tie
    set net [odb::dbNet_create $block ${prefix}_low]
    [$tie findITerm $tie_pin] connect $net
    foreach {master count kind} $group_mix {
      for {set number 0} {$number < $count} {incr number} {
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$kind$number]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} { $iterm connect $net }
        }
        lappend spares $inst
      }
    }
    lappend group_rows [list $prefix $x $y [llength $region_cells($name)]]
    incr index
  }
}
puts "$eco: [llength $spares] spares and [llength $ties] tie cells in [llength $group_rows] groups"

place_new_cells
foreach inst [concat $spares $ties] {
  if {[$inst getPlacementStatus] ne "PLACED"} { error "$eco: [$inst getName] was not placed" }
}

# ROUTING
# Only the tie nets have no wire. Every other net is held.
set rerouted [dict create]
foreach name [clear_changed_wires $start_cells $start_nets] { dict set rerouted $name 1 }
global_route -end_incremental
foreach name [route_changed] { dict set rerouted $name 1 }
filler_placement $fill_cells
global_connect

# The spares keep their places and are left out of every repair.
foreach inst [concat $spares $ties] {
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}

check_placement -verbose

save_stage $eco
report_stage $eco
report_routing $eco
set_parasitics $eco
read_constraints
report_timing_summary $eco
report_clock_tree $eco

# BEFORE AND AFTER
set added 0
set moved 0
set changed 0
dict for {name state} [cell_states] {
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
set changed_wires {}
dict for {name shapes} [wire_signatures] {
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $shapes} { lappend changed_wires $name }
}
lassign [clock_neighbours $changed_wires] within_rule beside_clock

set handle [open $report_dir/${eco}_change.rpt w]
puts $handle [format "%-24s %9s %9s" item before after]
foreach corner $corners {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts $handle [format "%-24s %9.1f %9.1f" "$check $corner (ps)" $start($corner,$side) [corner_slack $corner $side]]
  }
}
puts $handle "spares [llength $spares], tie cells [llength $ties], groups [llength $group_rows]"
puts $handle "cells added $added, removed $removed, resized $changed, moved $moved"
puts $handle "nets freed or routed again [dict size $rerouted], with changed wires [llength $changed_wires]"
puts $handle "new wires within the spacing rule of a clock net [llength $within_rule]"
puts $handle "clock wire sides with a new wire on the next track [llength $beside_clock]"
close $handle

set handle [open $report_dir/${eco}_groups.rpt w]
puts $handle [format "placed logic cells %d, parser decode registers at %.2f %.2f um" $placed_logic \
  [expr {double($decode_x) / $dbu}] [expr {double($decode_y) / $dbu}]]
puts $handle [format "%-16s %7s %6s" region logic groups]
foreach {name boxes} $regions {
  puts $handle [format "%-16s %7d %6d" $name [llength $region_cells($name)] $groups($name)]
}
puts $handle [format "%-24s %9s %9s %9s %9s" group x_um y_um tie_x_um tie_y_um]
foreach row $group_rows {
  lassign $row prefix x y
  lassign [[$block findInst ${prefix}_tie] getLocation] tie_x tie_y
  puts $handle [format "%-24s %9.2f %9.2f %9.2f %9.2f" $prefix [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double($tie_x) / $dbu}] [expr {double($tie_y) / $dbu}]]
}
close $handle

set handle [open $report_dir/${eco}_cells.txt w]
foreach inst [concat $spares $ties] {
  lassign [$inst getLocation] x y
  puts $handle [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $handle
set handle [open $report_dir/${eco}_rerouted.txt w]
puts $handle [join [lsort $changed_wires] \n]
close $handle
puts "$eco:\n[string trim [read [open $report_dir/${eco}_change.rpt]]]"
