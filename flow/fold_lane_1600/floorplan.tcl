# OUTLINE
# The grade keeps the released lane's 86.4 um square core, because the
# top's frozen outline stacks a lane, the strip and both bank rows in its
# height. The scan netlist fills it to about 63%. The core keeps a margin
# of four rows to the die edge for the pins.
set row_height 0.27
set site_width 0.054
set margin [expr {4 * $row_height}]
set width 86.4
set height 86.4
puts [format "fold_lane core utilization %.3f" [expr {[cell_area] / ($width * $height)}]]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $tracks_file
puts [format "fold_lane core %.2f x %.2f um, die %.2f x %.2f um" $width $height $die_width $die_height]

# TAPS
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# PINS
# The grade keeps every pin of the released lane where it was: the gather
# bus, clock, reset and scan inputs on the west edge facing the merge
# register, the results and scan outputs east. The top's merge column was
# drawn round them. With the pins placed afresh for the grade's netlist,
# the top's global route ended 2,660 tracks over at the column's mouth and
# detailed routing left 36 markers there.
source flow/fold_lane_1600/pins.tcl
