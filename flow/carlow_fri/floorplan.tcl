# OUTLINE
# Cells of both levels come to about 14,000 um2 and the 20 macros to 25,280 um2
# (16 x 16.72 x 84 plus 4 x 16.72 x 42). At 56% utilization the L needs about
# 70,100 um2, and with the L at five sixths of its bounding box and the box at
# 336:250 that gives W = 336 um and H = 250 um. W is rounded to 0.162 um so that
# the notch edge at 2W/3 falls on the site and M1 grid, and H to 0.54 um so that
# the notch edge at H/2 falls on a row boundary. The core is inset by two rows on
# every side to keep pins and straps apart. The band between the two bank rows is
# H - 2 x 84 = 82 um high and holds the lanes.
set outline_width 336.0
set outline_height 250.0
set core_margin 0.54

set width [format %.3f [expr {round($outline_width / 0.162) * 0.162}]]
set height [format %.3f [expr {round($outline_height / 0.54) * 0.54}]]
set notch_x [format %.3f [expr {$width * 2.0 / 3.0}]]
set notch_y [format %.3f [expr {$height / 2.0}]]

set core_left $core_margin
set core_bottom $core_margin
set core_right [format %.3f [expr {$width - $core_margin}]]
set core_top [format %.3f [expr {$height - $core_margin}]]
set core_notch_x [format %.3f [expr {$notch_x - $core_margin}]]
set core_notch_y [format %.3f [expr {$notch_y - $core_margin}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height] \
  -core_area [list $core_left $core_bottom $core_right $core_bottom $core_right $core_notch_y \
                $core_notch_x $core_notch_y $core_notch_x $core_top $core_left $core_top]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# NOTCH
# The die is the L itself. The notch is also blocked on every layer so that no
# tool that works on the bounding box can use it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set notch_box [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
                 [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
odb::dbBlockage_create $block {*}$notch_box
foreach layer_name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$notch_box
}

# MACRO LOOKUP
proc find_instances {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc place_on_track {name x y orientation} {
  place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation
}

set banks [find_instances fakeram_256x128]
set inverse_memories [find_instances fakeram_256x64]
set lanes [find_instances fold_lane]
if {[llength $banks] != 16 || [llength $inverse_memories] != 4 || [llength $lanes] < 1} {
  error "floorplan: expected 16 banks, 4 inverse memories and the lanes, found [llength $banks], [llength $inverse_memories] and [llength $lanes]"
}

# BANK ROWS
# Each pair is a mirrored bank (pins east), the channel and a plain bank (pins
# west), so the bank-side registers of both banks share one channel. Pairs abut
# back to back. Slot 0 is flush with the north edge and the notch edge, slot 1
# with the south and east edges. Bank y is kept on the 0.048 um M4 pitch so that
# the pins of every bank sit on tracks.
set bank_width 16.72
set bank_height 84.0
set bank_channel 15.12
set pair_width [expr {2 * $bank_width + $bank_channel}]

set slot0_y [expr {floor(($core_top - $bank_height) / 0.048) * 0.048}]
set slot1_y [expr {ceil($core_bottom / 0.048) * 0.048}]
set slot0_x [expr {$core_notch_x - 4 * $pair_width}]
set slot1_x [expr {$core_right - 4 * $pair_width}]

for {set pair 0} {$pair < 4} {incr pair} {
  foreach slot {0 1} row_x [list $slot0_x $slot1_x] row_y [list $slot0_y $slot1_y] {
    set first [expr {8 * $slot + 2 * $pair}]
    set x [expr {$row_x + $pair * $pair_width}]
    place_on_track [lindex $banks $first] $x $row_y MY
    place_on_track [lindex $banks [expr {$first + 1}]] [expr {$x + $bank_width + $bank_channel}] $row_y R0
  }
}

# INVERSE MEMORIES
# Two tiers of a mirrored pair, slot 0 on top, back to back with bank 8 at the
# west end of the slot 1 row, so the block is as high as the bank row.
set inverse_height 42.0
set inverse_channel 10.8
set inverse_x [expr {$slot1_x - 2 * $bank_width - $inverse_channel}]
foreach tier {0 1} {
  set y [expr {$slot1_y + (1 - $tier) * $inverse_height}]
  place_on_track [lindex $inverse_memories [expr {2 * $tier}]] $inverse_x $y MY
  place_on_track [lindex $inverse_memories [expr {2 * $tier + 1}]] \
    [expr {$inverse_x + $bank_width + $inverse_channel}] $y R0
}

# LANES
# One row under the slot 0 banks, packed west from the notch edge. The strip
# left between the lanes and the slot 1 row takes the merge registers, and the
# slot 0 gather bus crosses the lanes on M7. Gaps under 14 um get no rows.
set lane_master [[$block findInst [lindex $lanes 0]] getMaster]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set lane_gap 2.16
set lane_corner_gap 2.16
set lane_top_gap 1.08

set lane_y [expr {$slot0_y - $lane_top_gap - $lane_height}]
set lane_index 0
foreach lane $lanes {
  set x [expr {$core_notch_x - $lane_corner_gap - ($lane_index + 1) * $lane_width - $lane_index * $lane_gap}]
  if {$x < $core_left + 14.0} {
    error "floorplan: [llength $lanes] lanes of $lane_width um do not fit the band, widen the outline"
  }
  if {$lane_y < $slot1_y + $bank_height + 5.0} {
    error "floorplan: lanes of $lane_height um do not fit the band, raise the outline"
  }
  place_on_track $lane $x $lane_y R0
  incr lane_index
}

# ROWS AND TAPS
# The halo keeps 14 um of rows in a 15.12 um bank channel.
set macro_halo 0.54
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width 8.0

# PINS
# West edge, south to north: scan_en and the scan inputs, the inbound stream
# with clk and rst_n at mid-height, then the scan outputs. South edge, west to
# east, between the west corner and the inverse memories: status_error and the
# outbound stream with its control in the middle of the data.
proc ports_by_index {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc place_pin_column {names layer edge start step} {
  set position $start
  foreach name $names {
    if {$edge eq "west"} {
      place_pin -pin_name $name -layer $layer -location [list 0 [format %.3f $position]] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list [format %.3f $position] 0] -force_to_die_boundary
    }
    set position [expr {$position + $step}]
  }
}

set west_step 0.864
set inbound_low [concat [ports_by_index {in_data[*]}]]
set inbound [concat [lrange $inbound_low 0 63] in_valid in_ready rst_n clk in_last [lrange $inbound_low 64 end]]
set inbound_start [expr {$notch_y - 67 * $west_step}]
set scan_inputs [concat scan_en [ports_by_index {scan_in[*]}]]
set scan_outputs [ports_by_index {scan_out[*]}]
place_pin_column $scan_inputs M4 west [expr {$inbound_start - [llength $scan_inputs] * $west_step}] $west_step
place_pin_column $inbound M4 west $inbound_start $west_step
place_pin_column $scan_outputs M4 west [expr {$inbound_start + [llength $inbound] * $west_step}] $west_step

set south_step 0.672
set outbound_data [ports_by_index {out_data[*]}]
set outbound [concat status_error [lrange $outbound_data 0 63] out_valid out_ready out_last [lrange $outbound_data 64 end]]
set outbound_start [expr {($core_left + $inverse_x - [llength $outbound] * $south_step) / 2.0}]
place_pin_column $outbound M5 south $outbound_start $south_step
