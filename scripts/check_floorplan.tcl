# Run by make check-floorplan-LEVEL in OpenROAD, with LEVEL, DEF and BUILD_DIR
# in the environment. Exits 1 on any failed target.

source flow/lib/platform.tcl
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set macros {}
set blocks {}
set scan_inner_only {}
source flow/$level/setup.tcl

# A speed grade's level (fold_lane_1600) has the targets of its level.
set base [regsub {_[0-9]+$} $level {}]

# TARGETS
# Starting utilization is taken on the scan netlist at the floorplan stage.
# West and south pins of the top follow its data flow, and the lane's pins
# face the merge register (west) and the scatter path (east).
switch $base {
  fold_lane {
    set utilization {0.60 0.65}
    set top_layer M6
    set own_chains 8
    set pin_sides {
      west {clk rst_n gather_* scan_en scan_in*}
      east {fold_* scan_out*}
    }
  }
  carlow_fri {
    set utilization {0.55 0.57}
    set top_layer M7
    set own_chains 16
    set pin_sides {
      west {clk rst_n in_* scan_*}
      south {out_* status_error}
    }
  }
  default { error "check_floorplan: no targets for $level" }
}
set chain_limit 800

# A miss listed in signoff/pending under floorplan.LEVEL.ITEM is reported as
# OPEN and does not fail the run; a listed item that passes fails, so that
# its row is removed.
set listed {}
if {[file exists signoff/pending]} {
  set pending [open signoff/pending]
  foreach line [split [read $pending] "\n"] {
    if {[regexp "^floorplan\\.${level}\\.(\\S+)" $line -> item]} { lappend listed $item }
  }
  close $pending
}

set failures 0
proc result {name ok text} {
  set open [expr {$name in $::listed}]
  if {$ok && !$open} {
    set verdict PASS
  } elseif {!$ok && $open} {
    set verdict OPEN
  } else {
    set verdict FAIL
    incr ::failures
    if {$ok} { set text "$text (listed in signoff/pending but passes)" }
  }
  puts [format "%-5s %-22s %s" $verdict $name $text]
}

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach macro $macros { read_lef [macro_lef $macro] }
foreach block $blocks { read_lef [file dirname $build_dir]/$block/views/$block.lef }
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

set die [$block getDieArea]
set core [$block getCoreArea]

# OUTLINE AND NOTCH
# The die of the top is an L whose notch is the rectangle between its
# inner corner and the north-east corner of its bounding box.
set notch {}
set points [[$block getDieAreaPolygon] getPoints]
set corners {}
for {set index 0} {$index < [$points size]} {incr index} {
  set point [$points get $index]
  lappend corners [list [$point getX] [$point getY]]
}
if {[lindex $corners 0] eq [lindex $corners end]} { set corners [lrange $corners 0 end-1] }
if {[llength $corners] == 6} {
  foreach corner $corners {
    lassign $corner x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
      set notch [list $x $y [$die xMax] [$die yMax]]
    }
  }
  result notch [expr {[llength $notch] == 4}] "inner corner of the L at ([um [lindex $notch 0]], [um [lindex $notch 1]])"
} elseif {$base eq "carlow_fri"} {
  result outline 0 "the die has [llength $corners] corners, not the six of an L"
}

# Core area of the L: the core's bounding box less the notch grown by the core margin.
set margin [expr {[$core xMin] - [$die xMin]}]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
if {[llength $notch] == 4} {
  lassign $notch notch_x notch_y
  set cut_x [expr {[$core xMax] - ($notch_x - $margin)}]
  set cut_y [expr {[$core yMax] - ($notch_y - $margin)}]
  set core_area [expr {$core_area - [um $cut_x] * [um $cut_y]}]
}

# UTILIZATION
proc reported {file key} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp "$key (\[0-9.\]+)" $text -> value]} { error "no $key in $file" }
  return $value
}
set start $build_dir/reports/floorplan_area.rpt
set used [expr {[reported $start cell_area_um2] + [reported $start macro_area_um2]}]
set lanes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $blocks} { incr lanes }
}
foreach name $blocks {
  set used [expr {$used + $lanes * [reported [file dirname $build_dir]/$name/reports/floorplan_area.rpt cell_area_um2]}]
}
set start_utilization [expr {$used / $core_area}]
lassign $utilization low high
result utilization [expr {$start_utilization >= $low && $start_utilization <= $high}] \
  [format "%.3f at the floorplan (target %.2f to %.2f), core %.0f um2, %d blocks" $start_utilization $low $high $core_area $lanes]
