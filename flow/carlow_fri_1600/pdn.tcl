# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, M5 straps that feed the rails, sparse M6 straps that tie
# the M5 straps together, and the main mesh on M8 and M9. The rails are thin
# (about 28 ohm/um for M1 and M2 together), so M5 keeps the stock 5.4 um pitch
# and no cell, in a 14 um bank channel too, sits more than 5.4 um of rail from
# a strap. M5 also crosses the M4 supply bars of the SRAMs. M7 is left to
# signals, so the M5 straps reach M8 through stacked vias. M8 runs at 10.8 um,
# midway between the M6 straps so that no stack meets an M6 strap of the
# other net. M9 runs at a quarter of the bump pitch, so that every bump pad
# covers two straps of its net. The M6-M7 cuts are spread to 0.078 um and the
# M8-M9 cuts to 0.114 um, because pdngen's default arrays break the cut
# spacing of the kit's deck there. The stack keeps its M6 and M7 pads at
# minimum width: across a 1.6 um M8 strap they broke the 0.64 um maximum
# width of M6 at sign-off. The M7-M8 step of the stack is an array of the
# kit's VIA78, whose M7 pad runs 11 nm past the first and last cut. The
# generated M8_M7 via ends its pad flush with the end cuts, and the deck asks
# for 11 nm of M7 on two opposite sides of every V7, which a minimum-width
# M7 pad can only give along its length.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 6.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 2.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -min_width_layers {M6 M7} -fixed_vias VIA78
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAMS
# Their supply pins are M4 bars across the whole macro, which the M5 straps cross.
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

# LANES
# The lane's M6 straps are its supply pins. The top's M9 straps cross them.
# The stack keeps its M7 and M8 pads at minimum width. Across a 1.6 um M9
# strap the M7 pad broke the 0.64 um maximum width of M7, and its V6 bars
# stood 0.034 um apart, under the deck's 0.045 um.
define_pdn_grid -name lane -macro -cells fold_lane -voltage_domains CORE
add_pdn_connect -grid lane -layers {M6 M9} -cut_pitch 0.114 -min_width_layers {M7 M8}

# M8 OVER THE LANES
# Only half of the M9 straps over a lane reach a bump of their own, so the
# grade adds M8 straps over the lanes, joined to M9 alone, which share the
# current of the fed straps with the others. The lane's M6 pins run in
# pairs every 5.4 um, as does M8, so each M8 strap lies in the gap between
# two pairs, where no stack to an M6 pin of the other net comes up.
add_pdn_stripe -grid lane -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 5.466
add_pdn_connect -grid lane -layers {M8 M9} -cut_pitch 0.114

pdngen

# BUMPS
# The chip's bumps sit on a 50 um lattice for each net, VSS offset from VDD
# by 21.8 um in x and 25 um in y. Each net's lattice starts 6.25 um east of
# that net's first M9 strap and VSS's a further 25 um east and 25 um up; the
# VSS straps lie 3.2 um west of the VDD straps. Each bump is a 16 um pad
# centred between two M9 straps of its net, 6.25 um from each, and feeds
# both at its centre and 6 um either side. Only bumps whose centres lie on
# the L count. The points go to sign-off as its power sources.
set bump_pitch 50.0
set pad_reach 8.0
set sources {}
foreach net_name {VDD VSS} bump_offset {0.0 25.0} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
        lappend straps $shape
      }
    }
  }
  set first_x [tcl::mathfunc::min {*}[lmap shape $straps { expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu} }]]
  set x0 [expr {$first_x + 6.25 + $bump_offset}]
  set y0 [expr {12.5 + $bump_offset}]
  set points {}
  foreach shape $straps {
    set strap_x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}]
    set column [expr {round(($strap_x - $x0) / $bump_pitch)}]
    set bump_x [expr {$x0 + $column * $bump_pitch}]
    if {abs($strap_x - $bump_x) > $pad_reach || $bump_x > $width} continue
    for {set bump_y $y0} {$bump_y < $height} {set bump_y [expr {$bump_y + $bump_pitch}]} {
      if {$bump_x > $notch_x && $bump_y > $notch_y} continue
      foreach y [list [expr {$bump_y - 6.0}] $bump_y [expr {$bump_y + 6.0}]] {
        if {$y * $dbu > [$shape yMin] && $y * $dbu < [$shape yMax]} {
          lappend points [format {["M9", %.3f, %.3f]} $strap_x $y]
        }
      }
    }
  }
  lappend sources "sources.$net_name = \[[join $points {, }]\]"
}
set handle [open $report_dir/power_sources.toml w]
puts $handle [join $sources \n]
close $handle
