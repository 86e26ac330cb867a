# ----------------------------------------------------------------------
# picture_spares.tcl: routed die with the spare cells marked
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
set die   [$block getDieArea]
set area  [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
                [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]

# Spare cells
set marked 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    gui::highlight_inst [$inst getName] 0
    incr marked
  }
}
if {$marked == 0} {
  utl::error FLW 971 "no spare cell in the DEF"
}
puts "Spare cells marked: $marked"

# Cells alone, without wiring or fill, so that the marked spares stand
# out. The highlight needs the GUI, which runs offscreen.
set options {}
lappend options -display_option {Nets/* false}
lappend options -display_option [list "Instances/Physical/Fill cell" false]
save_image -area $area -width 1400 {*}$options $::env(IMAGE_FILE)

exit
