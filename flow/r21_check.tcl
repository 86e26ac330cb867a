# ----------------------------------------------------------------------
# r21_check.tcl: wiring and rule check of a routed DEF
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
set_thread_count $::env(NUM_THREADS)

set opens [check_wiring -verbose]
puts "Wiring faults: $opens"

detailed_route -check_only -output_drc $::env(CHECK_DRC)
