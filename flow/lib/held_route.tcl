# NETLIST STATE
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

# Each signal net's wire as a list of shapes, to tell the nets whose wires
# the stage changed, and the set of all released wire shapes.
proc wire_shapes {net} {
  set shapes {}
  if {[$net getWire] eq "NULL"} { return $shapes }
  set itr [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $itr begin [$net getWire]
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set name [[$shape getTechVia] getName]
    } else {
      set name [[$shape getTechLayer] getName]
    }
    lappend shapes "$name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
  }
  return [lsort $shapes]
}

proc wire_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set signatures [$net getName] [wire_shapes $net]
  }
  return $signatures
}

# NETLIST QUERIES
# A cell is sequential when it has a clock pin. The data pins of a
# sequential cell and the output ports end a path.
proc is_sequential {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { return NULL }
  return $net
}

# Pin names as the timer prints them, without the database's escapes.
proc pin_name {iterm} {
  return [string map {\\ {}} [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [pin_name $iterm] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
  }
  return ""
}

# CLOCK KEEP-OUT
# The clock tree's root nets carry a non-default rule of double spacing,
# which the router does not apply to a net that it holds as special. Where
# a new wire came within it, the routing obstructions below keep the new
# route off: a band beside each of the clock net's wires, from the layer's
# spacing out to the rule's, on the stretches that no other shape comes
# near. A band any closer breaks the layer's spacing to the clock wire.
proc rule_spacing {net layer} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} { return 0 }
  foreach layer_rule [$rule getLayerRules] {
    if {[[$layer_rule getLayer] getName] eq [$layer getName]} { return [$layer_rule getSpacing] }
  }
  return 0
}

# The bands beside a wire from inset to spacing off its long edges.
proc clock_sides {shape spacing {inset 0}} {
  lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
  if {$x1 - $x0 >= $y1 - $y0} {
    return [list [list $x0 [expr {$y0 - $spacing}] $x1 [expr {$y0 - $inset}]] [list $x0 [expr {$y1 + $inset}] $x1 [expr {$y1 + $spacing}]]]
  }
  return [list [list [expr {$x0 - $spacing}] $y0 [expr {$x0 - $inset}] $y1] [list [expr {$x1 + $inset}] $y0 [expr {$x1 + $spacing}] $y1]]
}

# Every wire, via and supply shape on a routing layer, in buckets by level.
proc layer_shapes {} {
  array set grid {}
  foreach net [[ord::get_db_block] getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getRoutingLevel] < 1} continue
        level_grid_add grid [$layer getRoutingLevel] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[$net getWire] eq "NULL"} continue
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin [$net getWire]
    while {[$itr next $shape]} {
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      foreach layer $layers { level_grid_add grid [$layer getRoutingLevel] $box }
    }
  }
  return [array get grid]
}

proc level_grid_add {grid_name level box} {
  upvar 1 $grid_name grid
  lassign $box x0 y0 x1 y1
  for {set i [expr {$x0 / $::bucket}]} {$i <= $x1 / $::bucket} {incr i} {
    for {set j [expr {$y0 / $::bucket}]} {$j <= $y1 / $::bucket} {incr j} { lappend grid($level,$i,$j) $box }
  }
}

# The parts of a side box that no shape of the layer comes near: along the
# box, each shape within its spacing takes out its own extent and two
# pitches on either side, for the end-of-line rules.
proc free_parts {side own level layer grid_name} {
  upvar 1 $grid_name grid
  lassign $side x0 y0 x1 y1
  set along [expr {$x1 - $x0 >= $y1 - $y0}]
  set gap [$layer getSpacing]
  set reach [expr {2 * [$layer getPitch]}]
  set cuts {}
  for {set i [expr {($x0 - $reach) / $::bucket}]} {$i <= ($x1 + $reach) / $::bucket} {incr i} {
    for {set j [expr {($y0 - $reach) / $::bucket}]} {$j <= ($y1 + $reach) / $::bucket} {incr j} {
      if {![info exists grid($level,$i,$j)]} continue
      foreach box $grid($level,$i,$j) {
        if {$box eq $own} continue
        lassign $box a0 b0 a1 b1
        if {$along} {
          if {$b1 <= $y0 - $gap || $b0 >= $y1 + $gap} continue
          lappend cuts [list [expr {$a0 - $reach}] [expr {$a1 + $reach}]]
        } else {
          if {$a1 <= $x0 - $gap || $a0 >= $x1 + $gap} continue
          lappend cuts [list [expr {$b0 - $reach}] [expr {$b1 + $reach}]]
        }
      }
    }
  }
  set from [expr {$along ? $x0 : $y0}]
  set to [expr {$along ? $x1 : $y1}]
  set parts {}
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut c0 c1
    if {$c0 > $from} { lappend parts [list $from [expr {min($c0, $to)}]] }
    set from [expr {max($from, $c1)}]
    if {$from >= $to} break
  }
  if {$from < $to} { lappend parts [list $from $to] }
  set boxes {}
  foreach part $parts {
    lassign $part p0 p1
    if {$p1 - $p0 < 2 * [$layer getPitch]} continue
    lappend boxes [expr {$along ? [list $p0 $y0 $p1 $y1] : [list $x0 $p0 $x1 $p1]}]
  }
  return $boxes
}

