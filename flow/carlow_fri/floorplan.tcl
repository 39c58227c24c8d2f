# MACROS AND LANES
proc instances_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

set banks [instances_of fakeram_256x128]
set inverse_memories [instances_of fakeram_256x64]
set lanes [instances_of fold_lane]
if {[llength $banks] != 16 || [llength $inverse_memories] != 4 || [llength $lanes] < 1} {
  error "floorplan: found [llength $banks] banks, [llength $inverse_memories] inverse memories and [llength $lanes] lanes"
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set lane_master [[$block findInst [lindex $lanes 0]] getMaster]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]

# The lane's own floorplan stage reports its cell area after the scan swap.
proc lane_cell_area {} {
  set file [file dirname $::build_dir]/fold_lane/reports/floorplan_area.rpt
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {cell_area_um2 ([0-9.]+)} $text -> area]} {
    error "floorplan: no cell_area_um2 in $file"
  }
  return $area
}

# SIZES
# A bank pair is a mirrored bank, the channel and a plain bank, 48.56 um in
# all, so a row of eight banks is 194.24 um by 84 um. The channel keeps 14 um
# of rows for the bank-side registers of both banks (about 530 flops).
set bank_width 16.72
set bank_height 84.0
set bank_channel 15.12
set pair_width [expr {2 * $bank_width + $bank_channel}]
set row_width [expr {4 * $pair_width}]
set inverse_height 42.0
set inverse_channel 10.8

# Lanes stand in mirrored pairs whose gather pins face a merge column between
# them, so every merge register bit runs straight across to both lanes. The
# column carries the 1,024 gather bits of each bank row, slot 0 down from the
# top and slot 1 up from the bottom, about 1,100 wires across any cut beside
# the pin access of 1,242 merge flops. At 40.5 um it has about 2,600 vertical
# tracks on M3, M5 and M7, of which global routing keeps a quarter back.
# Slot 1's bits reach the column through a strip under the lanes, because
# over the slot 1 banks only M6 runs east-west. At the west edge of the slot 1
# row about 2,200 nets cross west, against about 1,100 M6 tracks over the
# bank and 48 tracks a micron in the strip, so the strip is 32.4 um. At
# 16.2 um global routing overflowed there by 931 tracks. With more than one
# pair the strip also carries the 1,242 merge register bits to the other
# columns, so it grows by 18.36 um. The channel east of the lane at the inner
# corner takes that lane's results, and the west strip keeps rows beside the
# west pins for the inbound registers.
set merge_column 40.5
set lane_channel 10.8
set west_strip 10.8
set lane_gap 1.08
set pair_gap 10.8
set pairs [expr {([llength $lanes] + 1) / 2}]
set merge_strip [expr {$pairs > 1 ? 50.76 : 32.4}]
set lane_row_width [expr {[llength $lanes] * $lane_width + $pairs * $merge_column + ($pairs - 1) * $pair_gap}]

# OUTLINE
# Utilization counts the cells of both levels and all macros over the L and
# starts at 56%. The L is five sixths of its bounding box, which keeps the
# planning aspect of 336 x 250 um, so 70,000 um2 of L gives 336 x 250 um. The
# band between the bank rows must also hold a lane and the west leg (2W/3)
# the lane row, which can make the box larger than the target asks. W is
# rounded up to 0.162 um so that 2W/3 falls on the site and M1 grid, H to
# 0.54 um so that H/2 falls on a row boundary. The core is inset by two rows.
set utilization 0.56
set core_margin 0.54
set used_area [expr {[cell_area] + [cell_area macros] + [llength $lanes] * [lane_cell_area]}]
set box_area [expr {$used_area / $utilization * 6.0 / 5.0}]
set fit_width [expr {1.5 * (2 * $core_margin + $west_strip + $lane_row_width + $lane_channel)}]
set fit_height [expr {2 * $core_margin + 2 * $bank_height + $lane_gap + $lane_height + $merge_strip}]
set width [expr {max(sqrt($box_area * 336.0 / 250.0), $fit_width)}]
set height [expr {max($box_area / $width, $fit_height)}]
set width [format %.3f [expr {ceil($width / 0.162 - 1e-6) * 0.162}]]
set height [format %.3f [expr {ceil($height / 0.54 - 1e-6) * 0.54}]]
puts [format "carlow_fri outline asked for: %.3f x %.3f um at 56%%, %.3f x %.3f um to fit the rows, lanes and strip" \
        [expr {sqrt($box_area * 336.0 / 250.0)}] [expr {$box_area / sqrt($box_area * 336.0 / 250.0)}] $fit_width $fit_height]

