source flow/lib/platform.tcl

# SETTINGS
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set kind [setting ARRIVALS_KIND flat]
set corner [setting ARRIVALS_CORNER FF]
set mode [setting ARRIVALS_MODE func]
set build [setting ARRIVALS_BUILD build]
set top_netlist [setting TOP_NETLIST $build/eco1/eco1.v]
set top_spef [setting TOP_SPEF $build/eco1/eco1.spef]
set top_sdc [setting TOP_SDC constraints/carlow_fri.sdc]
set lane_netlist [setting LANE_NETLIST $build/fold_lane/route.v]
set lane_spef [setting LANE_SPEF $build/fold_lane/route.spef]
set lane_sdc [setting LANE_SDC constraints/fold_lane.sdc]
set lane_instances [setting LANE_INSTANCES {g_lane[0].u_lane g_lane[1].u_lane}]
set raise [setting ARRIVALS_RAISE ""]
set time_latest [setting ARRIVALS_LATEST 0] ;# not latest, which the lane SDC sets at the global level
set out [setting ARRIVALS_OUT $build/lane_budgets/${kind}_${mode}_$corner.tsv]
set_thread_count [setting THREADS 1]

if {$kind ni {flat lane}} { error "lane arrivals: session kind $kind is neither flat nor lane" }
if {$corner ni {SS TT FF}} { error "lane arrivals: corner $corner is not one of SS, TT and FF" }
if {$mode ni {func shift}} { error "lane arrivals: mode $mode is neither func nor shift" }
if {$raise ne "" && $kind ne "lane"} { error "lane arrivals: a raised budget belongs to the lane session" }
if {$time_latest ni {0 1}} { error "lane arrivals: ARRIVALS_LATEST is $time_latest, not 0 or 1" }
set name ${kind}_${mode}_$corner

# RESULTS
# Every line of the output has a record type in its first field. The last
# line, done, is written only when nothing failed.
file mkdir [file dirname $out]
file delete -force $out
set problems {}
proc fail {text} {
  lappend ::problems $text
  puts "lane arrivals $::name: FAIL $text"
}

proc record {args} {
  set handle [open $::out a]
  puts $handle [join $args "\t"]
  close $handle
}

proc captured {command} {
  with_output_to_variable text $command
  return $text
}

proc literal {name} { string map {[ \\[ ] \\] * \\* ? \\?} $name }

set started [clock milliseconds]
proc elapsed {} { format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}] }
proc progress {step} { puts "lane arrivals $::name: $step at [elapsed] s" }

# INPUTS
set libs [concat [kit_libs $corner] [lmap macro {fakeram_256x128 fakeram_256x64} { macro_lib $macro }]]
set inputs [concat $libs [list $lane_netlist $lane_spef]]
if {$kind eq "flat"} {
  lappend inputs $top_netlist $top_spef $top_sdc
  set sdc $top_sdc
} else {
  lappend inputs $lane_sdc
  set sdc $lane_sdc
}
foreach path $inputs {
  if {![file readable $path]} { error "lane arrivals: $path is missing" }
}
record session $kind $corner $mode $sdc
record inputs $lane_netlist $lane_spef [expr {$kind eq "flat" ? "$top_netlist $top_spef" : "-"}]

# LIBRARIES AND NETLISTS
foreach lib $libs { read_liberty $lib }
read_verilog $lane_netlist
if {$kind eq "flat"} {
  read_verilog $top_netlist
  link_design carlow_fri
} else {
  link_design fold_lane
}

