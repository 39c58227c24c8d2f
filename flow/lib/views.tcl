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
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views/$design.lef
}
