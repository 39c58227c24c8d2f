# Recovery ECO stage: hold cells that the lane's minimum input budgets
# make needless are removed, SLVT cells with setup to spare become LVT, on
# the released routed database. The make flow sets START (the released
# database, with its SPEF beside it), SDC (the lane's patched constraints)
# and ECO_NAME, besides LEVEL, BUILD_DIR and THREADS.
source flow/lib/common.tcl

set eco $::env(ECO_NAME)
set start_db $::env(START)
set sdc_file $::env(SDC)
set drc_report $report_dir/${eco}_drc.rpt

# The patched constraints replace the level's own. Mode is func unless a
# step sets another.
proc read_constraints {{mode func}} {
  set ::env(SDC_MODE) $mode
  read_sdc $::sdc_file
  if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
  source $::rc_file
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::dont_use
}

read_views {SS FF}
read_db $start_db
set clock_tree_built 1
read_constraints
set_layers
read_spef [file rootname $start_db].spef
read_constraints

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# TARGETS
# Hold at SS and FF stays at the released stage's 6 ps after a removal.
# A hold cell goes only where its driver keeps 30 ps of setup at SS, since
# the joined net loads the driver with the removed cell's output wire. An
# SLVT cell becomes LVT only where every path through it keeps 25 ps of
# setup at SS (ECO 2 note, Stage rules).
set hold_target 6.0
set driver_setup_guard 30.0
set vt_threshold 25.0
set cone_limit 64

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

proc hold_cells {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend names [$inst getName] }
  }
  return $names
}

proc vt_count {} {
  set slvt 0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  return [list $slvt $cells]
}

foreach corner $corners {
  foreach side {max min} { set start($corner,$side) [corner_slack $corner $side] }
}
set start(slew_load) [slew_load_misses]
set start(hold_cells) [llength [hold_cells]]
set start(vt) [vt_count]
set start_cells [cell_states]
set start_nets [net_pins]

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
set start_wires [wire_signatures]
set start_shapes [dict create]
dict for {name shapes} $start_wires {
  foreach shape $shapes { dict set start_shapes $shape 1 }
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

# Path ends that a cell's output reaches through combinational cells, or
# {} when more than cone_limit of them.
proc cone_ends {inst} {
  set ends [dict create]
  set seen [dict create [$inst getName] 1]
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [signal_net $iterm]
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] { dict set ends [string map {\\ {}} [$bterm getName]] 1 }
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} continue
        set next [$load getInst]
        if {[is_sequential $next]} {
          if {[[$load getMTerm] getName] ne "CLK"} { dict set ends [pin_name $load] 1 }
          continue
        }
        if {[dict exists $seen [$next getName]]} continue
        dict set seen [$next getName] 1
        lappend queue $next
      }
    }
    if {[dict size $ends] > $::cone_limit} { return {} }
  }
  return [dict keys $ends]
}

# TIMING QUERIES
# Worst hold slack of every path end at one corner, from the end report.
proc end_slacks {corner side} {
  with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -format end \
    -group_path_count 100000000 -endpoint_path_count 1 -no_line_splits -digits 3]
  set slacks [dict create]
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {![regexp {^(\S+) .*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> pin slack]} continue
    set pin [string map {\\ {}} $pin]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} { dict set slacks $pin $slack }
  }
  if {![dict size $slacks]} { error "$::eco: no $side path ends at $corner" }
  return $slacks
}

# Earliest arrival of a rise and a fall at a pin, at one corner.
proc early_arrivals {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  set found [dict create]
  foreach line [split $text "\n"] {
    if {![string match "(clk *" $line]} continue
    foreach {match edge early late} [regexp -all -inline {(r|f) (-?[0-9.]+):(-?[0-9.]+|---)} $line] {
      if {![dict exists $found $edge] || $early < [dict get $found $edge]} { dict set found $edge $early }
    }
  }
  if {![dict size $found]} { error "$::eco: no arrival at $pin at $corner" }
  return $found
}

