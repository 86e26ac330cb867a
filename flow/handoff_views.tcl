# ----------------------------------------------------------------------
# handoff_views.tcl: timing views, abstract and constraints
# ----------------------------------------------------------------------

# One session for each corner and mode, because with several corners
# loaded a timing view takes the slow corner's clock-to-output. VIEWS
# says what the session writes: the corner's Liberty, the LEF abstract,
# or the mode's constraints.

set out      $::env(HANDOFF_DIR)
set work_dir $::env(WORK_DIR)
set design   $::env(DESIGN_NAME)
set corner   $::env(SIGNOFF_CORNER)
set mode     $::env(SIGNOFF_MODE)
set views    $::env(VIEWS)

set_thread_count $::env(NUM_THREADS)

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(DB_FILE)

# The flow's final extraction serves both corners, since the kit has
# one set of extraction rules.
read_spef $::env(SPEF_FILE)

# ----------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------

# The grade set-up, read through the constraints, puts the corner's
# derates in force from SIGNOFF_ROLE.
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

if {"abstract" in $views} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}

# The derates are those of the grade at this corner. A second model
# without them shows what the model writer does with derates.
if {"liberty" in $views} {
  write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib
  unset_timing_derate
  write_timing_model -library_name ${design}_${corner}_underated $work_dir/${design}_${corner}_underated.lib
}

# The derates differ by corner, so they are left to the grade set-up,
# which is read after this file.
if {"constraints" in $views} {
  write_sdc $work_dir/${design}_$mode.sdc
  set written [open $work_dir/${design}_$mode.sdc]
  set sdc [open $out/${design}_$mode.sdc w]
  puts $sdc "# $design constraints, $mode mode, as timed on the routed block"
  puts $sdc "# Derates: source grade/grade.tcl after this file, with SIGNOFF_ROLE set to slow or fast."
  foreach line [split [read $written] \n] {
    if {![string match "set_timing_derate *" $line]} {
      puts $sdc $line
    }
  }
  close $written
  close $sdc
}