# Cells that no Liberty file describes are linked as empty boxes, so only
# fill, decap and tap cells may be among them.
set masters {}
foreach cell [get_cells -hierarchical *] { dict set masters [get_property $cell ref_name] 1 }
foreach master [dict keys $masters] {
  if {$master eq "fold_lane" || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
  if {![llength [get_lib_cells -quiet */$master]]} { error "lane arrivals: cell $master has no timing view" }
}

if {$kind eq "flat"} {
  set found [lsort [lmap cell [get_cells -filter "ref_name == fold_lane" *] { get_full_name $cell }]]
  if {$found ne [lsort $lane_instances]} {
    error "lane arrivals: the lanes in $top_netlist are {$found}, not {$lane_instances}"
  }
  foreach instance $lane_instances { read_spef -path $instance $lane_spef }
  read_spef $top_spef
} else {
  set lane_instances {}
  read_spef $lane_spef
}
progress "netlists and parasitics read"

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
unset -nocomplain ::env(SDC_DRIVERS)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
progress "constraints read"

# REPORT PARSERS
# Each line of report_arrival is '(CLOCK EDGE) r MIN:MAX f MIN:MAX', with
# '---' where no path arrives. Anything else stops the session.
proc arrivals {pin} {
  set found {}
  foreach line [split [captured [list report_arrival -digits 6 $pin]] "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {![regexp {^\((.+)\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> tag rise_min rise_max fall_min fall_max]} {
      error "lane arrivals: unparsed arrival line for [get_full_name $pin]: $line"
    }
    foreach {transition value} [list r $rise_min r $rise_max f $fall_min f $fall_max] {
      if {$value ne "---" && ![string is double -strict $value]} {
        error "lane arrivals: unparsed arrival $value for [get_full_name $pin]: $line"
      }
    }
    lappend found [list $tag $rise_min $rise_max $fall_min $fall_max]
  }
  return $found
}

proc earliest {pin} {
  set best {}
  foreach entry [arrivals $pin] {
    lassign $entry tag rise_min rise_max fall_min fall_max
    foreach {transition value} [list r $rise_min f $fall_min] {
      if {$value eq "---"} continue
      if {![llength $best] || $value < [lindex $best 0]} { set best [list $value $tag $transition] }
    }
  }
  return $best
}

proc latest {pin} {
  set best {}
  foreach entry [arrivals $pin] {
    lassign $entry tag rise_min rise_max fall_min fall_max
    foreach {transition value} [list r $rise_max f $fall_max] {
      if {$value eq "---"} continue
      if {![llength $best] || $value > [lindex $best 0]} { set best [list $value $tag $transition] }
    }
  }
  return $best
}

proc clock_arrival {pin} {
  foreach entry [arrivals $pin] {
    lassign $entry tag rise_min rise_max
    if {$tag eq "clk ^" && $rise_min ne "---" && $rise_max ne "---"} { return [list $rise_min $rise_max] }
  }
  error "lane arrivals: no rising clock arrival at [get_full_name $pin]"
}

proc start_of {pin {side min}} {
  set text [captured [list report_checks -to $pin -path_delay $side -unconstrained -digits 3]]
  if {![regexp {Startpoint: (\S+)\s+\(([^\n)]*)\)\n} $text -> start start_kind]} { return {} }
  if {![regexp -line {^\s*(-?[0-9.]+)\s+data arrival time$} $text -> arrival]} {
    error "lane arrivals: no arrival in the path to [get_full_name $pin]"
  }
  return [list $start $start_kind $arrival]
}

# MEAN CLOCK ARRIVAL
# The sinks of the tree are the rising-edge registers without macros and
# without cells that drive a clock, each taken midway between its early and
# late arrival. The whole-design mean must agree with the constraints'
# procedure before the lane means are trusted.
proc drives_clock {cell} {
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $output clocks]]} { return 1 }
  }
  return 0
}

set sinks {}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [drives_clock $cell]} continue
  lassign [clock_arrival $pin] early late
  dict set sinks [get_full_name $pin] [list $early $late]
}
if {![dict size $sinks]} { error "lane arrivals: clk reaches no register" }

