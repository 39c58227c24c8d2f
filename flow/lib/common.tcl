# Shared set-up of every layout stage. The make flow sets LEVEL, BUILD_DIR
# and THREADS, and runs the stage scripts from the repository root.

source flow/lib/platform.tcl
source flow/lib/scan.tcl
source flow/lib/scan_order.tcl

set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count $::env(THREADS)

# LEVEL SETTINGS
set macros {}
set blocks {}
set scan_inner_only {}
source flow/$level/setup.tcl

# KIT, MACROS AND HARDENED BLOCKS
# A hardened block brings its abstract and its timing view of the corner
# from its own level's build folder. With more than one corner the session
# gets a timing corner each, named in lower case (ss, ff).
proc read_views {{corners SS}} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs { read_lef $lef }
  foreach macro $::macros { read_lef [macro_lef $macro] }
  foreach block $::blocks { read_lef [file dirname $::build_dir]/$block/views/$block.lef }
  set split [expr {[llength $corners] > 1}]
  set ::corners [expr {$split ? [string tolower $corners] : {}}]
  if {$split} { define_corners {*}$::corners }
  foreach corner $corners {
    set libs [kit_libs $corner]
    foreach macro $::macros { lappend libs [macro_lib $macro] }
    foreach block $::blocks { lappend libs [block_lib $block $corner] }
    foreach lib $libs {
      if {$split} {
        read_liberty -corner [string tolower $corner] $lib
      } else {
        read_liberty $lib
      }
    }
  }
}

proc block_lib {block corner} {
  return [file dirname $::build_dir]/$block/views/${block}_[string tolower $corner].lib
}

# CONSTRAINTS AND WIRES
# The flow times mission mode. Once the tree is built, the constraints are
# read with clock_tree_built set, so the port budgets count from the mean
# clock arrival and the clocks are propagated.
set clock_tree_built 0

proc read_constraints {} {
  set ::env(SDC_MODE) func
  read_sdc constraints/$::level.sdc
  if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
  source $::rc_file
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::dont_use
}

# Routing layers need the tracks, so they are set once a floorplan exists.
proc set_layers {} {
  set_routing_layers -signal $::signal_layers -clock $::signal_layers
}

proc open_netlist {} {
  read_views
  read_verilog $::build_dir/synth.v
  link_design $::design
  read_constraints
}

# Every stage after placement reads a database with a clock tree.
proc open_stage {stage {corners SS}} {
  read_views $corners
  read_db $::build_dir/$stage.odb
  set ::clock_tree_built [expr {$stage ni {floorplan place}}]
  read_constraints
  set_layers
}

# The DEF is kept beside the database for the open tools and sign-off.
proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
  write_verilog $::build_dir/$stage.v
}

# AREA
# Standard cells, macros (kit SRAMs) and hardened blocks, in um2. Fill
# and decap cells are left out.
proc cell_area {{kind cells}} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master getType] eq "CORE_SPACER"} continue
    if {[$master isBlock]} {
      set group [expr {$name in $::blocks ? "blocks" : "macros"}]
    } else {
      set group cells
    }
    if {$group ne $kind} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

proc core_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set area [expr {$area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
  return $area
}

# REPORTS
proc report_stage {stage} {
  set dir $::report_dir
  set area [cell_area]
  set core [core_area]
  set handle [open $dir/${stage}_area.rpt w]
  puts $handle [format "instances %d" [llength [[ord::get_db_block] getInsts]]]
  puts $handle [format "cell_area_um2 %.1f" $area]
  puts $handle [format "macro_area_um2 %.1f" [cell_area macros]]
  puts $handle [format "block_area_um2 %.1f" [cell_area blocks]]
  puts $handle [format "row_area_um2 %.1f" $core]
  puts $handle [format "row_utilization %.3f" [expr {$area / $core}]]
  close $handle
  report_cell_usage > $dir/${stage}_cells.rpt
}

proc report_timing_summary {stage} {
  set dir $::report_dir
  report_worst_slack -max -digits 1 > $dir/${stage}_slack.rpt
  report_worst_slack -min -digits 1 >> $dir/${stage}_slack.rpt
  report_tns -digits 1 >> $dir/${stage}_slack.rpt
  set handle [open $dir/${stage}_slack.rpt a]
  foreach corner $::corners {
    foreach side {max min} {
      puts $handle [format "worst slack %s %s %.1f" $side $corner [corner_slack $corner $side]]
    }
  }
  close $handle
  report_checks -path_delay max -group_path_count 20 -format full -fields {slew cap fanout} -digits 1 > $dir/${stage}_paths.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $dir/${stage}_hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/${stage}_drv.rpt
  puts "[file tail $::build_dir] $stage: [string trim [read [open $dir/${stage}_slack.rpt]]]"
}

# Worst slack of one corner, from the slack summary of report_checks.
proc corner_slack {corner side} {
  with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -format slack_only]
  if {![regexp -line {^\S+\s+(-?[0-9.]+)\s*$} $text -> slack]} { error "no $side slack at corner $corner" }
  return $slack
}

# Skew and latency of the propagated clocks, for each corner.
proc report_clock_tree {stage} {
  set file $::report_dir/${stage}_clock.rpt
  set scenes [expr {[llength $::corners] ? $::corners : [list {}]}]
  set handle [open $file w]
  foreach corner $scenes {
    set options [expr {$corner eq "" ? {} : [list -scenes $corner]}]
    puts $handle "corner $corner"
    foreach command {{report_clock_skew -setup} {report_clock_skew -hold} report_clock_latency} {
      with_output_to_variable text [concat $command $options -digits 1]
      puts $handle $text
    }
  }
  close $handle
}

# Wire length by layer, and the markers that detailed routing left in its
# report. A missing report fails the stage.
proc report_routing {stage} {
  set drc $::report_dir/${stage}_drc.rpt
  if {![file exists $drc]} { error "$stage: detailed routing wrote no report $drc" }
  set handle [open $drc]
  set markers [regexp -all -line {^violation type} [read $handle]]
  close $handle
  with_output_to_variable text {report_wire_length -summary}
  set handle [open $::report_dir/${stage}_wire.rpt w]
  puts $handle "router_violations $markers"
  puts $handle $text
  close $handle
  puts "[file tail $::build_dir] $stage: $markers routing violations"
}

# PARASITICS
# Routed stages are timed on extracted wires, earlier ones on estimates.
# The extraction reaches the timer through the stage's SPEF, which is
# written once after the stage and kept as a hand-off view.
proc set_parasitics {stage} {
  if {![routed]} {
    estimate_parasitics -placement
    return
  }
  set spef $::build_dir/$stage.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $::build_dir/$stage.odb]} {
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $spef
  }
  read_spef $spef
}

proc routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { return 1 }
  }
  return 0
}
