# ----------------------------------------------------------------------
# eco_endpoints.tcl: slack at the ECO's changed and new endpoints
# ----------------------------------------------------------------------

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(DB_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# Endpoints by bank, worst of each
set check $::env(CHECK)
set out [open $::env(REPORT_FILE) w]
puts $out [format "%-34s %6s %10s  %s" "bank" "pins" "$check ps" "worst endpoint"]
foreach bank $::env(BANKS) {
  # Released registers keep their escaped brackets, new ones do not.
  set pins [get_pins -quiet "${bank}/D"]
  if {[llength $pins] == 0} {
    set pins [get_pins -quiet "[string map {[ \\[ ] \\]} $bank]/D"]
  }
  if {[llength $pins] == 0} {
    puts $out [format "%-34s %6d %10s" $bank 0 "absent"]
    continue
  }
  set worst ""
  set worst_pin ""
  foreach pin $pins {
    set slack [get_property $pin [expr {$check eq "setup" ? "slack_max" : "slack_min"}]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set worst_pin [get_full_name $pin]
    }
  }
  puts $out [format "%-34s %6d %10.1f  %s" $bank [llength $pins] $worst $worst_pin]
}
close $out