proc mean_of {sinks prefix} {
  set total 0.0
  set count 0
  dict for {pin times} $sinks {
    if {$prefix ne "" && [string first $prefix/ $pin] != 0} continue
    set total [expr {$total + [tcl::mathop::+ {*}$times] / 2.0}]
    incr count
  }
  if {!$count} { error "lane arrivals: no register under $prefix" }
  return [list [expr {$total / $count}] $count]
}

set constraints_mean [mean_clock_arrival clk]
lassign [mean_of $sinks ""] whole count
record mean_all $whole $count $constraints_mean
if {abs($whole - $constraints_mean) > 0.01} {
  error "lane arrivals: mean clock arrival [format %.3f $whole] ps differs from the constraints' [format %.3f $constraints_mean] ps"
}

set labels [expr {$kind eq "flat" ? $lane_instances : "fold_lane"}]
foreach label $labels {
  set prefix [expr {$kind eq "flat" ? $label : ""}]
  lassign [mean_of $sinks $prefix] mean($label) count
  record mean $label [format %.3f $mean($label)] $count
}
progress "mean clock arrival [format %.1f $whole] ps"

# LANE SDC AS READ
# The lane session reads its input delays back from the timer. A raised
# group gets the same command with the larger value, so the clock and
# reference pin stay those that the lane SDC gave. The command drops
# -add_delay, with which the timer keeps the smaller of two minimum delays.
proc input_delays {side} {
  set other [expr {$side eq "min" ? "max" : "min"}]
  set file $::out.sdc
  write_sdc $file
  set handle [open $file]
  set lines [split [read $handle] "\n"]
  close $handle
  file delete $file
  set found {}
  foreach line $lines {
    if {![string match "set_input_delay *" $line]} continue
    if {![regexp {^set_input_delay (\S+) (.*) \[get_ports \{([^\}]+)\}\]$} $line -> value options ports]
        || ![string is double -strict $value]} {
      error "lane arrivals: unparsed input delay: $line"
    }
    if {[regexp "(^| )-${other}( |\$)" $options]} continue
    if {![regexp "(^| )-${side}( |\$)" $options]} { set options "-$side $options" }
    foreach port $ports { dict lappend found $port [list $value $options] }
  }
  return $found
}

proc min_input_delays {} { input_delays min }

proc group_ports {group} {
  lmap port [get_ports -filter "direction == input" *] {
    set port [get_full_name $port]
    if {$port ne $group && ![regexp "^[literal $group]\\\[\[0-9\]+\\\]\$" $port]} continue
    set port
  }
}

if {$kind eq "lane"} {
  set delays [min_input_delays]
  if {$raise ne ""} {
    if {![regexp {^(\w+)=(-?[0-9.]+)$} $raise -> group extra]} { error "lane arrivals: raise $raise is not GROUP=PS" }
    set ports [group_ports $group]
    if {![llength $ports]} { error "lane arrivals: no lane input belongs to group $group" }
    foreach port $ports {
      if {![dict exists $delays $port]} { error "lane arrivals: $port has no minimum input delay to raise" }
      set entries [dict get $delays $port]
      set origins [lsort -unique [lmap entry $entries { regsub -all { -(rise|fall)\M} [lindex $entry 1] {} }]]
      if {[llength $origins] > 1} { error "lane arrivals: $port has minimum input delays from more than one origin" }
      foreach entry $entries {
        lassign $entry value options
        regsub {\s-add_delay\M} $options {} options
        eval "set_input_delay [expr {$value + $extra}] $options \[get_ports {$port}\]"
      }
    }
    set raised [min_input_delays]
    foreach port $ports {
      foreach before [dict get $delays $port] after [dict get $raised $port] {
        if {abs([lindex $after 0] - [lindex $before 0] - $extra) > 0.001} {
          error "lane arrivals: the minimum input delay of $port went from [lindex $before 0] to [lindex $after 0], not up by $extra"
        }
      }
    }
    record raise $group [llength $ports] $extra
    set delays $raised
    progress "group $group raised by $extra ps"
  }

  # Budgets and the reference registers behind them.
  set references {}
  dict for {port entries} $delays {
    set values [lmap entry $entries { lindex $entry 0 }]
    record budget $port [tcl::mathfunc::min {*}$values]
    foreach entry $entries {
      if {[regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} [lindex $entry 1] -> reference]} {
        dict set references $reference 1
      }
    }
  }
  foreach reference [dict keys $references] {
    lassign [clock_arrival [get_pins [literal $reference]]] early late
    record reference $reference $early $late
  }
}

