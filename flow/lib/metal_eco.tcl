source flow/lib/common.tcl

set eco eco3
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

# REGISTERS
proc register {name} {
  set inst [[ord::get_db_block] findInst "u_parser.$name\$_DFF_P_"]
  if {$inst eq "NULL"} { error "$::eco: no register u_parser.$name" }
  return $inst
}

proc register_net {name pin} {
  set net [[[register $name] findITerm $pin] getNet]
  if {$net eq "NULL"} { error "$::eco: u_parser.$name has no net on $pin" }
  return $net
}

# The port registers have QN alone, so their QN nets carry the complements
# of port_data[15:7], and the AND of all nine is high for a header that is
# not marked.
foreach bit {7 8 9 10 11 12 13 14 15} { set qn($bit) [register_net "port_data\\\[$bit\\\]" QN] }
set flags {length_zero length_one length_single}

# SPARE CHOICE
# A spare is free while every input is on its group's tie net and its
# output drives nothing. Each gate takes the free spare of its kind nearest
# to the mean place of the pins that it joins, gates nearer the port
# registers first.
proc free_spares {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master} continue
    set free 1
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} { set free 0 }
      if {[$iterm isOutputSignal] && $net ne "NULL"} { set free 0 }
    }
    if {$free} { lappend found $inst }
  }
  return $found
}

proc net_place {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [$iterm getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  error "$::eco: net [$net getName] has no driver"
}

set taken [dict create]
proc take_spare {master places} {
  set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / [llength $places]}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / [llength $places]}]
  set best NULL
  set best_distance {}
  foreach inst [free_spares $master] {
    if {[dict exists $::taken [$inst getName]]} continue
    lassign [$inst getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} { error "$::eco: no free $master left" }
  dict set ::taken [$best getName] 1
  return $best
}

# A gate's inputs leave the tie net for the named nets, and its output
# drives a new net. The spare stays out of every repair once joined.
set new_nets {}
proc join_gate {inst inputs output_name} {
  $inst setDoNotTouch 0
  foreach {pin net} $inputs {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  }
  set output [odb::dbNet_create [ord::get_db_block] $output_name]
  [$inst findITerm Y] connect $output
  $inst setDoNotTouch 1
  lappend ::new_nets $output_name
  return $output
}

# TERM
# unmarked = AND of QN 7 to 15: NAND2 pairs, NOR2 joins, NAND2, and a NOR2
# with port_data[15], which an INV takes from QN 15. Each flag's D pin then
# takes the AND2 of its released D net and that term.
global_route -start_incremental

set pairs {}
foreach {a b} {7 8 9 10 11 12 13 14} {
  set inst [take_spare NAND2x1_ASAP7_75t_L [list [driver_place $qn($a)] [driver_place $qn($b)]]]
  lappend pairs [join_gate $inst [list A $qn($a) B $qn($b)] eco3_qn_nand_$a]
}
set fours {}
foreach {a b} $pairs {
  set inst [take_spare NOR2x1_ASAP7_75t_L [list [driver_place $a] [driver_place $b]]]
  lappend fours [join_gate $inst [list A $a B $b] eco3_qn_and_[llength $fours]]
}
set inst [take_spare NAND2x1_ASAP7_75t_L [list [driver_place [lindex $fours 0]] [driver_place [lindex $fours 1]]]]
set low_bits [join_gate $inst [list A [lindex $fours 0] B [lindex $fours 1]] eco3_marked_low]
set inst [take_spare INVx1_ASAP7_75t_L [list [driver_place $qn(15)]]]
set bit15 [join_gate $inst [list A $qn(15)] eco3_port_data_15]
set inst [take_spare NOR2x1_ASAP7_75t_L [list [driver_place $low_bits] [driver_place $bit15]]]
set unmarked [join_gate $inst [list A $low_bits B $bit15] eco3_unmarked]

foreach flag $flags {
  set d_pin [[register $flag] findITerm D]
  set released [$d_pin getNet]
  set inst [take_spare AND2x2_ASAP7_75t_L [list [driver_place $released] [driver_place $unmarked] \
    [lrange [list [[$d_pin getBBox] xMin] [[$d_pin getBBox] yMin]] 0 1]]]
  $d_pin disconnect
  set gated [join_gate $inst [list A $released B $unmarked] eco3_${flag}_d]
  $d_pin connect $gated
}
set used [lsort [dict keys $taken]]
puts "$eco: [llength $used] spares joined: [join $used {, }]"

# ROUTING
# Nets whose pins changed lose their wires and are routed again, every
# other net held. Cells and fill stay as they are.
set rerouted [dict create]
foreach name [clear_changed_wires $start_cells $start_nets] { dict set rerouted $name 1 }
global_route -end_incremental
foreach name [route_changed] { dict set rerouted $name 1 }
global_connect

check_placement -verbose

save_stage $eco
report_stage $eco
report_routing $eco
set_parasitics $eco
read_constraints
report_timing_summary $eco
report_clock_tree $eco

# The new term's paths, at SS and FF
with_output_to_variable text {report_checks -path_delay max -scenes ss -through [get_nets eco3_unmarked] -format full -fields {cap slew fanout} -digits 1}
set handle [open $report_dir/${eco}_term.rpt w]
puts $handle $text
with_output_to_variable text {report_checks -path_delay min -scenes ff -through [get_nets eco3_unmarked] -digits 1}
puts $handle $text
foreach flag $flags {
  with_output_to_variable text [list report_checks -path_delay max -scenes ss -to [get_pins "u_parser.$flag\$_DFF_P_/D"] -format end -digits 1]
  puts $handle $text
}
close $handle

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
set pins_changed 0
dict for {name pins} [net_pins] {
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} { incr pins_changed }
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
puts $handle "spares joined [llength $used], new nets [llength $new_nets], nets with other pins $pins_changed"
puts $handle "cells added $added, removed $removed, resized $changed, moved $moved"
puts $handle "nets freed or routed again [dict size $rerouted], with changed wires [llength $changed_wires]"
puts $handle "new wires within the spacing rule of a clock net [llength $within_rule]"
puts $handle "clock wire sides with a new wire on the next track [llength $beside_clock]"
close $handle

set handle [open $report_dir/${eco}_spares.txt w]
foreach name $used {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend pins [[$iterm getMTerm] getName]=[$net getName] }
  }
  puts $handle [format "%s %s %.3f %.3f %s" $name [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $pins]
}
close $handle
set handle [open $report_dir/${eco}_rerouted.txt w]
puts $handle [join [lsort $changed_wires] \n]
close $handle
puts "$eco:\n[string trim [read [open $report_dir/${eco}_change.rpt]]]"
