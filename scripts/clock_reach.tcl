# ----------------------------------------------------------------------
# clock_reach.tcl: register clock latency by distance from the pins
# ----------------------------------------------------------------------

# Runs in openroad on a routed DEF, with the environment of the clock
# report in scripts/checks.mk at the corner that SIGNOFF_ROLE names, and
# CLOCK_NAME and BAND_UM. Units are ps and um.

set kit_dir     $::env(KIT_DIR)
set clock_name  $::env(CLOCK_NAME)
set band        [expr {double($::env(BAND_UM))}]

read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_def $::env(DEF_FILE)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The kit's extraction rules, as in the clock report, unless its SPEF
# is already there.
if {[info exists ::env(SPEF_FILE)] && [file exists $::env(SPEF_FILE)]} {
  read_spef $::env(SPEF_FILE)
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $::env(SPEF_OUT)
  read_spef $::env(SPEF_OUT)
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Latency of each register clock pin
# ----------------------------------------------------------------------

# Latest rising arrival at the clock pin, with the corner's derates,
# against the Manhattan distance of the pin from the clock port. The
# driver that the constraints put on the port is outside, as in the
# clock report.
set port [$block findBTerm $clock_name]
lassign [$port getFirstPinLocation] found port_x port_y

set sinks {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![get_property $pin is_register_clock]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock_name} continue

  set iterm [sta::sta_to_db_pin $pin]
  set box   [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {(abs($x - $port_x) + abs($y - $port_y)) / double($dbu)}]
  lappend sinks [list $distance [get_property $pin arrival_max_rise] [get_full_name $pin]]
}

# Inputs of the tree's buffers, inverters and clock gates, for the
# earliest arrival at each distance, which the trunk sets.
set tree {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set name [string map {[ \\[ ] \\]} [$net getName]]
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock_name} continue
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend tree [list [expr {(abs($x - $port_x) + abs($y - $port_y)) / double($dbu)}] \
      [get_property $pin arrival_max_rise]]
  }
}

# The port's arrival is read once the sinks have built the timing graph.
set source [lindex [get_property [get_clocks $clock_name] sources] 0]
set source_late [get_property $source arrival_max_rise]

set bands [dict create]
set farthest {0.0 0.0 ""}
set latest   {0.0 0.0 ""}
foreach sink $sinks {
  lassign $sink distance arrival name
  set latency [expr {$arrival - $source_late}]
  set index [expr {int($distance / $band)}]
  dict lappend bands $index $latency
  if {$distance > [lindex $farthest 0]} {
    set farthest [list $distance $latency $name]
  }
  if {$latency > [lindex $latest 1]} {
    set latest [list $distance $latency $name]
  }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

puts "Clock $clock_name, $::env(SIGNOFF_ROLE) corner, latency of the register clock pins by distance from the port,"
puts "and the earliest arrival at an input of the tree's buffers and gates in the same band"
set earliest [dict create]
foreach pin $tree {
  lassign $pin distance arrival
  set index [expr {int($distance / $band)}]
  set latency [expr {$arrival - $source_late}]
  if {![dict exists $earliest $index] || $latency < [dict get $earliest $index]} {
    dict set earliest $index $latency
  }
}

puts [format "  %-14s %7s %9s %9s %9s %14s" "distance, um" sinks "min, ps" "mean, ps" "max, ps" "tree min, ps"]
foreach index [lsort -integer [dict keys $bands]] {
  set values [dict get $bands $index]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set tree_min "-"
  if {[dict exists $earliest $index]} {
    set tree_min [format %.1f [dict get $earliest $index]]
  }
  puts [format "  %5.0f to %5.0f %7d %9.1f %9.1f %9.1f %14s" [expr {$index * $band}] [expr {($index + 1) * $band}] \
    [llength $values] [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] \
    [tcl::mathfunc::max {*}$values] $tree_min]
}
puts [format "  farthest sink %.1f um, %.1f ps: %s" {*}$farthest]
puts [format "  latest sink %.1f um, %.1f ps: %s" {*}$latest]
