# ----------------------------------------------------------------------
# aging_derate.tcl: derates in force at the slow corner
# ----------------------------------------------------------------------

# Runs in openroad on the final DEF with the slow corner's Liberty. The
# constraints are read as sign-off reads them for one mode, and each
# derate is measured as the ratio of an arc's delay with the derates to
# its delay without them.

set report_file $::env(REPORT_FILE)
set mode        $::env(SIGNOFF_MODE)
set cell_late_min  [expr {double($::env(CELL_LATE_MIN))}]
set macro_late_min [expr {double($::env(MACRO_LATE_MIN))}]
set net_late_min   [expr {double($::env(NET_LATE_MIN))}]

read_lef $::env(KIT_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_def $::env(DEF_FILE)

set clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(KIT_DIR)/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------

# A register of the core clock (clock pin to output), a macro of the
# same clock (clock pin to read data), and the net from that register's
# output to one of its loads.
set register [lindex [all_registers -clock clk_core -edge_triggered] 0]
set macro ""
foreach cell [all_registers -clock clk_core] {
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    set macro $cell
    break
  }
}
if {$register eq "" || $macro eq ""} {
  error "aging_derate: no register or no macro on clk_core"
}

proc clock_pin {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  error "aging_derate: [get_full_name $cell] has no clock pin"
}

proc driven_output {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -of_objects $net -filter "direction == input"]] > 0} {
      return $pin
    }
  }
  error "aging_derate: [get_full_name $cell] drives nothing"
}

set register_clock  [clock_pin $register]
set register_output [driven_output $register]
set macro_clock     [clock_pin $macro]
set macro_output    [driven_output $macro]

# Late and early delay of each arc: the rise at its end, both edges
# being taken from the rising clock edge.
proc arc_delays {from to} {
  list [expr {[get_property $to arrival_max_rise] - [get_property $from arrival_max_rise]}] \
       [expr {[get_property $to arrival_min_rise] - [get_property $from arrival_min_rise]}]
}

# A net of a picosecond or two shows its derate only to the rounding of
# the arrivals, so the net arc is the longest register-to-load net among
# the first 500 registers of clk_core.
set net_delay_best -1.0
foreach cell [lrange [all_registers -clock clk_core -edge_triggered] 0 499] {
  if {[catch {driven_output $cell} output]} continue
  foreach load [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    # A load that the mode's case analysis leaves untimed has no arrival.
    if {[catch {lindex [arc_delays $output $load] 0} late] || ![string is double -strict $late] || abs($late) > 1000.0} {
      continue
    }
    if {$late > $net_delay_best} {
      set net_delay_best $late
      set net_output $output
      set net_load   $load
    }
  }
}

set arcs [dict create \
  register [list $register_clock $register_output] \
  macro    [list $macro_clock $macro_output] \
  net      [list $net_output $net_load]]

set derated {}
dict for {name ends} $arcs {
  dict set derated $name [arc_delays {*}$ends]
}
unset_timing_derate
set plain {}
dict for {name ends} $arcs {
  dict set plain $name [arc_delays {*}$ends]
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set failures 0
set report [open $report_file w]
puts $report "Derates at the slow corner, $mode mode ($::env(SIGNOFF_ROLE), $::env(SIGNOFF_CORNER))"
puts $report ""
puts $report [format "%-9s %-56s %7s %7s %7s %9s  %s" arc from late early "least" "delay ps" result]

set limits [dict create register $cell_late_min macro $macro_late_min net $net_late_min]
dict for {name ends} $arcs {
  lassign [dict get $derated $name] late early
  lassign [dict get $plain $name] plain_late plain_early
  if {$plain_late <= 0 || $plain_early <= 0} {
    puts $report [format "%-9s %-56s no delay to compare  FAIL" $name [get_full_name [lindex $ends 0]]]
    incr failures
    continue
  }
  set late_ratio  [expr {$late / $plain_late}]
  set early_ratio [expr {$early / $plain_early}]
  set least [dict get $limits $name]
  set result [expr {$late_ratio >= $least - 0.0005 ? "PASS" : "FAIL"}]
  if {$result eq "FAIL"} { incr failures }
  puts $report [format "%-9s %-56s %7.3f %7.3f %7.3f %9.1f  %s" \
    $name [get_full_name [lindex $ends 0]] $late_ratio $early_ratio $least $plain_late $result]
}

puts $report ""
puts $report [expr {$failures == 0 ? "aging derate: PASS" : "aging derate: FAIL ($failures)"}]
close $report

set text [open $report_file]
puts [read $text]
close $text
if {$failures > 0} {
  exit 1
}
