source flow/lib/platform.tcl

# SETTINGS
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set corner [setting POWER_CORNER TT]
set level [setting POWER_LEVEL chip]
set build [setting POWER_BUILD build]
set out_dir [setting POWER_DIR $build/power_figures]
set top_netlist [setting TOP_NETLIST $build/carlow_fri/route.v]
set lane_netlist [setting LANE_NETLIST $build/fold_lane/route.v]
set top_spef [setting TOP_SPEF ""]
set lane_spef [setting LANE_SPEF ""]
set lane_instances [setting LANE_INSTANCES {g_lane[0].u_lane g_lane[1].u_lane}]
set_thread_count [setting THREADS 1]

if {$corner ni {TT SS FF}} { error "power figures: corner $corner is not one of TT, SS, FF" }
if {$level ni {chip lane}} { error "power figures: level $level is neither chip nor lane" }

file mkdir $out_dir
set name ${level}_$corner
set summary $out_dir/$name.txt
file delete -force $summary

proc figure {key value} {
  set handle [open $::summary a]
  puts $handle "$key $value"
  close $handle
}

proc captured {command} {
  with_output_to_variable text $command
  return $text
}

set started [clock milliseconds]
proc elapsed {} { format %.1f [expr {([clock milliseconds] - $::started) / 1000.0}] }
proc progress {step} { puts "power figures $::name: $step at [elapsed] s" }

# INPUTS
set inputs [list $lane_netlist $lane_spef]
if {$level eq "chip"} { lappend inputs $top_netlist $top_spef }
foreach path $inputs {
  if {$path ne "" && ![file readable $path]} { error "power figures: $path is missing" }
}
figure lane_netlist $lane_netlist
figure lane_spef [expr {$lane_spef eq "" ? "none" : $lane_spef}]
if {$level eq "chip"} {
  figure top_netlist $top_netlist
  figure top_spef [expr {$top_spef eq "" ? "none" : $top_spef}]
}

# LIBRARIES
# The SRAMs have a typical view only, so their leakage is the same at
# every corner.
foreach lib [kit_libs $corner] { read_liberty $lib }
if {$level eq "chip"} {
  foreach macro {fakeram_256x128 fakeram_256x64} { read_liberty [macro_lib $macro] }
}

# NETLISTS
read_verilog $lane_netlist
if {$level eq "chip"} {
  read_verilog $top_netlist
  link_design carlow_fri
} else {
  link_design fold_lane
}

# A cell without a Liberty view is linked as an empty box and leaks
# nothing, so only fill, decap and tap cells may lack one.
set physical {ref_name =~ FILLER* || ref_name =~ DECAP* || ref_name =~ TAPCELL*}
set masters {}
foreach cell [get_cells -hierarchical *] { dict set masters [get_property $cell ref_name] 1 }
set missing {}
foreach master [dict keys $masters] {
  if {$master eq "fold_lane" || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
  if {![llength [get_lib_cells -quiet */$master]]} { lappend missing $master }
}
if {[llength $missing]} { error "power figures: no Liberty view for [join $missing {, }]" }

if {$level eq "chip"} {
  set found [lsort [lmap cell [get_cells -filter "ref_name == fold_lane" *] { get_full_name $cell }]]
  if {$found ne [lsort $lane_instances]} {
    error "power figures: the lanes in $top_netlist are {$found}, not {$lane_instances}"
  }
}
progress linked

# PARASITICS
# Leakage does not depend on them. They are read when given, so that the
# session times the same design as the flat timing.
if {$level eq "chip"} {
  if {$lane_spef ne ""} {
    foreach instance $lane_instances { read_spef -path $instance $lane_spef }
  }
  if {$top_spef ne ""} { read_spef $top_spef }
} elseif {$lane_spef ne ""} {
  read_spef $lane_spef
}
progress "parasitics read"

# LEAKAGE
# No activity is set. Leakage that depends on the state of a cell's pins is
# weighted by the timer's default duty of 0.5, not by a workload.
proc part {key cells} {
  set sum 0.0
  set count 0
  if {[llength $cells]} {
    set text [captured [list report_power -instances $cells -format json -digits 6]]
    set values [regexp -all -inline {"leakage": ([-+0-9.eE]+)} $text]
    if {![llength $values]} { error "power figures: no leakage reported for $key" }
    foreach {match value} $values { set sum [expr {$sum + $value}] }
    set count [expr {[llength $values] / 2}]
  }
  figure ${key}_leakage_w $sum
  figure ${key}_cells $count
  return $sum
}

set text [captured {report_power -format json -digits 6}]
foreach group {Sequential Combinational Macro Total} {
  if {![regexp "\"$group\": \{\[^\}\]*\"leakage\": (\[-+0-9.eE\]+)" $text -> value]} {
    error "power figures: no $group leakage in report_power"
  }
  figure leakage_[string tolower $group]_w $value
  set design($group) $value
}

# Hold cells are named hold<N>. The lane also has registers named hold0, so
# the name is matched whole.
set slvt "ref_name =~ *_ASAP7_75t_SL && !($physical)"
part hold [get_cells -regexp {hold[0-9]+}]
part slvt [get_cells -filter $slvt *]

# Each standard cell's leakage in the lane alone, for the estimates of a
# change that removes or swaps cells.
if {$level eq "lane"} {
  set text [captured [list report_power -instances [get_cells -filter "!($physical)" *] -format json -digits 9]]
  set rows [regexp -all -inline {"name": "([^"]+)",[^\}]*"leakage": ([-+0-9.eE]+)} $text]
  if {![llength $rows]} { error "power figures: no leakage reported for the lane's cells" }
  set handle [open $out_dir/${name}_instances.tsv w]
  puts $handle "instance\tleakage_w"
  foreach {match instance value} $rows { puts $handle "$instance\t$value" }
  close $handle
  figure instances_listed [expr {[llength $rows] / 3}]
}

# The parts must add up to the design's total within the rounding of the
# reports, or a cell was left out or counted twice.
if {$level eq "chip"} {
  part chip_hold [get_cells -hierarchical -regexp {hold[0-9]+}]
  part chip_slvt [get_cells -hierarchical -filter $slvt *]
  set parts 0.0
  foreach instance $lane_instances {
    set index [regsub -all {\D} [lindex [split $instance .] 0] ""]
    set parts [expr {$parts + [part lane$index [get_cells $instance]]}]
  }
  set parts [expr {$parts + [part top [get_cells -filter "ref_name != fold_lane && ref_name !~ fakeram* && !($physical)" *]]}]
  set parts [expr {$parts + [part sram [get_cells -filter "ref_name =~ fakeram*" *]]}]
  figure parts_leakage_w $parts
  if {abs($parts - $design(Total)) > 1e-4 * $design(Total) + 1e-9} {
    error "power figures: the parts leak $parts W, the design $design(Total) W"
  }
}

figure seconds [elapsed]
figure complete 1
puts "power figures $name: leakage [format %.2f [expr {$design(Total) * 1e6}]] uW, [elapsed] s"
