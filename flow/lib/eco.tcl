# ECO stage: the level's change script on its latest database, timed at SS
# and FF. A routed database is timed on its extracted wires before the
# change and extracted again after it.
source flow/lib/common.tcl

open_stage $::env(ECO_STAGE) {SS FF}
set drc_report $report_dir/eco_drc.rpt
file delete $build_dir/eco.spef
if {[routed]} {
  read_spef $build_dir/$::env(ECO_STAGE).spef
} else {
  estimate_parasitics -placement
}

# The port budgets take their reference register from the clock arrivals
# at the time the constraints are read, so they are read again on the
# wires. Read only before the parasitics, they put the routed top's hold at
# FF 6 ps and its setup at SS 7 ps under the figures on the wires.
read_constraints

# CELLS AND CONNECTIONS
# Fill and decap cells are left out, since a change removes and places
# them again.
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

# Cells that are new, or have another master, place or orientation
proc changed_cells {before} {
  set names {}
  dict for {name state} [cell_states] {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} { lappend names $name }
  }
  return $names
}

# Nets that are new or have other pins, and every net on a changed cell
proc changed_nets {before cells} {
  set block [ord::get_db_block]
  set names [dict create]
  dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} { dict set names $name 1 }
  }
  foreach cell $cells {
    foreach iterm [[$block findInst $cell] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      dict set names [$net getName] 1
    }
  }
  return [dict keys $names]
}

proc slew_load_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# STARTING POINT
foreach corner $corners {
  foreach side {max min} { set start($corner,$side) [corner_slack $corner $side] }
}
set start(slew_load) [slew_load_misses]
set start_cells [cell_states]
set start_nets [net_pins]

source flow/$level/eco.tcl
check_placement -verbose

save_stage eco
report_stage eco
if {[routed]} { report_routing eco }
set_parasitics eco
read_constraints
report_timing_summary eco
report_clock_tree eco

# BEFORE AND AFTER
set block [ord::get_db_block]
set added 0
set changed 0
foreach name [changed_cells $start_cells] {
  if {[dict exists $start_cells $name]} { incr changed } else { incr added }
}
set removed 0
foreach name [dict keys $start_cells] {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
set handle [open $report_dir/eco_change.rpt w]
puts $handle [format "%-24s %9s %9s" item before after]
foreach corner $corners {
  foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    puts $handle [format "%-24s %9.1f %9.1f" "$check $corner (ps)" $start($corner,$side) [corner_slack $corner $side]]
  }
}
puts $handle [format "%-24s %9d %9d" "slew and load misses" $start(slew_load) [slew_load_misses]]
puts $handle "cells added $added, removed $removed, resized or moved $changed"
close $handle
puts "[file tail $build_dir] eco:\n[string trim [read [open $report_dir/eco_change.rpt]]]"
