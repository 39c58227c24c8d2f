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
set inverse_width 16.72
set inverse_height 42.0
set inverse_channel 10.8
set inverse_pair_width [expr {2 * $inverse_width + $inverse_channel}]

# Both bank rows stand in the west leg, slot 0 on top of slot 1, and every
# slot 0 bank sits straight above the slot 1 bank whose data shares its
# gather bits. The lanes stand along the south edge, in mirrored pairs whose
# gather pins face a merge column between them, and the strip between the
# lanes and the slot 1 row carries the gather buses east-west into the top
# of the column. Over the banks only M6 runs east-west and no top wire can
# cross a lane, so the strip is the only other way across. At 2.7 um global
# routing found 3,140 nets crossing into the column's mouth against 2,340
# tracks, at 15.12 um it left 8% of the die over what detailed routing can
# fill, and at 20 um it routes. The column is centred under the third
# pair's channel and keeps 40.5 um for the 1,243 merge flops and their pin
# access. Each lane's results leave its outer edge: lane 0's into the east
# leg, lane 1's into the channel along the west edge. The rows stand
# 0.576 um apart, because the slot 0 banks' lowest read data pins lie
# 0.048 um above their lower edge and the M4 wires broke the spacing to an
# abutted bank.
set merge_column 40.5
set lane_channel 10.8
set west_strip 9.72
set row_gap 0.576
set lane_gap 20.0
set pair_gap 10.8
set pairs [expr {([llength $lanes] + 1) / 2}]
set lane_row_width [expr {[llength $lanes] * $lane_width + $pairs * $merge_column + ($pairs - 1) * $pair_gap}]

# OUTLINE
# Utilization counts the cells of both levels and all macros over the core
# L, and starts at 56%. H is the sum of the margins, a lane, the strip above
# it and the two bank rows, rounded up to 0.54 um so that H/2 falls on a row
# boundary. W then gives the core L its 56%, or more where the west leg
# (2W/3) must hold the bank rows and the west strip, rounded up to 0.162 um
# so that 2W/3 falls on the site and M1 grid. The core is inset by two rows.
set utilization 0.56
set core_margin 0.54
set used_area [expr {[cell_area] + [cell_area macros] + [llength $lanes] * [lane_cell_area]}]
set core_area [expr {$used_area / $utilization}]
set height [expr {2 * $core_margin + $lane_height + $lane_gap + 2 * $bank_height + $row_gap}]
set height [format %.3f [expr {ceil($height / 0.54 - 1e-6) * 0.54}]]
set width [expr {($core_area + 2 * $core_margin * ($height - 2 * $core_margin)) / (5.0 * $height / 6.0 - 2 * $core_margin)}]
set fit_width [expr {1.5 * (2 * $core_margin + $west_strip + $row_width)}]
puts [format "carlow_fri outline asked for: %.3f x %.3f um at 56%%, %.3f um wide to fit the rows in the west leg" \
        $width $height $fit_width]
set width [expr {max($width, $fit_width)}]
set width [format %.3f [expr {ceil($width / 0.162 - 1e-6) * 0.162}]]

# FROZEN OUTLINE
# The outline is frozen with the RTL. A netlist that needs a larger box
# stops here rather than moving the pins and the macros.
set frozen_width 307.638
set frozen_height 278.640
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
# Pairs abut back to back, and both rows start east of the west strip. Slot
# 0 is flush with the north edge. Bank y stays on the 0.048 um M4 pitch
# so that the pins of every bank, mirrored or not, sit on tracks.
proc place_on_track {name x y orientation} {
  place_macro -macro_name $name -location [list [format %.3f $x] [format %.3f $y]] -orientation $orientation
}

set slot0_y [expr {floor(($core_top - $bank_height) / 0.048) * 0.048}]
set slot1_y [expr {$slot0_y - $bank_height - $row_gap}]
set row_x [expr {$core_left + $west_strip}]
if {$row_x + $row_width > $core_notch_x} {
  error "floorplan: the bank rows end at [expr {$row_x + $row_width}] um, beyond the notch at $core_notch_x um"
}

for {set pair 0} {$pair < 4} {incr pair} {
  foreach slot {0 1} row_y [list $slot0_y $slot1_y] {
    set first [expr {8 * $slot + 2 * $pair}]
    set x [expr {$row_x + $pair * $pair_width}]
    place_on_track [lindex $banks $first] $x $row_y MY
    place_on_track [lindex $banks [expr {$first + 1}]] [expr {$x + $bank_width + $bank_channel}] $row_y R0
  }
}

# LANES
# One row along the south edge, from the west channel east: a mirrored lane,
# the merge column, a plain lane, then the next pair. The first column is
# centred under the third pair's channel, which sets the west channel. Lane
# y is on both the M4 and the M6 pitch, so that the lane's pins sit on the
# top's tracks. The strip above the lanes takes the rest of the height.
set lane_y [expr {ceil($core_bottom / 0.192) * 0.192}]
if {$lane_y + $lane_height + $lane_gap > $slot1_y} {
  error "floorplan: the lanes reach [expr {$lane_y + $lane_height}] um, too close to the slot 1 row at $slot1_y um"
}
set column_centre [expr {$row_x + 2 * $pair_width + $bank_width + $bank_channel / 2.0}]
set pair_west [expr {round(($column_centre - $merge_column / 2.0 - $lane_width) / 0.054) * 0.054}]
if {$pair_west < $core_left + $lane_channel} {
  error "floorplan: the west channel at $pair_west um is narrower than $lane_channel um"
}
set lane_row_east [expr {$pair_west + $lane_row_width}]
set column_west [expr {$pair_west + $lane_width}]
for {set pair 0} {$pair < $pairs} {incr pair} {
  set mirrored [lindex $lanes [expr {2 * $pair + 1}]]
  if {$mirrored ne ""} {
    place_on_track $mirrored $pair_west $lane_y MY
  }
  place_on_track [lindex $lanes [expr {2 * $pair}]] [expr {$pair_west + $lane_width + $merge_column}] $lane_y R0
  set pair_west [expr {$pair_west + 2 * $lane_width + $merge_column + $pair_gap}]
}