# LANE INPUTS
# The clock and scan_en are not data inputs. A port's loads are the leaf
# pins of the net inside the lane, named as in the lane netlist.
proc lane_inputs {label} {
  if {$::kind eq "lane"} {
    return [lsort [lmap port [get_ports -filter "direction == input" *] { get_full_name $port }]]
  }
  set cell [get_cells [literal $label]]
  lsort [lmap pin [get_pins -of_objects $cell -filter "direction == input"] {
    string range [get_full_name $pin] [string length $label/] end
  }]
}

proc port_loads {label port} {
  if {$::kind eq "lane"} {
    set net [get_nets -quiet -of_objects [get_ports [literal $port]]]
  } else {
    set net [get_nets -quiet [literal $label/$port]]
  }
  if {![llength $net]} { return {} }
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    lappend loads $pin
  }
  return $loads
}

set measured {}
foreach label $labels {
  foreach port [lane_inputs $label] {
    if {$port in {clk scan_en}} continue
    dict set measured $label $port [port_loads $label $port]
  }
}

# ANNOTATION
# A measured net without parasitics would make its arrival look early.
set load_names {}
dict for {label ports} $measured {
  dict for {port loads} $ports { foreach pin $loads { dict set load_names [get_full_name $pin] 1 } }
}
set text [captured {report_parasitic_annotation -report_unannotated}]
set unannotated 0
set unconnected 0
foreach line [split $text "\n"] {
  if {![regexp {^ (\S.*)$} $line -> driver]} continue
  set driver [string map {\\ {}} [string trim $driver]]

  # An output pin that the netlist leaves open is listed too, but it has no
  # net to report and reaches no load. The timer gives its net as NULL.
  set pin [get_pins -quiet [literal $driver]]
  if {[llength $pin] && [get_nets -quiet -of_objects $pin] in {{} NULL}} {
    incr unconnected
    continue
  }
  set report [captured [list report_net $driver]]
  if {![regexp {Load pins\n(.*?)(\n\s*\n|$)} $report -> block]} continue
  foreach load [split $block "\n"] {
    if {[dict exists $load_names [lindex [string trim $load] 0]]} {
      fail "net of $driver reaches a lane input load but has no parasitics or only some"
      incr unannotated
      break
    }
  }
}
record unannotated_measured $unannotated
if {$unconnected} {
  record unconnected_drivers $unconnected
  progress "$unconnected unannotated drivers without a net"
}
progress "loads found and annotation checked"