# FROZEN OUTLINE
# The outline is frozen with the RTL. A netlist that needs a larger box
# stops here rather than moving the pins and the macros.
set frozen_width 360.450
set frozen_height 291.600
if {$width > $frozen_width || $height > $frozen_height} {
  error "floorplan: the netlist needs $width x $height um, beyond the frozen outline $frozen_width x $frozen_height um"
}
set width $frozen_width
set height $frozen_height
set notch_x [format %.3f [expr {$width * 2.0 / 3.0}]]
set notch_y [format %.3f [expr {$height / 2.0}]]

set core_left $core_margin
set core_bottom $core_margin
set core_right [format %.3f [expr {$width - $core_margin}]]
set core_top [format %.3f [expr {$height - $core_margin}]]
set core_notch_x [format %.3f [expr {$notch_x - $core_margin}]]
set core_notch_y [format %.3f [expr {$notch_y - $core_margin}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height] \
  -core_area [list $core_left $core_bottom $core_right $core_bottom $core_right $core_notch_y \
                $core_notch_x $core_notch_y $core_notch_x $core_top $core_left $core_top]
source $tracks_file

set l_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) - ($core_right - $core_notch_x) * ($core_top - $core_notch_y)}]
puts [format "carlow_fri outline %.3f x %.3f um, notch %.3f x %.3f um, core L %.0f um2, utilization %.3f (cells and macros %.0f um2)" \
        $width $height [expr {$width - $notch_x}] [expr {$height - $notch_y}] $l_area [expr {$used_area / $l_area}] $used_area]