# A hold cell's removal takes at most this much from any arrival after it:
# the latest arrival at its loads less the earliest at its input net's
# driver, so the input net's wire and the cell's own delay and output wire
# all count as lost.
proc removal_gain {inst corner} {
  set block [ord::get_db_block]
  set input [signal_net [$inst findITerm A]]
  set output [signal_net [$inst findITerm Y]]
  set driver [net_driver $input]
  if {$driver eq ""} { return {} }
  set from [early_arrivals $driver $corner]
  set gain 0.0
  foreach load [$output getITerms] {
    if {[$load isOutputSignal]} continue
    set to [early_arrivals [pin_name $load] $corner]
    foreach edge {r f} {
      if {![dict exists $to $edge] || ![dict exists $from $edge]} continue
      set gain [expr {max($gain, [dict get $to $edge] - [dict get $from $edge])}]
    }
  }
  foreach bterm [$output getBTerms] {
    set to [early_arrivals [$bterm getName] $corner]
    foreach edge {r f} {
      if {![dict exists $to $edge] || ![dict exists $from $edge]} continue
      set gain [expr {max($gain, [dict get $to $edge] - [dict get $from $edge])}]
    }
  }
  return $gain
}

proc driver_setup_slack {inst} {
  set driver [net_driver [signal_net [$inst findITerm A]]]
  set object [get_pins -quiet $driver]
  if {![llength $object]} { set object [get_ports $driver] }
  set slack [get_property $object slack_max]
  if {$slack eq "INF"} { return 1e9 }
  return $slack
}

# HOLD CELL CHOICE
# Each path end keeps a budget, its worst hold slack over both modes less
# the target, at SS and at FF. A hold cell whose output reaches no more
# than cone_limit ends goes when every end in its cone still has its gain
# in budget, and its gain is then taken from those ends. Cells are taken
# from the largest gain down, so that a chain loses its slowest cells
# first. The choice times nothing again: a path's arrival falls by at most
# the sum of the gains of the cells removed on it.
proc choose_removals {cells} {
  set budget [dict create]
  foreach mode {func shift} {
    read_constraints $mode
    foreach corner $::corners {
      dict for {pin slack} [end_slacks $corner min] {
        set key $corner,$pin
        set room [expr {$slack - $::hold_target}]
        if {![dict exists $budget $key] || $room < [dict get $budget $key]} { dict set budget $key $room }
      }
    }
  }
  read_constraints func

  set block [ord::get_db_block]
  set candidates {}
  set kept [dict create wide 0 driver 0 port 0 unchecked 0 gain 0]
  foreach name $cells {
    set inst [$block findInst $name]
    set input [signal_net [$inst findITerm A]]
    set output [signal_net [$inst findITerm Y]]
    if {$input eq "NULL" || $output eq "NULL" || ([llength [$input getBTerms]] && [llength [$output getBTerms]])} {
      dict incr kept port
      continue
    }
    set ends [cone_ends $inst]
    if {![llength $ends]} {
      dict incr kept wide
      continue
    }
    if {[driver_setup_slack $inst] < $::driver_setup_guard} {
      dict incr kept driver
      continue
    }
    set gains {}
    foreach corner $::corners { lappend gains [removal_gain $inst $corner] }
    lappend candidates [list $name [tcl::mathfunc::max {*}$gains] $gains $ends]
  }

  set chosen {}
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate name largest gains ends
    set fits 1
    foreach corner $::corners gain $gains {
      foreach end $ends {
        if {![dict exists $budget $corner,$end]} { set fits unchecked; break }
        if {[dict get $budget $corner,$end] < $gain} { set fits 0; break }
      }
      if {$fits ne "1"} break
    }
    if {$fits eq "unchecked"} {
      dict incr kept unchecked
      continue
    }
    if {!$fits} {
      dict incr kept gain
      continue
    }
    foreach corner $::corners gain $gains {
      foreach end $ends {
        if {[dict exists $budget $corner,$end]} { dict set budget $corner,$end [expr {[dict get $budget $corner,$end] - $gain}] }
      }
    }
    lappend chosen $name
  }
  puts "$::eco: [llength $chosen] of [llength $cells] hold cells removable; kept: $kept"
  return [list $chosen $kept]
}