if {[info exists core_utilization]} {
  result sizing [expr {$core_utilization >= $low && $core_utilization <= $high}] "flow sizes the core at $core_utilization"
}

# NOTCH KEEP-OUT
if {[llength $notch] == 4} {
  lassign $notch x0 y0 x1 y1
  proc in_notch {box} {
    lassign $::notch x0 y0 x1 y1
    expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
  }
  # A routed wire is read point by point, since its bounding box does not
  # reach the Tcl interface.
  proc wire_in_notch {wire} {
    lassign $::notch x0 y0 x1 y1
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode ni $points} continue
      lassign [$decoder getPoint] x y
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { return 1 }
    }
    return 0
  }
  set cells [llength [lmap inst [$block getInsts] { if {[in_notch [$inst getBBox]]} { set inst } else continue }]]
  set rows [llength [lmap row [$block getRows] { if {[in_notch [$row getBBox]]} { set row } else continue }]]
  set wires 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] { if {[in_notch $shape]} { incr wires } }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [wire_in_notch $wire]} { incr wires }
  }
  result keep-out [expr {$cells + $rows + $wires == 0}] "$cells cells, $rows rows, $wires wires in the notch"
}

# PINS
# A pin's side is the die edge that its shape touches.
proc side {term} {
  set box [[lindex [$term getBPins] 0] getBBox]
  set die $::die
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMax] >= [$die xMax]} { return east }
  if {[$box yMax] >= [$die yMax]} { return north }
  return inner
}
set misplaced {}
set notch_pins {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  if {![llength [$term getBPins]]} { lappend misplaced "$name:unplaced" ; continue }
  set box [[lindex [$term getBPins] 0] getBBox]
  if {[llength $notch] == 4} {
    lassign $notch x0 y0
    if {([$box xMin] >= $x0 - 1 && [$box yMin] >= $y0 - 1)} { lappend notch_pins $name }
  }
  set wanted ""
  dict for {edge patterns} $pin_sides {
    foreach pattern $patterns { if {[string match $pattern $name]} { set wanted $edge } }
  }
  set actual [side $term]
  if {$wanted eq "" || $actual ne $wanted} { lappend misplaced "$name:$actual" }
}
result pin-sides [expr {![llength $misplaced]}] "[llength $misplaced] misplaced [lrange $misplaced 0 5]"
if {[llength $notch] == 4} {
  result notch-pins [expr {![llength $notch_pins]}] "[llength $notch_pins] pins on the notch edges [lrange $notch_pins 0 5]"
}

# MACRO ORIENTATION
# Banks stand in mirrored pairs: an FN bank on the west, an N bank on the
# east, their pin edges facing a shared channel of at most 20 um.
set banks [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] eq "fakeram_256x128"} { set inst } else continue }]
if {[llength $banks]} {
  set north [lmap bank $banks { if {[$bank getOrient] eq "R0"} { set bank } else continue }]
  set flipped [lmap bank $banks { if {[$bank getOrient] eq "MY"} { set bank } else continue }]
  set unpaired {}
  foreach bank $north {
    set box [$bank getBBox]
    set found 0
    foreach partner $flipped {
      set other [$partner getBBox]
      set gap [um [expr {[$box xMin] - [$other xMax]}]]
      if {[$other yMin] == [$box yMin] && $gap >= 0 && $gap <= 20} { set found 1 }
    }
    if {!$found} { lappend unpaired [$bank getName] }
  }
  set ok [expr {[llength $north] == [llength $flipped] && [llength $north] + [llength $flipped] == [llength $banks] && ![llength $unpaired]}]
  result macros $ok "[llength $north] N and [llength $flipped] FN banks of [llength $banks], unpaired: $unpaired"
}

# ROUTING LAYERS
set layer_limit [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
regexp {M(\d+)$} $signal_layers -> flow_top
result flow-layers [expr {$flow_top <= $layer_limit}] "the flow routes signals on $signal_layers (limit $top_layer)"
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $layer_limit} { lappend high [$net getName] ; break }
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $layer_limit && [$term getSigType] ni {POWER GROUND}} { lappend high [$term getName] }
    }
  }
}
result wire-layers [expr {![llength $high]}] "[llength $high] signal nets or pins above $top_layer [lrange $high 0 5]"

