# ----------------------------------------------------------------------
# handoff_timing.tcl: timing report of one mode and corner
# ----------------------------------------------------------------------

# Units are ps, fF and um. CHECKS names the path delays to report: max
# (setup side) and min (hold side).

set design    $::env(DESIGN_NAME)
set mode      $::env(SIGNOFF_MODE)
set corner    $::env(SIGNOFF_CORNER)
set role      $::env(SIGNOFF_ROLE)
set checks    $::env(CHECKS)
set spef_file $::env(SPEF_FILE)
set work_dir  $::env(WORK_DIR)

set_thread_count $::env(NUM_THREADS)

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(DB_FILE)
read_spef $spef_file

# Every file that the constraints source is listed in the report, in
# the order read.
set sourced {}
set record_source {apply {{command operation} {
  lappend ::sourced [file normalize [lindex $command end]]
}}}
trace add execution source enter $record_source
set ::clock_tree_built 1
source $::env(SDC_FILE)
trace remove execution source enter $record_source
set_propagated_clock [all_clocks]

proc sha256 {path} {
  lindex [exec sha256sum $path] 0
}

proc captured {script} {
  with_output_to_variable text [list uplevel #0 $script]
  set text [string trimright $text]
  if {$text eq ""} {
    return "No path."
  }
  return $text
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# A driver without parasitics is allowed only where it drives nothing.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare_drivers 0
set bare_loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  incr bare_drivers
  set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
  if {$net ne "NULL" && [$net getITermCount] + [$net getBTermCount] > 1} {
    lappend bare_loaded $name
  }
}
if {[llength $bare_loaded] > 0} {
  error "handoff_timing: loaded drivers without parasitics: [lrange $bare_loaded 0 9]"
}

# ----------------------------------------------------------------------
# Derate probes
# ----------------------------------------------------------------------

# Four arcs, measured with the derates in force and again without them:
# a register's clock to output, the clock buffer that drives that
# register, an SRAM's clock to read data, and the net from the register
# to one of its loads.
proc output_with_load {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -of_objects $net -filter "direction == input"]] > 0} {
      return $pin
    }
  }
  return ""
}

set probes {}
set srams {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  set cell [$pin instance]
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {[$master isBlock]} {
    lappend srams $cell
    if {![dict exists $probes sram]} {
      set output [output_with_load $cell]
      if {$output ne ""} {
        dict set probes sram [list $pin $output]
      }
    }
    continue
  }
  if {[dict exists $probes register]} continue
  set output [output_with_load $cell]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {$output eq "" || $driver eq ""} continue
  if {![string match BUF* [get_property [$driver instance] ref_name]]} continue
  set driver_input [get_pins -of_objects [$driver instance] -filter "direction == input"]
  set load [lindex [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] 0]
  dict set probes register [list $pin $output]
  dict set probes clock_buffer [list $driver_input $driver]
  dict set probes net [list $output $load]
}
foreach kind {register clock_buffer sram net} {
  if {![dict exists $probes $kind]} {
    error "handoff_timing: no arc found for the $kind derate probe"
  }
}

proc arc_delays {from to} {
  list [expr {[get_property $to arrival_max_rise] - [get_property $from arrival_max_rise]}] \
       [expr {[get_property $to arrival_min_rise] - [get_property $from arrival_min_rise]}]
}

set derated_arcs {}
dict for {kind ends} $probes {
  dict set derated_arcs $kind [arc_delays {*}$ends]
}

# ----------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------

# Latency of the rising edge from the clock port to every register and
# SRAM clock pin: earliest early arrival, and the least, mean and
# largest late arrival.
proc clock_insertion {} {
  set rows {}
  foreach clock [all_clocks] {
    set port [lindex [get_property $clock sources] 0]
    set port_late  [get_property $port arrival_max_rise]
    set port_early [get_property $port arrival_min_rise]
    set late {}
    set early {}
    set macros 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      lappend late  [expr {[get_property $pin arrival_max_rise] - $port_late}]
      lappend early [expr {[get_property $pin arrival_min_rise] - $port_early}]
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        incr macros
      }
    }
    lappend rows [list [get_name $clock] [llength $late] $macros \
      [tcl::mathfunc::min {*}$early] [tcl::mathfunc::min {*}$late] \
      [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [tcl::mathfunc::max {*}$late]]
  }
  return $rows
}

