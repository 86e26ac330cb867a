# ----------------------------------------------------------------------
# eco_common.tcl: procedures shared by the ECO layout steps
# ----------------------------------------------------------------------

# Lists
proc eco_read_list {path} {
  set names {}
  set file [open $path r]
  foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend names $line
  }
  close $file
  return $names
}

proc eco_write_lines {path lines} {
  set file [open $path w]
  foreach line $lines {
    puts $file $line
  }
  close $file
}

# Instance names in the lists may be given as the netlist writes them
# or as the database holds them, with or without the escapes.
proc eco_find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]]
  }
  return $inst
}

# ----------------------------------------------------------------------
# Timing set-up
# ----------------------------------------------------------------------

# Both corners in one session, as the flow times them, with the
# constraints of the released database. The grade's derates come with
# those constraints.
proc eco_load_timing {} {
  define_corners slow fast
  foreach library $::env(SLOW_LIB_FILES) {
    read_liberty -corner slow $library
  }
  foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
  }
}

proc eco_read_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set_propagated_clock [all_clocks]
  source [file join $::env(KIT_DIR) setRC.tcl]
}

# ----------------------------------------------------------------------
# Start cells
# ----------------------------------------------------------------------

# Every placed cell that the step found is a start cell. Its place,
# orientation, status and master are kept, so that it can be locked
# around a legalization and compared afterwards.
proc eco_start_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {$status in {NONE UNPLACED}} continue
    dict set cells [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] $status [[$inst getMaster] getName]]
  }
  return $cells
}

proc eco_lock_cells {block cells} {
  dict for {name record} $cells {
    [$block findInst $name] setPlacementStatus LOCKED
  }
}

proc eco_restore_status {block cells} {
  dict for {name record} $cells {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus [lindex $record 3]
    }
  }
}

# A start cell that moved, turned or went missing ends the step, and so
# does one that changed its master where sizes are held.
proc eco_check_unmoved {block cells stage {hold_sizes 0}} {
  set moved {}
  set missing {}
  set resized {}
  dict for {name record} $cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend missing $name
      continue
    }
    lassign $record x y orient status master
    lassign [$inst getLocation] new_x new_y
    if {$new_x != $x || $new_y != $y || [$inst getOrient] ne $orient} {
      lappend moved "$name ($x $y $orient to $new_x $new_y [$inst getOrient])"
    }
    if {$hold_sizes && [[$inst getMaster] getName] ne $master} {
      lappend resized "$name ($master to [[$inst getMaster] getName])"
    }
  }
  puts [format "Start cells after %s: %d compared, %d moved, %d missing, %d resized" \
    $stage [dict size $cells] [llength $moved] [llength $missing] [llength $resized]]
  if {[llength $moved] > 0 || [llength $missing] > 0 || [llength $resized] > 0} {
    foreach line [lrange [concat $moved $missing $resized] 0 19] {
      puts "  $line"
    }
    error "$stage moved [llength $moved], removed [llength $missing] and resized [llength $resized] start cells"
  }
}
