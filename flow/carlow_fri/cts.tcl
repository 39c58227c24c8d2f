# SRAM CLOCK GATES
# Each SRAM must be clocked a set time ahead of its registers, which the tree
# builder gives no control of. Its clock gate is taken off the clock net here
# and hung on the register tree once that is built.
set block [ord::get_db_block]
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macros} continue
  set gate [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    error "cts: [$inst getName] is clocked through [$gate getName], not a clock gate"
  }
  lappend sram_gates [list $gate $inst]
}
foreach pair $sram_gates {
  [[lindex $pair 0] findITerm CLK] disconnect
}
puts "cts: [llength $sram_gates] SRAM clock gates taken off the tree"

# CLOCK TREE
# LVT buffers, like the registers. The lanes are balanced against the
# insertion delay of their timing views.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L -max_skew 25 -max_slew 60
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock arrival at a pin, midway between early and late, in ps.
proc clock_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "cts: no rising clock arrival at [get_full_name $pin] at $corner"
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins { set sum [expr {$sum + [clock_arrival $pin $corner]}] }
  return [expr {$sum / [llength $pins]}]
}

# Ungated clock nets, from the port through the tree's buffers down to the
# first clock gates, each with its driver's clock arrival at SS.
proc ungated_nets {} {
  set block [ord::get_db_block]
  set found {}
  set queue [list [$block findNet clk]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set time 0.0
    } else {
      set time [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] ss]
    }
    dict set found [$net getName] $time
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Distance in um from an instance to the nearest pin of a net.
proc net_distance {net inst} {
  lassign [$inst getLocation] x y
  set distance 1e18
  foreach term [$net getITerms] {
    if {[$term getInst] eq $inst} continue
    lassign [[$term getInst] getLocation] pin_x pin_y
    set distance [expr {min($distance, abs($pin_x - $x) + abs($pin_y - $y))}]
  }
  return [expr {$distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Clock pins of the registers that drive the SRAM's inputs.
proc sram_registers {sram} {
  set inputs [get_pins -of_objects [get_cells $sram] -filter "direction == input && name != clk"]
  set registers {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} { lappend registers $pin }
  }
  return $registers
}

# Advance of the SRAM's clock over the mean of its registers' clocks.
proc sram_advance {sram registers corner} {
  return [expr {[mean_arrival $registers $corner] - [clock_arrival [get_pins $sram/clk] $corner]}]
}

# A buffer of the given name and its output net, placed at the instance.
proc clock_buffer {name master beside} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}[$beside getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A buffer at the gate, between the gate's clock pin and its net.
proc delay_gate {gate} {
  set clock [$gate findITerm CLK]
  set net [$clock getNet]
  set buffer [clock_buffer sram_clock_delay_[incr ::sram_delays] BUFx2_ASAP7_75t_L $gate]
  $clock disconnect
  [$buffer findITerm A] connect $net
  $clock connect [[$buffer findITerm Y] getNet]
  estimate_parasitics -placement
}

# The tap buffer goes onto a tree net beside that net's pin nearest the
# gate, so that the tree sees one more input pin and the wire to the gate
# hangs on the tap buffer alone.
proc move_tap {tap net gate} {
  lassign [$gate getLocation] x y
  set nearest ""
  set distance 1e18
  foreach term [$net getITerms] {
    if {[$term getInst] eq $tap} continue
    lassign [[$term getInst] getLocation] pin_x pin_y
    set here [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$here < $distance} {
      set nearest [$term getInst]
      set distance $here
    }
  }
  set input [$tap findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect $net
  $tap setLocation {*}[$nearest getLocation]
  estimate_parasitics -placement
}

# SRAM CLOCK DRIVERS
# ICGx1 alone gives the 25 fF SRAM clock pin about 400 ps of slew, so each
# gate drives its SRAM through a buffer of its own.
set drivers 0
foreach pair $sram_gates {
  lassign $pair gate sram
  set driver [clock_buffer sram_clock_driver_[incr drivers] BUFx8_ASAP7_75t_L $gate]
  set pin [$sram findITerm clk]
  set gated [$pin getNet]
  $pin disconnect
  $pin connect [[$driver findITerm Y] getNet]
  [$driver findITerm A] connect $gated
}

# SRAM CLOCK ADVANCE
# Each gate hangs, through a tap buffer, on an ungated tree net near it that
# clocks the SRAM at least sram_advance ahead of its registers at SS, the
# latest such net. Buffers at the gate then take up what is left over. The advance gives the SRAM inputs their 50 ps of hold
# without a hold cell on each pin. At FF it falls to about 0.6 of itself, so
# 100 ps at SS keeps about 60 ps there.
set sram_advance 100.0
set tap_reach 40.0
set tap_delay_guess 100.0
set sram_delays 0
set sram_registers {}
set tree_nets [ungated_nets]
foreach pair $sram_gates {
  lassign $pair gate sram
  set sram_name [$sram getName]
  set registers [sram_registers $sram_name]
  if {![llength $registers]} { error "cts: no register drives $sram_name" }
  dict set sram_registers $sram_name $registers
  set reference [mean_arrival $registers ss]

  # Nets are tried from the latest, at a reach that doubles until one gives
  # the advance. The delay from tree net to SRAM pin is guessed first and
  # then taken from each try.
  set tap [clock_buffer sram_clock_tap_[dict size $sram_registers] BUFx4_ASAP7_75t_L $gate]
  [$gate findITerm CLK] connect [[$tap findITerm Y] getNet]
  set tap_delay $tap_delay_guess
  set tried {}
  set best {}
  set reach $tap_reach
  while {$reach <= 8 * $tap_reach} {
    set nearby {}
    dict for {name time} $tree_nets {
      if {[dict exists $tried $name]} continue
      set net [$block findNet $name]
      if {[net_distance $net $gate] <= $reach} { lappend nearby [list $time $net] }
    }
    foreach entry [lsort -real -decreasing -index 0 $nearby] {
      lassign $entry time net
      if {$reference - $time - $tap_delay < $sram_advance} continue
      dict set tried [$net getName] 1
      move_tap $tap $net $gate
      set advance [sram_advance $sram_name $registers ss]
      set tap_delay [expr {[clock_arrival [get_pins $sram_name/clk] ss] - $time}]
      if {![llength $best] || $advance > [lindex $best 0]} { set best [list $advance $net $time] }
      if {$advance >= $sram_advance - 5.0} break
    }
    if {[llength $best] && [lindex $best 0] >= $sram_advance - 5.0} break
    set reach [expr {2 * $reach}]
  }
  if {![llength $best]} { error "cts: no tree net clocks $sram_name early enough" }
  lassign $best advance chosen time
  move_tap $tap $chosen $gate
  set distance [net_distance $chosen $gate]
  set advance [sram_advance $sram_name $registers ss]

  set buffers 0
  set step 15.0
  while {$advance - $step >= $sram_advance - 5.0 && $buffers < 6} {
    delay_gate $gate
    incr buffers
    set before $advance
    set advance [sram_advance $sram_name $registers ss]
    set step [expr {$before - $advance}]
  }
  puts [format "cts: %s on %s (%.1f ps, %.0f um) with %d buffers, %.1f ps ahead at SS" $sram_name [$chosen getName] $time $distance $buffers $advance]
}

# LEGAL PLACEMENT
detailed_placement
estimate_parasitics -placement

# Advance of every SRAM, once all gates hang on the tree.
set handle [open $report_dir/cts_sram_clock.rpt w]
puts $handle [format "%-40s %5s %8s %8s %8s %8s" sram regs ss_regs ss_adv ff_regs ff_adv]
dict for {sram_name registers} $sram_registers {
  set line [format "%-40s %5d" $sram_name [llength $registers]]
  foreach corner {ss ff} {
    append line [format " %8.1f %8.1f" [mean_arrival $registers $corner] [sram_advance $sram_name $registers $corner]]
  }
  puts $handle $line
}
close $handle

# SCAN ORDER
order_scan_chains $scan_chains

# PORT BUDGETS
set clock_tree_built 1
read_constraints

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup

# HOLD REPAIR
# The kit's delay cells are freed for this step only. Hold is repaired 5 ps
# past 0 at SS and FF together.
set cells_before [llength [$block getInsts]]
unset_dont_use {HB*_ASAP7_75t_L}
repair_timing -hold -hold_margin 5
set_dont_use {HB*_ASAP7_75t_L}
puts "cts: hold repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"

# LEGAL PLACEMENT
detailed_placement

# CLOCK REPORTS
# Hold cells in front of each SRAM input, and the spread of the port
# registers' clock arrivals about the mean of all registers.
set sram_hold_cells 0
foreach pair $sram_gates {
  foreach term [[lindex $pair 1] getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    set driver [[$term getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match hold* [[$driver getInst] getName]]} {
      incr sram_hold_cells
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
  }
}

set port_registers {}
set data_inputs [get_ports -filter "direction == input && name != clk && name != scan_en && name != rst_n"]
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_sequential]} { lappend port_registers [get_full_name $cell] }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[get_property $pin is_register_clock]} { lappend port_registers [get_full_name [get_cells -of_objects $pin]] }
}
set port_registers [lsort -unique $port_registers]

set handle [open $report_dir/cts_ports.rpt w]
puts $handle "sram_hold_cells $sram_hold_cells"
puts $handle "port_registers [llength $port_registers]"
dict for {corner pins} [::clock_arrival::sinks clk] {
  set mean [::clock_arrival::mean $pins]
  set low 1e9
  set high -1e9
  dict for {pin time} $pins {
    if {[get_full_name [$pin instance]] ni $port_registers} continue
    set low [expr {min($low, $time - $mean)}]
    set high [expr {max($high, $time - $mean)}]
  }
  puts $handle [format "%s mean %.1f port registers from %+.1f to %+.1f" $corner $mean $low $high]
}
close $handle
puts "cts: [string trim [read [open $report_dir/cts_ports.rpt]]]"
