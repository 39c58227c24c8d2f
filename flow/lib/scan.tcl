# SCAN SWAP
# Every DFFHQN becomes the SDFH of the same drive. The scan flop has two
# more pins, so it is a new instance under the old name rather than a
# swapped master. SE goes to scan_en, SI waits for the stitch.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set from [[$inst getMaster] getName]
    if {![dict exists $::scan_swap $from]} continue
    set name [$inst getName]
    set flop [odb::dbInst_create $block [$db findMaster [dict get $::scan_swap $from]] ${name}.scan]
    foreach pin {D CLK QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $flop rename $name
    incr count
  }
  set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
  if {$left} { error "scan swap: $left flops have no scan twin" }
  puts "scan swap: $count flops"
}

# SCAN STITCH
# Flops are ordered along a serpentine of horizontal bands and cut into
# chains of equal length, so each chain covers one patch of the core. The
# flops in scan_inner_only (such as a synchronizer's first stage) may not
# start or end a chain. Each scan_out port gets a buffer in place of the
# tie cell that the RTL's constant left on it.
proc stitch_scan_chains {chains limit {band 10.8}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set band [expr {round($band * $dbu)}]

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key [$inst getName] $inst]
  }
  set flops [lsort -integer -index 1 $flops]
  set flops [lsort -integer -index 0 $flops]
  set total [llength $flops]
  if {$total > $chains * $limit} { error "scan stitch: $total flops do not fit $chains chains of $limit" }
  set length [expr {($total + $chains - 1) / $chains}]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set members [lmap flop [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]] {lindex $flop 3}]
    if {![llength $members]} { error "scan stitch: chain $chain is empty" }
    set members [keep_inside $members]

    set net [port_net $block scan_in\[$chain\]]
    foreach flop $members {
      [$flop findITerm SI] connect $net
      set net [[$flop findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$flop getName].scan_q]
        [$flop findITerm QN] connect $net
      }
    }
    drive_scan_out $block $chain $net [lindex $members end]
    puts "scan chain $chain: [llength $members] flops, [[lindex $members 0] getName] to [[lindex $members end] getName]"
  }
}

# A flop that may not end a chain trades places with its inner neighbour.
proc keep_inside {members} {
  set last [expr {[llength $members] - 1}]
  foreach {end inner} [list 0 1 $last [expr {$last - 1}]] {
    set name [[lindex $members $end] getName]
    foreach pattern $::scan_inner_only {
      if {[string match $pattern $name]} {
        set swap [lindex $members $inner]
        lset members $inner [lindex $members $end]
        lset members $end $swap
        break
      }
    }
  }
  return $members
}

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} { error "scan stitch: no port $name" }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc drive_scan_out {block chain net last} {
  set port_net [port_net $block scan_out\[$chain\]]
  foreach term [$port_net getITerms] {
    if {[$term isOutputSignal]} {
      set tie [$term getInst]
      $term disconnect
      if {![string match TIE* [[$tie getMaster] getName]]} { error "scan stitch: scan_out\[$chain\] is driven by [$tie getName]" }
      set used 0
      foreach other [$tie getITerms] { if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 } }
      if {!$used} { odb::dbInst_destroy $tie }
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[$last getLocation]
  $buffer setPlacementStatus PLACED
}

# Every scan_out port must be driven from a flop through its buffer.
proc check_scan_chains {chains} {
  set block [ord::get_db_block]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set buffer [$block findInst scan_out_buffer_$chain]
    if {$buffer eq "NULL"} { error "scan chain $chain is not stitched" }
  }
}
