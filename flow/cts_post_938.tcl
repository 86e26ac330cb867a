# ----------------------------------------------------------------------
# cts_post_938.tcl: input port buffers kept through repair
# ----------------------------------------------------------------------

# At 1.066 ns the repair after the tree rebuilds logic cones up to the
# input ports. In the first trial of the grade that took the buffers of
# 36 stream inputs into the logic, which left those ports meeting logic
# directly. The buffers that placement put on the inputs are kept.
set port_block [ord::get_db_block]
set kept_buffers 0
foreach bterm [$port_block getBTerms] {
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

# The release's repair follows unchanged.
source [file join $::env(CDEC_ROOT) flow cts_post.tcl]
