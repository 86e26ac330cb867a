# ----------------------------------------------------------------------
# picture_r21.tcl: image of the fix region, spares and new wires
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

# Used spares, from the map of the fix
set file [open $::env(SPARE_USE_FILE) r]
set spares {}
foreach line [split [read $file] \n] {
  if {[string match "spare_*" $line]} {
    set name [lindex [split $line ,] 0]
    if {$name ni $spares} {
      lappend spares $name
    }
  }
}
close $file

set left 1e12
set bottom 1e12
set right -1e12
set top -1e12
foreach name $spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 971 "used spare $name is not in the DEF"
  }
  set box [$inst getBBox]
  set left   [expr {min($left, [$box xMin])}]
  set bottom [expr {min($bottom, [$box yMin])}]
  set right  [expr {max($right, [$box xMax])}]
  set top    [expr {max($top, [$box yMax])}]
  gui::highlight_inst $name 0
}

# New nets of the fix in a second colour
set new_nets 0
foreach net [$block getNets] {
  if {[string match "cause_*" [$net getName]]} {
    gui::highlight_net [$net getName] 1
    incr new_nets
  }
}
set margin [expr {8.0 * $dbu}]
set area [list [expr {($left - $margin) / $dbu}] [expr {($bottom - $margin) / $dbu}] \
               [expr {($right + $margin) / $dbu}] [expr {($top + $margin) / $dbu}]]
puts "fix region: [llength $spares] used spares, $new_nets new nets in [format {%.1f %.1f %.1f %.1f} {*}$area] um"

# Other nets and fill off, so that the marked spares and wires stand
# out. The highlight needs the GUI, which runs offscreen.
set options {}
lappend options -display_option {Nets/Signal false}
lappend options -display_option {Nets/Clock false}
lappend options -display_option {Nets/Power false}
lappend options -display_option {Nets/Ground false}
lappend options -display_option [list "Instances/Physical/Fill cell" false]
save_image -area $area -width 1200 {*}$options $::env(IMAGE_FILE)

exit