# A removed cell's output net joins its input net. The net that carries a
# port keeps its name, else the input net does.
proc remove_hold_cell {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input [signal_net [$inst findITerm A]]
  set output [signal_net [$inst findITerm Y]]
  set keep $input
  set gone $output
  if {[llength [$output getBTerms]]} {
    set keep $output
    set gone $input
  }
  odb::dbInst_destroy $inst
  foreach iterm [$gone getITerms] {
    $iterm disconnect
    $iterm connect $keep
  }
  odb::dbNet_destroy $gone
  return [$keep getName]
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
# wires the abstract shows, and nets whose driver has less than the setup
# guard at SS, whose delay a new route would change.
set fixed_nets [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[llength [$net getBTerms]]} {
    dict set fixed_nets [$net getName] port
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set slack [get_property [get_pins [pin_name $iterm]] slack_max]
    if {$slack ne "INF" && $slack < $driver_setup_guard} { dict set fixed_nets [$net getName] setup }
  }
}
puts "$eco: [dict size $fixed_nets] port and setup-critical nets stay held"

# HELD WIRES
# As in ECO 1's stage, every net that is not routed again is held as a
# special net while the detailed router works, so that its wires stay as
# fixed metal. Nets with wire on M1 to M3 within 0.4 um of a pin that is
# routed stay free, so that the router can reach the pin. Boxes are sorted
# into buckets of 8 um.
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

# LAYERS
# As the released route stage: signals and clocks on M2 to M6, with its
# global-route reserve.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M6 0.25

# HOLD CELL REMOVAL
# Up to three rounds, each on the wires that the previous one left: the
# joined nets are routed, extracted and timed again before the next choice.
set rerouted [dict create]
set removed_cells {}
set choice_rounds {}
for {set round 1} {$round <= 3} {incr round} {
  lassign [choose_removals [hold_cells]] chosen kept
  lappend choice_rounds [list $round [llength $chosen] $kept]
  if {![llength $chosen]} break
  set round_cells [cell_states]
  set round_nets [net_pins]
  remove_fillers
  global_route -start_incremental
  foreach name $chosen { remove_hold_cell $name }
  lappend removed_cells {*}$chosen
  foreach name [clear_changed_wires $round_cells $round_nets] { dict set rerouted $name 1 }
  global_route -end_incremental
  foreach name [route_changed] { dict set rerouted $name 1 }
  filler_placement $fill_cells
  global_connect
  read_new_wires
  puts "$eco: removal round $round, [llength $chosen] cells removed, setup [corner_slack ss max] ps at SS, hold [corner_slack ff min] ps at FF"
}

# REPAIR
# Only what the removal left missing: hold at either corner under the
# target, setup at SS under 0, slew or load. Released cells are held, so
# the repair adds buffers. Each round places and routes only what it
# changed.
# Setup at SS may not fall under the released figure.
set setup_floor [expr {max(0.0, $start(ss,max))}]

proc eco_needs {} {
  set hold [expr {min([corner_slack ss min], [corner_slack ff min])}]
  set setup [corner_slack ss max]
  set misses [slew_load_misses]
  puts "$::eco: setup $setup ps at SS, hold $hold ps, $misses slew and load misses"
  return [expr {$setup < $::setup_floor || $hold < $::hold_target || $misses > 0}]
}

proc hold_released {hold} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::start_cells [$inst getName]]} continue
    $inst setDoNotTouch $hold
  }
}