set derated_insertion [clock_insertion]

# ----------------------------------------------------------------------
# Path groups
# ----------------------------------------------------------------------

set sections {}
set check_names {max setup min hold}
set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]

set summary [format "%-6s %-12s %10s %12s %10s  %s" check group WNS TNS violating "worst endpoint"]
foreach delay $checks {
  foreach group $groups {
    set worst [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1 -endpoint_path_count 1]
    if {[llength $worst] == 0} {
      append summary \n [format "%-6s %-12s %10s %12s %10s  %s" [dict get $check_names $delay] $group - - - "no path"]
      continue
    }
    set failing [find_timing_paths -path_delay $delay -path_group [list $group] -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    set violating 0
    foreach end $failing {
      set slack [get_property $end slack]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr violating
      }
    }
    append summary \n [format "%-6s %-12s %10.1f %12.1f %10d  %s" [dict get $check_names $delay] $group \
      [get_property [lindex $worst 0] slack] $total $violating \
      [get_full_name [get_property [lindex $worst 0] endpoint]]]
  }
}
# The SRAMs have a typical view only, so the slack of a path that
# starts or ends at one is an estimate.
append summary \n\n "Paths that start or end at an SRAM ([llength $srams] SRAMs; estimates, typical-only views)"
foreach delay $checks {
  foreach {direction side} {into -to "out of" -from} {
    set ends [find_timing_paths -path_delay $delay $side $srams -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      append summary \n [format "  %-6s %-7s %10s" [dict get $check_names $delay] $direction -]
      continue
    }
    set worst [lindex $ends 0]
    append summary \n [format "  %-6s %-7s %10.1f  %s -> %s" [dict get $check_names $delay] $direction \
      [get_property $worst slack] [get_full_name [get_property $worst startpoint]] \
      [get_full_name [get_property $worst endpoint]]]
  }
}
foreach delay $checks {
  append summary \n\n [captured "report_wns -$delay -digits 1"]
  append summary \n [captured "report_tns -$delay -digits 1"]
  append summary \n [captured "report_worst_slack -$delay -digits 1"]
}
lappend sections "Summary by path group" $summary

# ----------------------------------------------------------------------
# Electrical
# ----------------------------------------------------------------------

set electrical [format "%-16s %s" "max transition" "[sta::max_slew_violation_count] pins over their limit"]
append electrical \n [format "%-16s %s" "max capacitance" "[sta::max_capacitance_violation_count] pins over their limit"]
append electrical \n [format "%-16s %s" "max fanout" "[sta::max_fanout_violation_count] pins over their limit"]
append electrical \n\n [captured {report_check_types -max_slew -max_capacitance -max_fanout -max_count 5 -digits 1}]

# Neither the kit's Liberty nor the constraints set a fanout limit, so
# the largest fanouts are listed instead.
set fanouts {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial]} continue
  set loads [expr {[$net getITermCount] + [$net getBTermCount] - 1}]
  lappend fanouts [list $loads [$net getName]]
}
append electrical \n\n "Largest fanouts (loads of the net)"
foreach entry [lrange [lsort -integer -decreasing -index 0 $fanouts] 0 4] {
  append electrical \n [format "  %6d  %s" {*}$entry]
}
lappend sections "Transition, capacitance and fanout" $electrical

# ----------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------

foreach delay $checks {
  set text ""
  foreach group $groups {
    append text "Path group $group, worst endpoints\n\n"
    append text [captured [list report_checks -path_delay $delay -path_group [list $group] \
      -group_path_count 10 -endpoint_path_count 1 -format end -digits 1]] \n\n
  }
  foreach group $groups {
    append text "Path group $group, worst path\n\n"
    append text [captured [list report_checks -path_delay $delay -path_group [list $group] \
      -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1]] \n\n
  }
  lappend sections "Worst [dict get $check_names $delay] paths" [string trimright $text]
}

# ----------------------------------------------------------------------
# Derates and uncertainty as set
# ----------------------------------------------------------------------