# NOTCH
# The die is the L itself. The notch is also blocked on every layer, so that
# no tool that works on the bounding box can use it.
set tech [ord::get_db_tech]
set notch_box [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
                 [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
odb::dbBlockage_create $block {*}$notch_box
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$notch_box
}

# BANK ROWS
# Pairs abut back to back. Slot 0 is flush with the north edge and the notch
# edge, slot 1 with the south and east edges. Bank y stays on the 0.048 um M4
# pitch so that the pins of every bank, mirrored or not, sit on tracks.
proc place_on_track {name x y orientation} {
  place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation
}

set slot0_y [expr {floor(($core_top - $bank_height) / 0.048) * 0.048}]
set slot1_y [expr {ceil($core_bottom / 0.048) * 0.048}]
set slot0_x [expr {$core_notch_x - $row_width}]
set slot1_x [expr {$core_right - $row_width}]

for {set pair 0} {$pair < 4} {incr pair} {
  foreach slot {0 1} row_x [list $slot0_x $slot1_x] row_y [list $slot0_y $slot1_y] {
    set first [expr {8 * $slot + 2 * $pair}]
    set x [expr {$row_x + $pair * $pair_width}]
    place_on_track [lindex $banks $first] $x $row_y MY
    place_on_track [lindex $banks [expr {$first + 1}]] [expr {$x + $bank_width + $bank_channel}] $row_y R0
  }
}

# INVERSE MEMORIES
# Two tiers of a mirrored pair, slot 0 on top, in the south-west corner under
# the mirrored lane and as high as the slot 1 row. This keeps the ground under
# the merge column free for the slot 1 gather bus.
# The upper tier stands 0.576 um clear of the lower one. Its read data pins
# lie 0.024 um above its lower edge, and abutted, their M4 wires broke the
# spacing to the lower memory's obstruction.
set inverse_x $core_left
set inverse_gap 0.576
foreach tier {0 1} {
  set y [expr {$slot1_y + (1 - $tier) * ($inverse_height + $inverse_gap)}]
  place_on_track [lindex $inverse_memories [expr {2 * $tier}]] $inverse_x $y MY
  place_on_track [lindex $inverse_memories [expr {2 * $tier + 1}]] \
    [expr {$inverse_x + $bank_width + $inverse_channel}] $y R0
}
set inverse_east [expr {$inverse_x + 2 * $bank_width + $inverse_channel}]

# LANES
# One row under the slot 0 banks, from the inner corner west: a plain lane,
# the merge column, a mirrored lane, then the next pair.
set lane_y [expr {$slot0_y - $lane_gap - $lane_height}]
set pair_east [expr {$core_notch_x - $lane_channel}]
set index 0
foreach lane $lanes {
  if {$index % 2 == 0} {
    place_on_track $lane [expr {$pair_east - $lane_width}] $lane_y R0
  } else {
    place_on_track $lane [expr {$pair_east - 2 * $lane_width - $merge_column}] $lane_y MY
    set pair_east [expr {$pair_east - 2 * $lane_width - $merge_column - $pair_gap}]
  }
  incr index
}

# MERGE COLUMN MOUTH
# Slot 1's gather bus turns from the strip into the foot of each merge
# column, where global routing is fullest. A soft blockage over the strip
# there keeps the placer's cells, and their pin access, out of the turn.
set column_east [expr {$core_notch_x - $lane_channel - $lane_width}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  set column_west [expr {$column_east - $merge_column}]
  create_blockage -soft -region [list [expr {$column_west - $lane_channel}] [expr {$slot1_y + $bank_height}] \
    [expr {$column_east + $lane_channel}] $lane_y]
  set column_east [expr {$column_west - 2 * $lane_width - $pair_gap}]
}

# ROWS AND TAPS
# The halo keeps 14 um of rows in a bank channel. Row pieces under 8 um, in
# the gaps around the lanes, are dropped.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 0.54 -halo_width_y 0.54 -row_min_width 8.0

# PINS
# West edge, south to north: scan_en and the scan inputs, the inbound stream
# with clk and rst_n at mid-height, then the scan outputs. South edge, centred
# between the inverse memories and the slot 1 row: status_error and the
# outbound stream with its control in the middle of the data, where out_ready
# reaches every outbound register in the least wire. A west pin takes 18 M4
# tracks (0.864 um), so with two lanes the 198 west pins span 171 um. A south
# pin takes 14 M5 tracks (0.672 um), so the 132 south pins span 89 um.
proc ports_by_index {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
}

proc place_pin_column {names layer edge start step} {
  set position $start
  foreach name $names {
    if {$edge eq "west"} {
      set location [list 0 [format %.3f $position]]
    } else {
      set location [list [format %.3f $position] 0]
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set west_step 0.864
set inbound_data [ports_by_index {in_data[*]}]
set inbound [concat [lrange $inbound_data 0 63] in_valid in_ready rst_n clk in_last [lrange $inbound_data 64 end]]
set inbound_start [expr {$notch_y - [lsearch $inbound clk] * $west_step}]
set scan_inputs [concat scan_en [ports_by_index {scan_in[*]}]]
set scan_outputs [ports_by_index {scan_out[*]}]
place_pin_column $scan_inputs M4 west [expr {$inbound_start - [llength $scan_inputs] * $west_step}] $west_step
place_pin_column $inbound M4 west $inbound_start $west_step
place_pin_column $scan_outputs M4 west [expr {$inbound_start + [llength $inbound] * $west_step}] $west_step

set south_step 0.672
set outbound_data [ports_by_index {out_data[*]}]
set outbound [concat status_error [lrange $outbound_data 0 63] out_valid out_ready out_last [lrange $outbound_data 64 end]]
set outbound_start [expr {($inverse_east + $slot1_x - [llength $outbound] * $south_step) / 2.0}]
place_pin_column $outbound M5 south $outbound_start $south_step
