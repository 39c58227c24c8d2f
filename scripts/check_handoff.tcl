# One hand-off view read back in a fresh session. CHECK names the view kind,
# and every finding is printed as a "check:" line for the calling script.
# Any Tcl error ends the session with exit 1.
source flow/lib/platform.tcl

proc say {args} { puts "check: [join $args]" }

proc write_list {file items} {
  set handle [open $file w]
  puts $handle [join [lsort $items] \n]
  close $handle
}

proc micron {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# KIT AND LEVEL VIEWS
proc read_kit_lefs {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs { read_lef $lef }
  foreach macro $::env(MACROS) { read_lef [macro_lef $macro] }
  foreach lef $::env(BLOCK_LEFS) { read_lef $lef }
}

proc read_kit_libs {} {
  foreach lib [kit_libs $::env(CORNER)] { read_liberty $lib }
  foreach macro $::env(MACROS) { read_liberty [macro_lib $macro] }
  foreach lib $::env(BLOCK_LIBS) { read_liberty $lib }
}

proc link_netlist {} {
  read_kit_libs
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN)
}

# ABSTRACT
# The edge of every signal pin shape, and any shape or obstruction that
# reaches into the notch (NOTCH, in um), where a neighbour is placed.
proc check_lef {} {
  read_lef $::tech_lef
  read_lef $::env(VIEW)
  set master [[ord::get_db] findMaster $::env(DESIGN)]
  if {$master eq "NULL"} { error "no macro $::env(DESIGN)" }
  set width [micron [$master getWidth]]
  set height [micron [$master getHeight]]
  say class [$master getType]
  say size $width $height
  lassign $::env(NOTCH) notch_x0 notch_y0 notch_x1 notch_y1

  set signals {}
  set supplies 0
  set edges {}
  set notched 0
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    if {$supply} { incr supplies } else { lappend signals $name }
    set shapes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr shapes
        set x0 [micron [$box xMin]]
        set y0 [micron [$box yMin]]
        set x1 [micron [$box xMax]]
        set y1 [micron [$box yMax]]
        if {$x1 > $notch_x0 && $y1 > $notch_y0 && $x0 < $notch_x1 && $y0 < $notch_y1} { incr notched }
        if {$supply} continue
        set layer [[$box getTechLayer] getName]
        if {$x0 == 0} {
          dict incr edges "west $layer"
        } elseif {$y0 == 0} {
          dict incr edges "south $layer"
        } else {
          set side [expr {$x1 == $width ? "east" : $y1 == $height ? "north" : "inside"}]
          dict incr edges "$side $layer"
        }
      }
    }
    if {!$shapes} { error "pin $name has no shape" }
  }
  say signal_pins [llength $signals]
  say supply_pins $supplies
  dict for {edge count} $edges { say edge $edge $count }
  say pin_shapes_in_notch $notched

  # Obstructions per layer: the slabs must cover the L exactly.
  set areas {}
  set obstructed 0
  foreach box [$master getObstructions] {
    set x0 [micron [$box xMin]]
    set y0 [micron [$box yMin]]
    set x1 [micron [$box xMax]]
    set y1 [micron [$box yMax]]
    if {$x1 > $notch_x0 && $y1 > $notch_y0 && $x0 < $notch_x1 && $y0 < $notch_y1} { incr obstructed }
    set layer [[$box getTechLayer] getName]
    if {![dict exists $areas $layer]} { dict set areas $layer 0.0 }
    dict set areas $layer [expr {[dict get $areas $layer] + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set outline [expr {$width * $height - ($notch_x1 - $notch_x0) * ($notch_y1 - $notch_y0)}]
  set exact 0
  dict for {layer area} $areas {
    if {abs($area - $outline) < 0.01} { incr exact } else { say obstruction $layer covers $area of $outline um2 }
  }
  say obstruction_layers [dict size $areas]
  say obstruction_layers_exact $exact
  say obstructions_in_notch $obstructed
  write_list $::env(PINS_OUT) $signals
}

# TIMING VIEW
proc check_liberty {} {
  read_liberty $::env(VIEW)
  set cell [get_lib_cells */$::env(DESIGN)]
  if {![llength $cell]} { error "no cell $::env(DESIGN)" }
  set names {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if {[$pin is_bus]} continue
    lappend names [get_name $pin]
  }
  set roles {}
  foreach arc_set [$cell timing_arc_sets] { dict incr roles [string map {" " _} [$arc_set role]] }
  say pins [llength $names]
  dict for {role count} $roles { say arcs $role $count }
  write_list $::env(PINS_OUT) $names
}

# NETLIST
# Linked against the kit's LEF and Liberty, the SRAMs' and the lane's views.
proc check_netlist {} {
  read_kit_lefs
  link_netlist
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] { dict incr masters [[$inst getMaster] getName] }
  set instances 0
  set physical 0
  dict for {master count} $masters {
    incr instances $count
    if {![llength [get_lib_cells -quiet */$master]]} { incr physical $count }
  }
  say instances $instances
  say without_liberty $physical
  say nets [llength [$block getNets]]
  write_list $::env(PINS_OUT) [lmap bterm [$block getBTerms] {$bterm getName}]
}

# PARASITICS
# A driver without parasitics is allowed only where its net has no load, as
# on an unused carry output.
proc check_spef {} {
  link_netlist
  read_spef $::env(VIEW)
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found ([0-9]+) unannotated drivers} $text -> unannotated]} { error "no annotation report" }
  if {![regexp {Found ([0-9]+) partially unannotated drivers} $text -> partial]} { error "no annotation report" }
  set loaded 0
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    # An open output, such as a spare cell's, has no net to load.
    if {[llength $pin] && [$pin net] eq "NULL"} continue
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} { error "unannotated driver $name not found" }
    foreach net [get_nets -quiet -of_objects $pin] {
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        incr loaded
        say loaded_unannotated $name
      }
    }
  }
  say drivers [llength [get_pins -quiet -hierarchical * -filter "direction == output"]]
  say unannotated $unannotated
  say partial $partial
  say unannotated_with_load $loaded
}

# CONSTRAINTS
# Warnings of the SDC read come after the marker, and the caller fails on them.
proc check_sdc {} {
  link_netlist
  say sdc_read_start
  read_sdc $::env(VIEW)
  say sdc_read_end
  foreach clock [all_clocks] { say clock [get_name $clock] [get_property $clock period] }
  say inputs [llength [all_inputs]] outputs [llength [all_outputs]]
}

if {[catch {check_$::env(CHECK)} message]} {
  say error $message
  exit 1
}
say done
exit 0