write_sdc $work_dir/${mode}_${corner}.sdc
set derates_set {}
set uncertainty_set {}
set sdc [open $work_dir/${mode}_${corner}.sdc]
foreach line [split [read $sdc] \n] {
  if {[string match "set_timing_derate *" $line]} {
    lappend derates_set $line
  } elseif {[string match "set_clock_uncertainty *" $line]} {
    lappend uncertainty_set $line
  }
}
close $sdc

# ----------------------------------------------------------------------
# Without derates
# ----------------------------------------------------------------------

unset_timing_derate
set nominal_insertion [clock_insertion]

set derate_table [format "%-13s %7s %7s  %s" kind late early arc]
foreach {kind label} {register "cell, data" clock_buffer "cell, clock" sram SRAM net net} {
  set ends [dict get $probes $kind]
  lassign [dict get $derated_arcs $kind] late early
  lassign [arc_delays {*}$ends] plain_late plain_early
  if {$plain_late <= 0 || $plain_early <= 0} {
    error "handoff_timing: the $kind probe has no delay to compare"
  }
  append derate_table \n [format "%-13s %7.3f %7.3f  %s -> %s" $label \
    [expr {$late / $plain_late}] [expr {$early / $plain_early}] \
    [get_full_name [lindex $ends 0]] [get_full_name [lindex $ends 1]]]
}

set insertion [format "%-9s %-8s %6s %6s %9s %9s %9s %9s" clock derates sinks srams "early min" "late min" "late mean" "late max"]
foreach {label rows} [list derated $derated_insertion nominal $nominal_insertion] {
  foreach row $rows {
    lassign $row clock sinks macros early_min late_min late_mean late_max
    append insertion \n [format "%-9s %-8s %6d %6d %9.1f %9.1f %9.1f %9.1f" \
      $clock $label $sinks $macros $early_min $late_min $late_mean $late_max]
  }
}
set sections [linsert $sections 2 "Clock insertion (rising edge, port to register and SRAM clock pins)" $insertion]

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set libraries {}
foreach library [get_libs *] {
  set conditions [$library default_operating_conditions]
  set key [format "process %.2f, %.2f V, %.0f C" \
    [$conditions process] [$conditions voltage] [$conditions temperature]]
  dict lappend libraries $key [get_name $library]
}
set corner_text [format "%-22s %s\n%-22s %s\n%-22s %s" \
  "mode, corner, role" "$mode, $corner, $role" \
  "database" $::env(DB_FILE) \
  "parasitics" "$spef_file (sha256 [sha256 $spef_file])"]
append corner_text \n [format "%-22s %d, none of them with a load" "drivers without wire" $bare_drivers]
dict for {key names} $libraries {
  append corner_text \n [format "%-22s %s: %d libraries (%s)" "Liberty" $key [llength $names] [join $names ", "]]
}

set derate_text "As set in the session (written back by write_sdc):\n"
append derate_text [join [lmap line $derates_set { string cat "  " $line }] \n]
append derate_text "\n\nMeasured as each arc's delay with the derates over its delay without them:\n"
append derate_text $derate_table

set uncertainty_text [format "%-9s %9s  %s" clock period "uncertainty as set"]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set lines [lsearch -all -inline $uncertainty_set "* $name"]
  append uncertainty_text \n [format "%-9s %9.1f  %s" $name [get_property $clock period] \
    [join [lmap line $lines { lrange $line 1 end-1 }] ", "]]
}

set sdc_text ""
foreach path $sourced {
  append sdc_text [format "%s  %s\n" [sha256 $path] $path]
}

set report [open $::env(REPORT_FILE) w]
puts $report "Timing report of $design: mode $mode, corner $corner"
puts $report "Checks: [join [lmap delay $checks { dict get $check_names $delay }] {, }]. Units: ps, fF."
set number 1
foreach {title text} [list "Corner" $corner_text "Derates" $derate_text "Clock uncertainty" $uncertainty_text \
                          "Constraints read" [string trimright $sdc_text] {*}$sections] {
  puts $report "\n[string repeat = 72]\n$number $title\n[string repeat = 72]\n"
  puts $report $text
  incr number
}
close $report
puts "handoff_timing: wrote $::env(REPORT_FILE)"
