# Shared set-up of every layout stage. The make flow sets LEVEL, BUILD_DIR
# and THREADS, and runs the stage scripts from the repository root.

source flow/lib/platform.tcl
source flow/lib/scan.tcl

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
# from its own level's build folder.
proc read_views {{corner SS}} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs { read_lef $lef }
  foreach macro $::macros { read_lef [macro_lef $macro] }
  foreach block $::blocks { read_lef [file dirname $::build_dir]/$block/views/$block.lef }
  foreach lib [kit_libs $corner] { read_liberty $lib }
  foreach macro $::macros { read_liberty [macro_lib $macro] }
  foreach block $::blocks { read_liberty [block_lib $block $corner] }
}

proc block_lib {block corner} {
  return [file dirname $::build_dir]/$block/views/${block}_[string tolower $corner].lib
}

# CONSTRAINTS AND WIRES
# The flow times mission mode at the slow corner.
proc read_constraints {} {
  set ::env(SDC_MODE) func
  read_sdc constraints/$::level.sdc
  source $::rc_file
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

proc open_stage {stage} {
  read_views
  read_db $::build_dir/$stage.odb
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
# Standard cells, macros (kit SRAMs) and hardened blocks, in um2.
proc cell_area {{kind cells}} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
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
  report_checks -path_delay max -group_path_count 20 -format full -fields {slew cap fanout} -digits 1 > $dir/${stage}_paths.rpt
  report_checks -path_delay min -group_path_count 5 -digits 1 > $dir/${stage}_hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/${stage}_drv.rpt
  puts "[file tail $::build_dir] $stage: [string trim [read [open $dir/${stage}_slack.rpt]]]"
}
