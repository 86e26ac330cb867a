# ----------------------------------------------------------------------
# def_to_db.tcl: a routed DEF as the flow's database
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
write_db $::env(DB_FILE)
