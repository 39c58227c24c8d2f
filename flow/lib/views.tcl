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

file mkdir $build_dir/views
write_timing_model -library_name ${design}_$corner [block_lib $design $corner]

# The abstract states that the block may be mirrored. Without SYMMETRY,
# KLayout's DEF reader placed a mirrored copy one block width west of its
# place in the merged GDS.
if {$corner eq "SS"} {
  set lef $build_dir/views/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set handle [open $lef]
  set text [read $handle]
  close $handle
  if {![regsub {\n  CLASS BLOCK ;\n} $text "\n  CLASS BLOCK ;\n  SYMMETRY X Y ;\n" text]} {
    error "views: no CLASS BLOCK line in $lef"
  }
  set handle [open $lef w]
  puts -nonewline $handle $text
  close $handle
}
