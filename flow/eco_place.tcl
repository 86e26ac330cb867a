# ----------------------------------------------------------------------
# eco_place.tcl: ECO placement of the new cells only
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] eco_common.tcl]

set_thread_count $::env(NUM_THREADS)
read_db $::env(ECO_IN_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Filler cells
# ----------------------------------------------------------------------

# The routed database holds the flow's fillers and decaps. They are
# listed before removal, so that the route step can compare the new
# fill with them.
set fill_lines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fill_lines "[$inst getName] [[$inst getMaster] getName] [join [$inst getLocation]]"
  }
}
eco_write_lines $::env(ECO_FILL_FILE) $fill_lines
remove_fillers
puts "Filler cells removed: [llength $fill_lines]"

# ----------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------

set new_cells {}
foreach name [eco_read_list $::env(ECO_NEW_INSTANCES)] {
  set inst [eco_find_inst $block $name]
  if {$inst eq "NULL"} {
    error "new instance $name is not in the database"
  }
  if {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
    error "new instance $name is already placed ([$inst getPlacementStatus])"
  }
  lappend new_cells $inst
}
set unplaced 0
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
}
if {$unplaced != [llength $new_cells]} {
  error "$unplaced cells are unplaced, but [llength $new_cells] are listed as new"
}

set start_cells [eco_start_cells $block]
puts "Start cells: [dict size $start_cells], new cells: [llength $new_cells]"

# ----------------------------------------------------------------------
# Initial places
# ----------------------------------------------------------------------

# Each new cell goes to the centroid of the placed pins on its nets.
# Cells that meet only other new cells wait for a later pass.
proc pin_centroid {inst placed} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} continue
      set box [$other_inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

set placed [dict create]
dict for {name record} $start_cells {
  dict set placed $name 1
}
set waiting $new_cells
for {set pass 0} {$pass < 8 && [llength $waiting] > 0} {incr pass} {
  set next {}
  foreach inst $waiting {
    set centroid [pin_centroid $inst $placed]
    if {$centroid eq {}} {
      lappend next $inst
      continue
    }
    lassign $centroid x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  set waiting $next
}
if {[llength $waiting] > 0} {
  error "[llength $waiting] new cells have no placed pin on any net, such as [[lindex $waiting 0] getName]"
}

# Relaxation: each new cell moves to the mean of all pins on its nets,
# new cells' current places included. Nets of more than 16 pins pull
# too little to count.
proc relax_pass {cells} {
  set moved 0.0
  foreach inst $cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
      set terms [$net getITerms]
      if {[llength $terms] > 16} continue
      foreach other $terms {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        set box [$other_inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
      }
    }
    if {$count == 0} continue
    set master [$inst getMaster]
    set x [expr {int($sum_x / $count - [$master getWidth] / 2)}]
    set y [expr {int($sum_y / $count - [$master getHeight] / 2)}]
    lassign [$inst getLocation] old_x old_y
    set moved [expr {$moved + abs($x - $old_x) + abs($y - $old_y)}]
    $inst setLocation $x $y
  }
  return $moved
}
for {set pass 0} {$pass < 30} {incr pass} {
  set moved [relax_pass $new_cells]
}
puts [format "Relaxation: 30 passes, %.1f um moved in the last" [expr {$moved / $dbu}]]

# ----------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------

set targets [dict create]
foreach inst $new_cells {
  dict set targets [$inst getName] [$inst getLocation]
}

eco_lock_cells $block $start_cells
detailed_placement
check_placement
eco_restore_status $block $start_cells

set total 0.0
set worst 0.0
set worst_name ""
foreach inst $new_cells {
  lassign [dict get $targets [$inst getName]] x y
  lassign [$inst getLocation] new_x new_y
  set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
  set total [expr {$total + $distance}]
  if {$distance > $worst} {
    set worst $distance
    set worst_name [$inst getName]
  }
}
puts [format "New cells legalized: %d, displacement from the centroid mean %.2f um, worst %.2f um (%s)" \
  [llength $new_cells] [expr {$total / [llength $new_cells]}] $worst $worst_name]

eco_check_unmoved $block $start_cells "ECO placement"

write_db $::env(ECO_OUT_DB)
