# ----------------------------------------------------------------------
# path_classes.tcl: setup slack by path class at the slow corner
# ----------------------------------------------------------------------

# Runs in openroad on a placed or routed DEF with the slow corner's
# Liberty and the func constraints. Without a SPEF the parasitics are
# estimated from placement and the clocks stay ideal; with one, the
# clocks are propagated. Each failing endpoint counts once, in the
# class of its worst path.

read_lef $::env(KIT_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_def $::env(DEF_FILE)
source $::env(KIT_DIR)/setRC.tcl

# A routed layout has its tree, so the port budgets count from the
# tree's mean arrival.
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set parasitics "SPEF, propagated clocks"
} else {
  read_sdc $::env(SDC_FILE)
  estimate_parasitics -placement
  set parasitics "placement estimate, ideal clocks"
}

# ----------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------

# The first class whose start or end pattern matches takes the path.
set classes {
  entry_sum    end   {u_assembler.g_open*.bases_q* u_assembler.bases_sent*}
  table_read   start {g_lane*.u_rans_lane.u_table*.u_ram*}
  series_window end  {g_lane*.u_series_buf.*}
  lane_other   end   {g_lane*.u_rans_lane.*}
  assembler    end   {u_assembler.*}
}

proc path_class {start end} {
  foreach {name side patterns} $::classes {
    set pin [expr {$side eq "start" ? $start : $end}]
    foreach pattern $patterns {
      if {[string match $pattern $pin]} {
        return $name
      }
    }
  }
  return other
}

# ----------------------------------------------------------------------
# Failing endpoints
# ----------------------------------------------------------------------

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]

set names {}
foreach {name side patterns} $classes {
  lappend names $name
}
lappend names other
foreach name $names {
  set count($name) 0
  set total($name) 0.0
  set worst($name) 0.0
  set example($name) ""
}

foreach path $paths {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set name [path_class $start $end]
  incr count($name)
  set total($name) [expr {$total($name) + $slack}]
  if {$slack < $worst($name)} {
    set worst($name) $slack
    set example($name) "$start -> $end"
  }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set all_worst 0.0
set all_total 0.0
set report [open $::env(REPORT_FILE) w]
puts $report "Path classes, setup at SS, func mode ($parasitics)"
puts $report [format "%-14s %9s %12s %9s  %s" class wns_ps tns_ps failing worst_path]
foreach name $names {
  if {$count($name) == 0} {
    puts $report [format "%-14s %9s %12s %9d" $name "met" "0.0" 0]
    continue
  }
  puts $report [format "%-14s %9.1f %12.1f %9d  %s" $name $worst($name) $total($name) $count($name) $example($name)]
  set all_worst [expr {min($all_worst, $worst($name))}]
  set all_total [expr {$all_total + $total($name)}]
}
puts $report [format "%-14s %9.1f %12.1f %9d" all $all_worst $all_total [llength $paths]]
close $report