proc clock_keepout {places} {
  set block [ord::get_db_block]
  set radius [expr {10 * $::dbu}]
  array set grid [layer_shapes]
  set obstructions {}
  set sides 0
  foreach place $places {
    lassign $place name x y
    set net [$block findNet $name]
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin [$net getWire]
    while {[$itr next $shape]} {
      if {[$shape isVia]} continue
      if {[$shape xMax] < $x - $radius || [$shape xMin] > $x + $radius || [$shape yMax] < $y - $radius || [$shape yMin] > $y + $radius} continue
      set layer [$shape getTechLayer]
      set level [$layer getRoutingLevel]
      set spacing [rule_spacing $net $layer]
      if {$level < 2 || !$spacing} continue
      set own [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      foreach side [clock_sides $shape $spacing [$layer getSpacing]] {
        incr sides
        foreach box [free_parts $side $own $level $layer grid] {
          lappend obstructions [odb::dbObstruction_create $block $layer {*}$box]
        }
      }
    }
  }
  puts "$::eco: [llength $obstructions] keep-out boxes on the free stretches of $sides sides of clock wires with a spacing rule"
  return $obstructions
}

# Bands beside every wire of the named nets on M2 and above, each from the
# layer's spacing out to its pitch, so that no new wire takes the track
# next to them. They are left out on M2 and M3 within 0.2 um of a pin that
# is routed, so that the pin keeps its access.
proc keepout_bands {names pin_boxes} {
  set block [ord::get_db_block]
  set margin [expr {round(0.2 * $::dbu)}]
  array set pins {}
  foreach box $pin_boxes {
    lassign $box x0 y0 x1 y1
    box_grid_add pins [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  array set grid [layer_shapes]
  set obstructions {}
  set sides 0
  set dropped 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin [$net getWire]
    while {[$itr next $shape]} {
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      set level [$layer getRoutingLevel]
      if {$level < 2} continue
      set own [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      foreach side [clock_sides $shape [$layer getPitch] [$layer getSpacing]] {
        incr sides
        foreach box [free_parts $side $own $level $layer grid] {
          if {$level <= 3 && [boxes_meet pins {*}$box]} {
            incr dropped
            continue
          }
          lappend obstructions [odb::dbObstruction_create $block $layer {*}$box]
        }
      }
    }
  }
  puts "$::eco: [llength $obstructions] keep-out bands on the free stretches of $sides sides, $dropped left out at routed pins"
  return $obstructions
}

# Nets that are never freed near a routed pin: port nets, whose pins and
# wires the lane's budgets and the top's port timing count, and nets whose
# driver has less than the guard of setup at SS, whose delay a new route
# would change.
proc held_fixed_nets {guard} {
  set fixed [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[llength [$net getBTerms]]} {
      dict set fixed [$net getName] port
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set slack [get_property [get_pins [pin_name $iterm]] slack_max]
      if {$slack ne "INF" && $slack < $guard} { dict set fixed [$net getName] setup }
    }
  }
  return $fixed
}

# HELD WIRES
# As in ECO 1's stage, every net that is not routed again is held as a
# special net while the detailed router works, so that its wires stay as
# fixed metal. Nets with wire on M1 to M3 within 0.4 um of a pin that is
# routed stay free, so that the router can reach the pin. Boxes are sorted
# into buckets of 8 um.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bucket [expr {8 * $dbu}]
set pin_margin [expr {round(0.4 * $dbu)}]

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

proc unrouted_pin_boxes {} {
  set boxes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} continue
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc hold_wires {pin_boxes {marker_boxes {}}} {
  set block [ord::get_db_block]
  set margin $::pin_margin
  array set grid {}
  foreach box $pin_boxes {
    lassign $box x0 y0 x1 y1
    box_grid_add grid [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
  foreach box $marker_boxes { box_grid_add grid $box }
  set held {}
  set near {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    if {[$net getSigType] ne "CLOCK" && ![dict exists $::fixed_nets [$net getName]] && [low_wire_meets $net grid]} {
      lappend near [$net getName]
      continue
    }
    $net setSpecial
    lappend held $net
  }
  puts "$::eco: [llength $pin_boxes] pins to route, [llength $held] nets held, [llength $near] free near those pins"
  return [list $held $near]
}

# Each marker of the router's report, as a box grown by the pin margin.
proc marker_boxes {} {
  set handle [open $::drc_report]
  set text [read $handle]
  close $handle
  set boxes {}
  foreach line [split $text \n] {
    if {![string match *bbox* $line]} continue
    if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $line -> x0 y0 x1 y1]} {
      error "$::eco: unread marker line in $::drc_report: $line"
    }
    set m $::pin_margin
    lappend boxes [list [expr {round($x0 * $::dbu) - $m}] [expr {round($y0 * $::dbu) - $m}] \
      [expr {round($x1 * $::dbu) + $m}] [expr {round($y1 * $::dbu) + $m}]]
  }
  if {[llength $boxes] != [regexp -all -line {^violation type} $text]} {
    error "$::eco: [llength $boxes] boxes for [regexp -all -line {^violation type} $text] markers in $::drc_report"
  }
  return $boxes
}

proc route_markers {} {
  set handle [open $::drc_report]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $markers
}

# Detailed route of the nets without wires, every other net held, beside
# the clock keep-out. Nets at the markers that a first route leaves are
# freed for a second. Returns the nets freed near the pins.
# Nets whose neighbours stay as released: every clock net, and the port
# nets, whose load the lane's port budgets and views count.
proc protected_nets {} {
  set names {}
  dict for {name reason} $::fixed_nets {
    if {$reason eq "port"} { lappend names $name }
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} { lappend names [$net getName] }
  }
  return $names
}

proc route_changed {{keepout {}}} {
  set pins [unrouted_pin_boxes]
  set obstructions [expr {[llength $keepout] ? [clock_keepout $keepout] : [keepout_bands [protected_nets] $pins]}]
  lassign [hold_wires $pins] held near
  set failed [catch {detailed_route -output_drc $::drc_report -droute_end_iter 16 -droute_time_limit 1200 -verbose 1} message]
  foreach net $held { $net clearSpecial }
  if {!$failed && [route_markers]} {
    puts "$::eco: [route_markers] markers after the first detailed route"
    file copy -force $::drc_report $::drc_report.first
    lassign [hold_wires $pins [marker_boxes]] held more
    lappend near {*}$more
    set failed [catch {detailed_route -output_drc $::drc_report -droute_end_iter 64 -droute_time_limit 1200 -verbose 1} message]
    foreach net $held { $net clearSpecial }
  }
  foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
  if {$failed} { error $message }
  set faults [check_wiring]
  if {$faults} { error "$::eco: $faults wiring faults after the route" }
  return $near
}

proc read_new_wires {} {
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $::build_dir/round.spef
  read_spef $::build_dir/round.spef
  file delete $::build_dir/round.spef
  read_constraints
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
    if {[dict exists $before_cells $name] && [lrange [dict get $before_cells $name] 1 2] eq [lrange $state 1 2]} continue
    foreach iterm [[$block findInst $name] getITerms] {
      set net [signal_net $iterm]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set names [$net getName] 1
    }
  }
  foreach name [dict keys $names] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  return [dict keys $names]
}

