source flow/lib/platform.tcl

# SETTINGS
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set corner [setting FLAT_CORNER SS]
set mode [setting FLAT_MODE func]
set build [setting FLAT_BUILD build]
set out_dir [setting FLAT_DIR $build/flat_timing]
set top_netlist [setting TOP_NETLIST $build/carlow_fri/route.v]
if {![file exists $top_netlist] && [setting TOP_NETLIST ""] eq ""} { set top_netlist $build/carlow_fri/cts.v }
set top_spef [setting TOP_SPEF $build/carlow_fri/route.spef]
set lane_netlist [setting LANE_NETLIST $build/fold_lane/route.v]
set lane_spef [setting LANE_SPEF $build/fold_lane/route.spef]
set lane_instances [setting LANE_INSTANCES {g_lane[0].u_lane g_lane[1].u_lane}]
set top_sdc [setting TOP_SDC constraints/carlow_fri.sdc]
set without_top_spef [setting FLAT_NO_TOP_SPEF 0]
set_thread_count [setting THREADS 1]

if {$corner ni {SS FF}} { error "flat timing: corner $corner is neither SS nor FF" }
if {$mode ni {func shift}} { error "flat timing: mode $mode is neither func nor shift" }

file mkdir $out_dir
set name ${mode}_$corner
set report $out_dir/$name.rpt
set summary $out_dir/$name.txt
file delete -force $report $summary

# RESULTS
# The summary holds one figure a line for the driver. The report holds the
# annotation, constraint and path reports behind them.
set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "flat timing $::name: FAIL $text"
}

proc figure {key value} {
  set handle [open $::summary a]
  puts $handle "$key $value"
  close $handle
}

proc to_report {text} {
  set handle [open $::report a]
  puts $handle $text
  close $handle
}

proc captured {command} {
  with_output_to_variable text $command
  return $text
}

set started [clock milliseconds]
proc elapsed {} { format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}] }
proc progress {step} { puts "flat timing $::name: $step at [elapsed] s" }

# INPUTS
foreach path [list $top_netlist $lane_netlist $lane_spef] {
  if {![file readable $path]} { error "flat timing: $path is missing" }
}
if {$without_top_spef} {
  set top_spef ""
} elseif {![file readable $top_spef]} {
  error "flat timing: the top's parasitics $top_spef are missing"
}
figure top_netlist $top_netlist
figure top_spef [expr {$top_spef eq "" ? "none" : $top_spef}]
figure lane_netlist $lane_netlist
figure lane_spef $lane_spef

# LIBRARIES
# The flow's own set for the corner. The SRAMs have a typical view only,
# which the constraints derate at every corner.
foreach lib [kit_libs $corner] { read_liberty $lib }
foreach macro {fakeram_256x128 fakeram_256x64} { read_liberty [macro_lib $macro] }

# NETLISTS
read_verilog $lane_netlist
read_verilog $top_netlist
link_design carlow_fri

# Cells that no Liberty file describes are linked as empty boxes, so only
# fill, decap and tap cells may be among them.
set masters {}
foreach cell [get_cells -hierarchical *] { dict set masters [get_property $cell ref_name] 1 }
foreach master [dict keys $masters] {
  if {$master eq "fold_lane" || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
  if {![llength [get_lib_cells -quiet */$master]]} { fail "cell $master has no timing view" }
}

set found [lsort [lmap cell [get_cells -filter "ref_name == fold_lane" *] { get_full_name $cell }]]
if {$found ne [lsort $lane_instances]} {
  error "flat timing: the lanes in $top_netlist are {$found}, not {$lane_instances}"
}
progress linked

# PARASITICS
foreach instance $lane_instances { read_spef -path $instance $lane_spef }
if {$top_spef ne ""} {
  read_spef $top_spef
} else {
  puts "flat timing $name: THE TOP IS UNANNOTATED, its own nets carry pin loads only"
  to_report "THE TOP IS UNANNOTATED: no top parasitics were read, so its own nets carry pin loads only."
}
progress "parasitics read"

# CONSTRAINTS
# Both layouts have clock trees, so the port budgets count from the mean
# clock arrival and every clock is propagated.
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]

# A tighter period serves only to see the check fail. The constraints set
# a global of their own named period, so the override has another name.
set tighter [setting FLAT_PERIOD ""]
if {$tighter ne ""} {
  create_clock -name clk -period $tighter [get_ports clk]
  set_propagated_clock [all_clocks]
  figure period_override $tighter
  to_report "PERIOD OVERRIDE: clk at $tighter ps"
}
progress "constraints read"

# ANNOTATION
# A driver without loads needs no parasitics. Without the top's file, the
# top's own drivers and the lane drivers whose nets reach into the top are
# passed over and counted.
# A driver whose output is left open, such as a full adder's unused
# carry, is listed as unannotated but has no net and no load.
proc loads {pin} {
  if {![llength [get_nets -quiet -of_objects $pin]]} { return {} }
  set text [captured [list report_net [get_full_name $pin]]]
  if {![regexp {Load pins\n(.*?)(\n\s*\n|$)} $text -> block]} { return {} }
  return [lmap line [split $block "\n"] { lindex [string trim $line] 0 }]
}

proc inside_lane {name} {
  set name [string map {\\ {}} $name]
  foreach instance $::lane_instances {
    if {[string first $instance/ $name] == 0} { return 1 }
  }
  return 0
}