set repair_rounds 0
for {set round 1} {$round <= 3 && [eco_needs]} {incr round} {
  incr repair_rounds
  set round_cells [cell_states]
  set round_nets [net_pins]
  remove_fillers
  global_route -start_incremental
  hold_released 1
  if {[slew_load_misses]} {
    repair_design -slew_margin 10 -cap_margin 5
  }
  if {[corner_slack ss max] < $setup_floor} {
    repair_timing -setup -setup_margin $setup_floor -skip_cell_moves -skip_placing_again
  }
  if {min([corner_slack ss min], [corner_slack ff min]) < $hold_target} {
    unset_dont_use {HB*_ASAP7_75t_L}
    repair_timing -hold -hold_margin $hold_target -hold_missed_only -skip_cell_moves -skip_placing_again
    set_dont_use {HB*_ASAP7_75t_L}
  }
  hold_released 0
  place_new_cells
  foreach name [clear_changed_wires $round_cells $round_nets] { dict set rerouted $name 1 }
  global_route -end_incremental
  foreach name [route_changed] { dict set rerouted $name 1 }
  filler_placement $fill_cells
  global_connect
  read_new_wires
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

# CLOCK SPACING
# A new wire within the spacing rule of a clock net loses its wire and is
# routed again, with routing obstructions on the free stretches beside
# that clock net's wires within 10 um, up to twice.
proc changed_wire_nets {} {
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $::start_wires $name] || [dict get $::start_wires $name] ne [wire_shapes $net]} { lappend names $name }
  }
  return $names
}

set spacing_rounds 0
for {set round 1} {$round <= 2} {incr round} {
  set within_rule [lindex [clock_neighbours [changed_wire_nets]] 0]
  if {![llength $within_rule]} break
  incr spacing_rounds
  set places {}
  set offenders [dict create]
  foreach item $within_rule {
    lassign $item clock_net layer_name x y other
    lappend places [list $clock_net $x $y]
    dict set offenders $other 1
  }
  puts "$eco: [llength $within_rule] new wires within a clock net's spacing rule, [dict size $offenders] nets routed again"
  remove_fillers
  global_route -start_incremental
  foreach name [dict keys $offenders] {
    odb::dbWire_destroy [[$block findNet $name] getWire]
    dict set rerouted $name 1
  }
  global_route -end_incremental
  foreach name [route_changed $places] { dict set rerouted $name 1 }
  filler_placement $fill_cells
  global_connect
  read_new_wires
}

# THRESHOLD VOLTAGE
# SLVT cells outside the port paths and the clock tree take the LVT cell of
# the same footprint, from the largest setup slack at SS down. Each pass
# swaps every cell whose slack exceeds the threshold, times again, and
# takes back the swaps on paths that fell under it. Port paths are left
# alone, since the top times them against the lane's views and its own
# budgets, which the lane does not see.
proc port_cone_cells {} {
  set block [ord::get_db_block]
  set cells [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set direction [$bterm getIoType]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] == ($direction eq "OUTPUT")} { lappend queue [list $direction [$iterm getInst]] }
    }
  }
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item direction inst
    if {[dict exists $cells [$inst getName]] || [is_sequential $inst]} continue
    dict set cells [$inst getName] 1
    foreach iterm [$inst getITerms] {
      set net [signal_net $iterm]
      if {$net eq "NULL"} continue
      if {$direction eq "INPUT" && ![$iterm isOutputSignal]} continue
      if {$direction eq "OUTPUT" && [$iterm isOutputSignal]} continue
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        if {$direction eq "INPUT" && [$other isOutputSignal]} continue
        if {$direction eq "OUTPUT" && ![$other isOutputSignal]} continue
        lappend queue [list $direction [$other getInst]]
      }
    }
  }
  return $cells
}

proc output_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [signal_net $iterm] eq "NULL"} continue
    set slack [get_property [get_pins [pin_name $iterm]] slack_max]
    if {$slack ne "INF" && $slack < $worst} { set worst $slack }
  }
  return $worst
}

set port_cells [port_cone_cells]
set vt_candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![string match *_ASAP7_75t_SL [$master getName]]} continue
  if {[dict exists $port_cells [$inst getName]]} continue
  set clock_cell 0
  foreach iterm [$inst getITerms] {
    set net [signal_net $iterm]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock_cell 1 }
  }
  if {$clock_cell} continue
  set lvt [regsub {_SL$} [$master getName] {_L}]
  if {[[ord::get_db] findMaster $lvt] eq "NULL"} continue
  lappend vt_candidates [list $inst [$master getName] $lvt]
}
puts "$eco: [llength $vt_candidates] SLVT cells may take LVT, [dict size $port_cells] cells on port paths left alone"