# Only cells that the released database lacks may move.
proc place_new_cells {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $::start_cells [$inst getName]]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
}

# New wires beside clock wires, against the wires of the nets that were
# routed again: within the rule's spacing of a net with a spacing rule, and
# on the track next to any other clock wire on M2 and above. Each entry
# names the clock net, its layer and place, and the new wire's net.
proc boxes_meeting {grid_name x0 y0 x1 y1} {
  upvar 1 $grid_name grid
  set names {}
  for {set i [expr {$x0 / $::bucket}]} {$i <= $x1 / $::bucket} {incr i} {
    for {set j [expr {$y0 / $::bucket}]} {$j <= $y1 / $::bucket} {incr j} {
      if {![info exists grid($i,$j)]} continue
      foreach box $grid($i,$j) {
        lassign $box a0 b0 a1 b1 name
        if {$x0 <= $a1 && $a0 <= $x1 && $y0 <= $b1 && $b0 <= $y1} { lappend names $name }
      }
    }
  }
  return [lsort -unique $names]
}

proc clock_neighbours {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
    foreach shape [wire_shapes $net] {
      if {[dict exists $::start_shapes $shape]} continue
      lassign $shape layer_name x0 y0 x1 y1
      set layer [[ord::get_db_tech] findLayer $layer_name]
      if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
      box_grid_add grid[$layer getRoutingLevel] [list $x0 $y0 $x1 $y1 $name]
    }
  }
  set ruled {}
  set beside {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
    set itr [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $itr begin [$net getWire]
    while {[$itr next $shape]} {
      if {[$shape isVia]} continue
      set layer [$shape getTechLayer]
      set level [$layer getRoutingLevel]
      if {$level < 2 || ![array exists grid$level]} continue
      set spacing [rule_spacing $net $layer]
      set reach [expr {$spacing ? $spacing : [$layer getPitch]}]
      foreach side [clock_sides $shape [expr {$reach - 1}]] {
        foreach other [boxes_meeting grid$level {*}$side] {
          set place [list [$net getName] [$layer getName] [expr {([$shape xMin] + [$shape xMax]) / 2}] \
            [expr {([$shape yMin] + [$shape yMax]) / 2}] $other]
          if {$spacing} { lappend ruled $place } else { lappend beside $place }
        }
      }
    }
  }
  return [list $ruled $beside]
}
