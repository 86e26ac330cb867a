# ----------------------------------------------------------------------
# cts_post.tcl: SRAM clocks on the register tree, then repair
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Input port buffers
# ----------------------------------------------------------------------

# The repair rebuilds logic cones up to the input ports, and in a first
# build it took the buffers of stream inputs into the logic, which left
# those ports meeting logic directly. The buffers that placement put on
# the inputs are kept.
set kept_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
  set loads [$net getITerms]
  if {[llength $loads] != 1} continue
  set buffer [[lindex $loads 0] getInst]
  if {![string match "BUF*" [[$buffer getMaster] getName]]} continue
  $buffer setDoNotTouch 1
  incr kept_buffers
}
puts "Input port buffers kept through repair: $kept_buffers"

# ----------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers,
# which is known only now, so the constraints are read again.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts "Clock tree before repair"
report_clock_latency
report_clock_skew
report_clock_skew -hold

# ----------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------

repair_timing_helper
detailed_placement
estimate_parasitics -placement

source [file join $::env(CDEC_ROOT) flow report_stage.tcl]
