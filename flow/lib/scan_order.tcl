# SCAN ORDER BY CLOCK LEAF
# Once the tree is built, the flops of each chain are regrouped so that
# neighbours on the chain share a clock leaf. A scan path between two
# leaves sees their skew and the derates of both branches, and at the fast
# corner most such paths need hold cells. Groups follow their mean place
# in the old order, so each chain still covers its own patch of the core.
# A repair buffer between two flops splits the chain into segments, and the
# first and last flop of each segment keep their places.
proc order_scan_chains {chains} {
  set block [ord::get_db_block]
  set moved 0
  set leaves 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    foreach segment [scan_chain_segments $block $chain] {
      set count [llength $segment]
      if {$count < 4} continue

      set groups {}
      for {set index 1} {$index < $count - 1} {incr index} {
        set flop [lindex $segment $index]
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list $index $flop]
      }
      set ranked {}
      dict for {leaf entries} $groups {
        set places [lmap entry $entries {lindex $entry 0}]
        lappend ranked [list [expr {[tcl::mathop::+ {*}$places] / double([llength $places])}] [lmap entry $entries {lindex $entry 1}]]
      }
      set order [list [lindex $segment 0]]
      foreach group [lsort -real -index 0 $ranked] { lappend order {*}[lindex $group 1] }
      lappend order [lindex $segment end]
      incr leaves [dict size $groups]

      for {set index 1} {$index < $count} {incr index} {
        set flop [lindex $order $index]
        if {$flop ne [lindex $segment $index]} { incr moved }
        set input [$flop findITerm SI]
        $input disconnect
        $input connect [[[lindex $order $index-1] findITerm QN] getNet]
      }
    }
  }
  puts "scan order: $moved flops moved, $leaves groups of one clock leaf in $chains chains"
}

# Segments of one chain, walked back from its scan_out buffer by the
# drivers of the SI nets. Each buffer between two flops starts a segment.
proc scan_chain_segments {block chain} {
  set net [[[$block findInst scan_out_buffer_$chain] findITerm A] getNet]
  set segments {}
  set segment {}
  while 1 {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      set segment [linsert $segment 0 $driver]
      set net [[$driver findITerm SI] getNet]
    } elseif {[string match BUF* $master]} {
      if {[llength $segment]} { set segments [linsert $segments 0 $segment] }
      set segment {}
      set net [[$driver findITerm A] getNet]
    } else {
      error "scan chain $chain passes [$driver getName] ($master) between two flops"
    }
  }
  if {[llength $segment]} { set segments [linsert $segments 0 $segment] }
  if {![llength $segments]} { error "scan chain $chain has no flops" }
  return $segments
}
