# Block views: the abstract and one timing view per session and corner.
# With several corners loaded the fast view takes the slow clock-to-output,
# so each corner gets a session of its own. The constraints leave out the
# driving cells, which would count the clock port's buffer into every arc.
source flow/lib/common.tcl

set corner $::env(CORNER)
set stage $::env(VIEW_STAGE)
set ::env(SDC_DRIVERS) 0

open_stage $stage $corner
set_parasitics $stage

set view_dir $build_dir/views
if {[info exists ::env(VIEW_DIR)]} { set view_dir $::env(VIEW_DIR) }
file mkdir $view_dir
set lib $view_dir/${design}_[string tolower $corner].lib
write_timing_model -library_name ${design}_$corner $lib

# The kit's SRAMs have a typical view only, which serves every corner with
# the constraints' derate, so any arc through them is an estimate.
if {[llength $macros]} {
  set handle [open $lib]
  set text [read $handle]
  close $handle
  set note "Arcs through the SRAM macros ([join $macros {, }]) are estimates,\
    from their typical-only view at every corner, derated by 10% each way."
  if {![regsub {\n  comment : "";\n} $text "\n  comment : \"$note\";\n" text]} {
    error "views: no comment line in $lib"
  }
  set handle [open $lib w]
  puts -nonewline $handle $text
  close $handle
}

# The abstract states that the block may be mirrored, as the top places it.
if {$corner eq "SS"} {
  set lef $view_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set handle [open $lef]
  set text [read $handle]
  close $handle
  if {![regsub {\n  CLASS BLOCK ;\n} $text "\n  CLASS BLOCK ;\n  SYMMETRY X Y ;\n" text]} {
    error "views: no CLASS BLOCK line in $lef"
  }

  # A block drawn as an L is obstructed only over the L, in horizontal slabs,
  # so that a neighbour can be placed in the notch of its bounding box.
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set points [[[ord::get_db_block] getDieAreaPolygon] getPoints]
  set die [[ord::get_db_block] getDieArea]
  if {[llength [lsort -unique $points]] > 4} {
    set ys [lsort -integer -unique [lmap point $points {lindex $point 1}]]
    set slabs {}
    foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
      set middle [expr {($bottom + $top) / 2.0}]
      set crossings {}
      foreach from $points to [concat [lrange $points 1 end] [list [lindex $points 0]]] {
        lassign $from x0 y0
        lassign $to x1 y1
        if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} { lappend crossings $x0 }
      }
      foreach {left right} [lsort -integer $crossings] {
        lappend slabs [format "     RECT  %g %g %g %g ;" [expr {$left / double($dbu)}] [expr {$bottom / double($dbu)}] \
                         [expr {$right / double($dbu)}] [expr {$top / double($dbu)}]]
      }
    }
    set box [format "     RECT  %g %g %g %g ;" [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
               [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    set count [regsub -all -line "^[regsub -all {[.]} $box {\\.}]\$" $text [join $slabs \n] text]
    if {!$count} { error "views: no obstruction over the bounding box in $lef" }
    puts "views: obstructions over the L in $count layers, [llength $slabs] slabs each"
  }

  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle
}