# SCAN CHAINS
# A chain runs from scan_in[i] through SI and QN of each flop, possibly
# through buffers and inverters, to scan_out[i].
proc sinks_of {net} {
  set found {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { lappend found $term }
  }
  return $found
}
proc next_on_chain {net {depth 0}} {
  foreach term [sinks_of $net] {
    set inst [$term getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$term getMTerm] getName] eq "SI"} { return [list flop $inst] }
  }
  foreach term [$net getBTerms] {
    if {[string match scan_out* [$term getName]]} { return [list port $term] }
  }
  if {$depth >= 16} { return {} }
  foreach term [sinks_of $net] {
    set inst [$term getInst]
    if {![regexp {^(BUF|INV|HB|CKINV|CKBUF)} [[$inst getMaster] getName]]} continue
    set out [[$inst getFirstOutput] getNet]
    if {$out eq "NULL"} continue
    set step [next_on_chain $out [expr {$depth + 1}]]
    if {[llength $step]} { return $step }
  }
  return {}
}

# Flops whose pin is reached from a net through buffers and inverters alone.
proc buffered_loads {net pin {depth 0}} {
  set found {}
  foreach term [sinks_of $net] {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$term getMTerm] getName] eq $pin} { lappend found $inst }
    if {[regexp {^(BUF|HB|INV)} $master] && $depth < 32} {
      set out [[$inst getFirstOutput] getNet]
      if {$out ne "NULL"} { lappend found {*}[buffered_loads $out $pin [expr {$depth + 1}]] }
    }
  }
  return $found
}

# The synchronizer's first stage is the flop whose D comes from rst_n.
set sync_first {}
set reset_port [$block findBTerm rst_n]
if {$base eq "carlow_fri" && $reset_port ne "NULL"} {
  set loads [buffered_loads [$reset_port getNet] D]
  if {[llength $loads] == 1} { set sync_first [[lindex $loads 0] getName] }
  result sync-found [expr {$sync_first ne ""}] "synchronizer first stage: $sync_first"
}

# A spare flop (name prefix spare_) waits, tied, for a later metal fix and
# sits on no chain, so the chains' count leaves it out.
set flops_total [llength [lmap inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { set inst } else continue
}]]
set plain [llength [lmap inst [$block getInsts] { if {[string match DFF* [[$inst getMaster] getName]]} { set inst } else continue }]]
result scan-swap [expr {$plain == 0}] "$flops_total scan flops, $plain flops without scan"

set on_chains 0
set chain_faults {}
for {set chain 0} {$chain < $own_chains} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { lappend chain_faults "$chain:no scan_in" ; continue }
  set net [$port getNet]
  set members {}
  set end ""
  while {1} {
    set step [next_on_chain $net]
    if {![llength $step]} break
    lassign $step kind object
    if {$kind eq "port"} { set end [$object getName] ; break }
    lappend members [$object getName]
    if {[llength $members] > $chain_limit + 1} break
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  incr on_chains [llength $members]
  if {$end ne "scan_out\[$chain\]"} { lappend chain_faults "$chain:ends at '$end'" }
  if {[llength $members] > $chain_limit} { lappend chain_faults "$chain:[llength $members] flops" }
  if {$sync_first ne "" && $sync_first in [list [lindex $members 0] [lindex $members end]]} { lappend chain_faults "$chain:synchronizer at an end" }
}
result chains [expr {![llength $chain_faults] && $on_chains == $flops_total}] \
  "$own_chains chains hold $on_chains of $flops_total flops (at most $chain_limit each) [lrange $chain_faults 0 5]"

# Chains of hardened blocks pass straight from the top's ports to theirs.
set block_faults {}
set index 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] in $blocks} { set inst } else continue }]] {
  for {set bit 0} {$bit < 8} {incr bit} {
    set port [$block findBTerm scan_in\[[expr {$own_chains + 8 * $index + $bit}]\]]
    set pin [$inst findITerm scan_in\[$bit\]]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set targets [list [$pin getNet]]
    for {set depth 0} {$depth < 32 && $net ne "NULL" && $net ni $targets} {incr depth} {
      set next "NULL"
      foreach term [sinks_of $net] {
        if {[regexp {^(BUF|HB|INV)} [[[$term getInst] getMaster] getName]]} { set next [[[$term getInst] getFirstOutput] getNet] }
      }
      set net $next
    }
    if {$net eq "NULL" || $net ni $targets} { lappend block_faults "[$inst getName] scan_in\[$bit\]" }
  }
  incr index
}
if {[llength $blocks]} {
  result block-chains [expr {![llength $block_faults]}] "$index blocks, [llength $block_faults] faults [lrange $block_faults 0 3]"
}

puts "check_floorplan $level: $failures failed"
exit [expr {$failures ? 1 : 0}]