# Each pass swaps its candidates together, times once, and takes back
# every swap whose cell then sits on a path under the threshold. Later
# passes retry the cells taken back, asking more slack of them each time.
set swapped [dict create]
set pending $vt_candidates
set extra 0.0
for {set pass 1} {$pass <= 5 && [llength $pending]} {incr pass} {
  set tried {}
  foreach candidate $pending {
    if {[output_slack [lindex $candidate 0]] >= $vt_threshold + $extra} { lappend tried $candidate }
  }
  foreach candidate $tried {
    lassign $candidate inst slvt lvt
    replace_cell [$inst getName] $lvt
  }
  set back {}
  foreach candidate $tried {
    lassign $candidate inst slvt lvt
    if {[output_slack $inst] < $vt_threshold} {
      lappend back $candidate
    } else {
      dict set swapped [$inst getName] 1
    }
  }
  foreach candidate $back {
    lassign $candidate inst slvt lvt
    replace_cell [$inst getName] $slvt
  }
  puts "$eco: threshold pass $pass, [llength $tried] swapped, [llength $back] taken back, setup [corner_slack ss max] ps at SS"
  set pending $back
  set extra [expr {$extra == 0 ? 10.0 : 2 * $extra}]
}
puts "$eco: [dict size $swapped] cells moved from SLVT to LVT"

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

set end_wires [wire_signatures]
set changed_wires {}
dict for {name shapes} $end_wires {
  if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $shapes} { lappend changed_wires $name }
}
lassign [clock_neighbours $changed_wires] within_rule beside_clock

# Hold cells that the choice would still remove on the final wires; the
# stage means to leave none.
lassign [choose_removals [hold_cells]] left_removable left_kept
set vt_end [vt_count]

set handle [open $report_dir/${eco}_change.rpt w]
puts $handle [format "%-24s %9s %9s" item before after]
foreach corner $corners {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts $handle [format "%-24s %9.1f %9.1f" "$check $corner (ps)" $start($corner,$side) [corner_slack $corner $side]]
  }
}
puts $handle [format "%-24s %9d %9d" "slew and load misses" $start(slew_load) [slew_load_misses]]
puts $handle [format "%-24s %9d %9d" "hold cells" $start(hold_cells) [llength [hold_cells]]]
puts $handle [format "%-24s %9d %9d" "SLVT cells" [lindex $start(vt) 0] [lindex $vt_end 0]]
puts $handle [format "%-24s %9d %9d" "cells" [lindex $start(vt) 1] [lindex $vt_end 1]]
puts $handle "cells added $added, removed $removed, resized $changed, moved $moved"
puts $handle "hold cells removed [llength $removed_cells], still removable [llength $left_removable], kept by reason $left_kept"
foreach item $choice_rounds { puts $handle "removal round [lindex $item 0]: [lindex $item 1] chosen, kept by reason [lindex $item 2]" }
puts $handle "repair rounds $repair_rounds, clock spacing rounds $spacing_rounds, threshold swaps [dict size $swapped]"
puts $handle "nets freed or routed again [dict size $rerouted], with changed wires [llength $changed_wires]"
puts $handle "new wires within the spacing rule of a clock net [llength $within_rule]"
puts $handle "clock wire sides with a new wire on the next track [llength $beside_clock]"
close $handle

set handle [open $report_dir/${eco}_clock_neighbours.txt w]
foreach place $within_rule { puts $handle "rule $place" }
foreach place $beside_clock { puts $handle "track $place" }
close $handle

set handle [open $report_dir/${eco}_removed.txt w]
puts $handle [join [lsort $removed_cells] \n]
close $handle
set handle [open $report_dir/${eco}_rerouted.txt w]
puts $handle [join [lsort [dict keys $rerouted]] \n]
close $handle
puts "$eco:\n[string trim [read [open $report_dir/${eco}_change.rpt]]]"
