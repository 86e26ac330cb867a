# ----------------------------------------------------------------------
# picture_eco.tcl: image of the ECO region with its new cells
# ----------------------------------------------------------------------

set kit $::env(KIT_DIR)

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $kit/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $kit/lef/$macro.lef
}
read_def $::env(DEF_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# New cells and the box around them
set file [open $::env(NEW_CELLS_FILE) r]
set names [split [string trim [read $file]] \n]
close $file

set left 1e12
set bottom 1e12
set right -1e12
set top -1e12
set marked 0
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set box [$inst getBBox]
  set left   [expr {min($left, [$box xMin])}]
  set bottom [expr {min($bottom, [$box yMin])}]
  set right  [expr {max($right, [$box xMax])}]
  set top    [expr {max($top, [$box yMax])}]
  gui::highlight_inst [$inst getName] 0
  incr marked
}
if {$marked == 0} {
  utl::error FLW 970 "none of the new cells is in the DEF"
}
set margin [expr {5.0 * $dbu}]
set area [list [expr {($left - $margin) / $dbu}] [expr {($bottom - $margin) / $dbu}] \
               [expr {($right + $margin) / $dbu}] [expr {($top + $margin) / $dbu}]]
puts "ECO region: $marked new cells in [format {%.1f %.1f %.1f %.1f} {*}$area] um"

# Cells alone, without wiring or fill, so that the highlighted new
# cells stand out. The highlight needs the GUI, which runs offscreen.
set options {}
lappend options -display_option {Nets/* false}
lappend options -display_option [list "Instances/Physical/Fill cell" false]
save_image -area $area -width 1400 {*}$options $::env(IMAGE_FILE)

exit