# ARRIVALS
# The earliest arrival over rise and fall at every load of the port, less
# the mean clock arrival of the lane's own registers. The earliest load
# names its path's start point.
record columns lane port relative mean absolute tag loads pin source startpoint start_kind
set counts {arrival 0 unloaded 0}
dict for {label ports} $measured {
  set prefix [expr {$kind eq "flat" ? "$label/" : ""}]
  dict for {port loads} $ports {
    if {![llength $loads]} {
      record unloaded $label $port
      dict incr counts unloaded
      continue
    }
    set best {}
    foreach pin $loads {
      set arrival [earliest $pin]
      if {![llength $arrival]} {
        fail "$label $port: load [get_full_name $pin] has no arrival"
        continue
      }
      if {![llength $best] || [lindex $arrival 0] < [lindex $best 0]} { set best [concat $arrival [list $pin]] }
    }
    if {![llength $best]} continue
    lassign $best absolute tag transition pin
    set pin_name [get_full_name $pin]
    set start [start_of $pin]
    if {![llength $start]} {
      fail "$label $port: no path reaches $pin_name"
      continue
    }
    lassign $start start_point start_kind path_arrival
    if {abs($path_arrival - $absolute) > 0.01} {
      set start_kind "$start_kind; path arrives at $path_arrival"
    }
    set source "-"
    if {$kind eq "lane"} {
      set port_arrival [earliest [get_ports [literal $port]]]
      if {[llength $port_arrival]} { set source [format %.3f [lindex $port_arrival 0]] }
    }
    set names [join [lmap load $loads { string range [get_full_name $load] [string length $prefix] end }] ,]
    record arrival $label $port [format %.3f [expr {$absolute - $mean($label)}]] [format %.3f $mean($label)] \
      [format %.3f $absolute] "$tag $transition" $names [string range $pin_name [string length $prefix] end] \
      $source $start_point $start_kind
    dict incr counts arrival
  }
}
progress "[dict get $counts arrival] inputs timed, [dict get $counts unloaded] without loads"

# LATEST ARRIVALS
# The same on the max path, the latest arrival over rise and fall. The lane
# session also records its maximum input delays, which the budgets script
# takes back out of A_alone. A setup false path from a port stops its max
# path, so a port whose loads all lack a late arrival is recorded as such.
# The budgets script accepts it only where both levels agree.
if {$time_latest} {
  if {$kind eq "lane"} {
    dict for {port entries} [input_delays max] {
      set values [lsort -unique -real [lmap entry $entries { lindex $entry 0 }]]
      if {[llength $values] != 1} { error "lane arrivals: $port has the maximum input delays {$values}, not one" }
      record budget_max $port [lindex $values 0]
    }
  }

  record latest_columns lane port relative mean absolute tag loads pin source startpoint start_kind
  set timed 0
  dict for {label ports} $measured {
    set prefix [expr {$kind eq "flat" ? "$label/" : ""}]
    dict for {port loads} $ports {
      if {![llength $loads]} continue
      set names [join [lmap load $loads { string range [get_full_name $load] [string length $prefix] end }] ,]
      set best {}
      set missing {}
      foreach pin $loads {
        set arrival [latest $pin]
        if {![llength $arrival]} {
          lappend missing [get_full_name $pin]
          continue
        }
        if {![llength $best] || [lindex $arrival 0] > [lindex $best 0]} { set best [concat $arrival [list $pin]] }
      }
      if {![llength $best]} {
        record latest_none $label $port $names
        continue
      }
      if {[llength $missing]} {
        fail "$label $port: loads [join $missing {, }] have no late arrival, the others have one"
        continue
      }
      lassign $best absolute tag transition pin
      set pin_name [get_full_name $pin]
      set start [start_of $pin max]
      if {![llength $start]} {
        fail "$label $port: no max path reaches $pin_name"
        continue
      }
      lassign $start start_point start_kind path_arrival
      if {abs($path_arrival - $absolute) > 0.01} {
        set start_kind "$start_kind; path arrives at $path_arrival"
      }
      set source "-"
      if {$kind eq "lane"} {
        set port_arrival [latest [get_ports [literal $port]]]
        if {[llength $port_arrival]} { set source [format %.3f [lindex $port_arrival 0]] }
      }
      record latest $label $port [format %.3f [expr {$absolute - $mean($label)}]] [format %.3f $mean($label)] \
        [format %.3f $absolute] "$tag $transition" $names [string range $pin_name [string length $prefix] end] \
        $source $start_point $start_kind
      incr timed
    }
  }
  record latest_timed $timed
  progress "$timed inputs timed on the max path"
}

# VERDICT
if {[llength $problems]} {
  puts "lane arrivals $name: FAIL, [llength $problems] problems"
  exit 1
}
record done [elapsed]
puts "lane arrivals $name: done in [elapsed] s"
