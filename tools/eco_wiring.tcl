# ----------------------------------------------------------------------
# eco_wiring.tcl: nets whose wiring no longer meets their pins
# ----------------------------------------------------------------------

# The layout tool's own wiring check lists opens, dead ends, rings and
# joints by net.
with_output_to_variable report { check_wiring -verbose }
set ::eco_stale_nets {}
foreach line [split $report \n] {
  if {[regexp {^(Open|DeadEnd|Ring|Joint)\s+(\S+)} $line -> kind name]} {
    lappend ::eco_stale_nets $name
  }
}
set ::eco_stale_nets [lsort -unique $::eco_stale_nets]