# INVERSE MEMORIES
# Two tiers of a mirrored pair in the east leg, flush with its east edge and
# with the notch, slot 0's pair on top. The upper tier stands 0.576 um clear
# of the lower one, because its read data pins lie 0.024 um above its lower
# edge and their M4 wires broke the spacing to an abutted memory. West of and
# below them the east leg keeps the drain and outbound registers beside the
# south pins.
set inverse_x [expr {$core_right - $inverse_pair_width}]
set inverse_gap 0.576
set inverse_top [expr {floor(($core_notch_y - $inverse_height) / 0.048) * 0.048}]
if {$inverse_x < $lane_row_east + $lane_channel} {
  error "floorplan: the inverse memories at x $inverse_x um leave less than $lane_channel um east of the lanes at $lane_row_east um"
}
foreach tier {0 1} {
  set y [expr {$inverse_top - $tier * ($inverse_height + $inverse_gap)}]
  place_on_track [lindex $inverse_memories [expr {2 * $tier}]] $inverse_x $y MY
  place_on_track [lindex $inverse_memories [expr {2 * $tier + 1}]] \
    [expr {$inverse_x + $inverse_width + $inverse_channel}] $y R0
}
set inverse_bottom [expr {$inverse_top - $inverse_height - $inverse_gap}]

# REGIONS
# Global placement keeps each unit below in its box, and the place stage
# drops the regions once it has run. Left free, the placer filled the merge
# column with the drain's buffer, the sequencer and the scatter queue, and
# global routing then found about 2,800 nets crossing into the column
# against 1,800 tracks. The merge register has the column to itself, the
# drain and the outbound port stay under the inverse memories beside their
# pins, and the parser stays in the west strip beside its pins.
proc place_in_region {name type boxes insts} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType $type
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $::dbu)} }]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts "floorplan: [llength $insts] cells in region $name"
}

proc cells_matching {pattern} {
  return [lmap inst [$::block getInsts] { if {[regexp $pattern [$inst getName]]} { set inst } else continue }]
}

# The merge flops drive the lanes through inverters, because the scan flop
# has only QN, so the cells that drive the lanes' gather pins join them.
proc lane_input_drivers {} {
  set drivers {}
  foreach lane $::lanes {
    foreach iterm [[$::block findInst $lane] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![string match gather_* [[$iterm getMTerm] getName]]} continue
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && ![[[$driver getInst] getMaster] isBlock]} {
          lappend drivers [$driver getInst]
        }
      }
    }
  }
  return [lsort -unique $drivers]
}

place_in_region merge_region EXCLUSIVE [list [list $column_west $core_bottom [expr {$column_west + $merge_column}] [expr {$lane_y + $lane_height}]]] \
  [lsort -unique [concat [cells_matching {^u_crossbar\.(gather_|u_merge_gate)}] [lane_input_drivers]]]
place_in_region drain_region INCLUSIVE [list [list [expr {$lane_row_east + $core_margin}] $core_bottom $core_right $inverse_bottom]] \
  [cells_matching {^u_(drain|outbound)\.}]
place_in_region parser_region INCLUSIVE [list [list $core_left $core_bottom $row_x $core_top]] \
  [cells_matching {^u_parser\.}]

# ROWS AND TAPS
# The halo keeps 14 um of rows in a bank channel. Row pieces under 8 um, in
# the gaps around the lanes, are dropped.
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 0.54 -halo_width_y 0.54 -row_min_width 8.0

# PINS
# West edge, south to north: scan_en and the scan inputs beside the west
# channel, the inbound stream with clk and rst_n beside the bank rows, where
# the west strip holds the inbound registers, then the scan outputs. South
# edge, centred between the lanes and the east edge: status_error and the
# outbound stream with its control in the middle of the data, where
# out_ready reaches every outbound register in the least wire. A west pin
# takes 18 M4 tracks (0.864 um) and a south pin 10 M5 tracks (0.48 um), so
# that the 132 south pins fit beside the lanes.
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
set inbound_start [expr {ceil($slot1_y / $west_step) * $west_step}]
set scan_inputs [concat scan_en [ports_by_index {scan_in[*]}]]
set scan_outputs [ports_by_index {scan_out[*]}]
place_pin_column $scan_inputs M4 west [expr {$inbound_start - [llength $scan_inputs] * $west_step}] $west_step
place_pin_column $inbound M4 west $inbound_start $west_step
place_pin_column $scan_outputs M4 west [expr {$inbound_start + [llength $inbound] * $west_step}] $west_step

set south_step 0.48
set outbound_data [ports_by_index {out_data[*]}]
set outbound [concat status_error [lrange $outbound_data 0 63] out_valid out_ready out_last [lrange $outbound_data 64 end]]
set outbound_start [expr {($lane_row_east + $core_right - [llength $outbound] * $south_step) / 2.0}]
if {$outbound_start < $lane_row_east} {
  error "floorplan: the south pins start at $outbound_start um, under the lanes that end at $lane_row_east um"
}
place_pin_column $outbound M5 south $outbound_start $south_step