set text [captured {report_parasitic_annotation -report_unannotated}]
to_report $text
set section missing
set counts {missing 0 partial 0 passed 0}
foreach line [split $text "\n"] {
  if {[string match "Found *partially*" $line]} { set section partial ; continue }
  if {![regexp {^ (\S.*)$} $line -> pin_name]} continue
  set pin_name [string map {\\ {}} [string trim $pin_name]]
  if {$top_spef eq "" && ![inside_lane $pin_name]} { dict incr counts passed ; continue }
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} { set pin [get_ports -quiet $pin_name] }
  if {![llength $pin]} { fail "annotation: no pin $pin_name" ; continue }
  set pin_loads [loads $pin]
  if {![llength $pin_loads]} continue
  if {$top_spef eq "" && 0 in [lmap load $pin_loads { inside_lane $load }]} { dict incr counts passed ; continue }
  dict incr counts $section
  to_report "not annotated ($section): $pin_name"
}
figure unannotated_drivers [dict get $counts missing]
figure partial_drivers [dict get $counts partial]
figure unannotated_top_drivers [dict get $counts passed]
if {[dict get $counts missing]} { fail "annotation: [dict get $counts missing] loaded drivers have no parasitics" }
if {[dict get $counts partial]} { fail "annotation: [dict get $counts partial] drivers have parasitics in part" }
progress "annotation checked"

# UNCONSTRAINED
# check_setup also lists the reset port and the register input that it
# reaches, which only set_max_delay bounds. Such a pin passes when a bounded
# path runs through it.
proc bounded {direction object} {
  if {![llength $object]} { return 0 }
  set text [captured [list report_checks $direction $object -path_delay max -format end]]
  return [regexp {group path delay.*\((MET|VIOLATED)\)} $text]
}

set text [captured {check_setup -verbose}]
to_report "check_setup:\n$text"
set warning ""
set listed 0
foreach line [concat [split $text "\n"] {{Warning: end}}] {
  if {[regexp {^Warning: (.*)$} $line -> next]} {
    if {$warning ne "" && !$listed} { fail "check_setup: $warning" }
    set warning $next
    set listed 0
    continue
  }
  set object [string trim $line]
  if {$object eq "" || $warning eq ""} continue
  set listed 1
  if {[string match "*missing set_input_delay*" $warning] && [bounded -from [get_ports -quiet $object]]} {
    to_report "bounded by set_max_delay: input $object"
  } elseif {[string match "*unconstrained endpoint*" $warning] && [bounded -to [get_pins -quiet $object]]} {
    to_report "bounded by set_max_delay: endpoint $object"
  } else {
    fail "check_setup: $warning $object"
  }
}

# PORT BUDGET REFERENCE
# Lane registers count towards the mean here. The sign-off top run sees the
# lanes as macros and takes the mean over the top's registers alone.
set reference [lindex [at_mean_arrival clk] end]
figure mean_clock_arrival [format %.1f [mean_clock_arrival clk]]
figure reference_pin [expr {[string match -* $reference] ? "none" : [get_full_name $reference]}]

# SLACK
proc number {command} {
  set text [string trim [captured $command]]
  if {![regexp {(-?[0-9]+(\.[0-9]+)?)$} $text -> value]} { error "flat timing: no figure from $command" }
  return $value
}

# Worst slack of every endpoint, then the count that fail and the worst
# inside the lanes and in the top.
proc endpoints {side} {
  set text [captured [list report_checks -path_delay $side -format end -group_path_count 10000000 -endpoint_path_count 1 -no_line_splits -digits 1]]
  set worst {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+) .*\s(-?[0-9.]+) \((MET|VIOLATED)\)$} [string trim $line] -> pin slack]} continue
    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} { dict set worst $pin $slack }
  }
  if {![dict size $worst]} { error "flat timing: no $side endpoints were timed" }
  set failing 0
  set lane {}
  set top {}
  dict for {pin slack} $worst {
    if {$slack < 0} { incr failing }
    if {[inside_lane $pin]} { lappend lane $slack } else { lappend top $slack }
  }
  set lane_worst [expr {[llength $lane] ? [tcl::mathfunc::min {*}$lane] : "none"}]
  set top_worst [expr {[llength $top] ? [tcl::mathfunc::min {*}$top] : "none"}]
  return [list [dict size $worst] $failing $lane_worst $top_worst]
}

foreach {check side} {setup max hold min} {
  set wns [number [list report_worst_slack -$side -digits 1]]
  set tns [number [list report_tns -$side -digits 1]]
  lassign [endpoints $side] timed failing lane_worst top_worst
  foreach {key value} [list wns $wns tns $tns failing $failing timed $timed lane_wns $lane_worst top_wns $top_worst] {
    figure ${check}_$key $value
  }
  set slack($check) "$wns ps (tns $tns, $failing of $timed ends)"
  if {$wns < 0 || $failing} { fail "$check slack $wns ps, $failing endpoints" }
}

set text [captured {report_check_types -min_pulse_width -min_period -violators}]
to_report "pulse width and period violations:\n$text"
if {[regexp {VIOLATED} $text]} { fail "pulse width or period checks fail" }

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report

# VERDICT
figure seconds [elapsed]
figure failures [llength $failures]
puts "flat timing $name: setup $slack(setup), hold $slack(hold), [elapsed] s"
if {[llength $failures]} {
  puts "flat timing $name: FAIL, [llength $failures] problems"
  exit 1
}
puts "flat timing $name: PASS"
