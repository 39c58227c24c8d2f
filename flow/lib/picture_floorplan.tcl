if {[catch {
  foreach lef $::env(LEFS) { read_lef $lef }
  read_def $::env(DEF)
  set block [ord::get_db_block]

  set width 900
  if {[info exists ::env(WIDTH)]} { set width $::env(WIDTH) }
  set text_size [expr {max(5, $width / 128)}]

  proc label_box {box text color} {
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    add_label -position [list $x $y] -anchor center -color $color -size $::text_size $text
  }

  # GRID AND ROUTING
  # Every layer is hidden, which takes out the grid, the supply rails and
  # the signal wires together.
  gui::set_display_controls "Layers/*" visible false

  # The viewer draws a block as a placement blockage too, which would hatch
  # every macro like the notch.
  gui::set_display_controls "Blockages/*" visible false

  # CELLS
  # A cell is under a pixel high at this scale, and the viewer leaves it
  # out unless the detailed view is on.
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Instances/Physical/*" visible false

  # BLOCKS AND BLOCKAGES
  # A block in a generate loop is named by its kind and index (bank 3,
  # lane 0), any other by its instance name.
  gui::set_display_controls "Misc/Instances/Names" visible false
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {g_\w+\[(\d+)\]\.u_([a-z]+)} $name -> index kind]} {
      set name "$kind $index"
    }
    label_box [$inst getBBox] $name white
  }

  foreach blockage [$block getBlockages] {
    label_box [$blockage getBBox] "placement blockage" gray
  }

  # HIGHLIGHT
  # Instances in the first highlight colour, nets in the second, and an
  # optional window in um in place of the die.
  if {[info exists ::env(HIGHLIGHT)]} {
    foreach pattern $::env(HIGHLIGHT) {
      if {[select -type Inst -name $pattern -highlight 0] == 0} {
        puts "picture: no instance matches $pattern"
      }
    }
  }
  if {[info exists ::env(HIGHLIGHT_NETS)]} {
    foreach pattern $::env(HIGHLIGHT_NETS) {
      if {[select -type Net -name $pattern -highlight 1] == 0} {
        puts "picture: no net matches $pattern"
      }
    }
  }
  set area [ord::get_die_area]
  if {[info exists ::env(WINDOW)]} { set area $::env(WINDOW) }

  save_image -area $area -width $width $::env(IMAGE)
} error]} {
  # In -gui mode an error would leave the window open and the command would
  # never return, so every error ends the run here. That mode drops the exit
  # code, so the caller checks that the image was written.
  puts stderr $error
  exit 1
}
exit
