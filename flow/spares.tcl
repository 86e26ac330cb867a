# ----------------------------------------------------------------------
# spares.tcl: spare cell groups on a grid over the rows
# ----------------------------------------------------------------------

set spare_block [ord::get_db_block]
set spare_dbu   [$spare_block getDbUnitsPerMicron]

# Group mix, in the order that the cells abut in their row
set spare_mix {
  inv1   INVx1_ASAP7_75t_L   2
  inv2   INVx2_ASAP7_75t_L   2
  nand2  NAND2x1_ASAP7_75t_L 2
  nor2   NOR2x1_ASAP7_75t_L  2
  aoi22  AOI22x1_ASAP7_75t_L 1
  oai22  OAI22x1_ASAP7_75t_L 1
  xor2   XOR2x1_ASAP7_75t_L  1
  buf    BUFx2_ASAP7_75t_L   1
  sdff   SDFHx1_ASAP7_75t_L  2
  icg    ICGx1_ASAP7_75t_R   1
  tielo  TIELOx1_ASAP7_75t_L 1
  tiehi  TIEHIx1_ASAP7_75t_L 1
}

# Units where control fixes are most likely
set spare_dense_units {u_assembler u_in_parser u_config}

# Search window around a grid point
set spare_window_rows 1
set spare_window_um   2.0

# ----------------------------------------------------------------------
# Rows, sites and grid
# ----------------------------------------------------------------------

set spare_rows {}
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  lappend spare_rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$row getOrient] \
    [[$row getSite] getWidth] [lindex [$row getOrigin] 0]]
}
if {[llength $spare_rows] == 0} {
  utl::error FLW 960 "no rows in the block"
}
set first_site  [[lindex [$spare_block getRows] 0] getSite]
set row_height  [$first_site getHeight]
set site_width  [$first_site getWidth]

# The pitch is 64 rows, which is also a whole number of sites, so that
# every grid column starts on the site grid.
set spare_pitch [expr {64 * $row_height}]
if {$spare_pitch % $site_width != 0} {
  utl::error FLW 961 "grid pitch of 64 rows is not a whole number of sites"
}

set core [$spare_block getCoreArea]
set grid_x0 [expr {[$core xMin] + $spare_pitch / 2}]
set grid_y0 [expr {[$core yMin] + $spare_pitch / 2}]
set grid_columns [expr {([$core xMax] - $grid_x0) / $spare_pitch + 1}]
set grid_rows    [expr {([$core yMax] - $grid_y0) / $spare_pitch + 1}]

set spare_masters {}
set group_width 0
foreach {kind name count} $spare_mix {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 962 "no master $name for the spare $kind"
  }
  dict set spare_masters $kind $master
  incr group_width [expr {$count * [$master getWidth]}]
}
set group_area [expr {double($group_width) * $row_height / ($spare_dbu * $spare_dbu)}]

# ----------------------------------------------------------------------
# Obstacles
# ----------------------------------------------------------------------

# Fixed cells (taps, row ends) by row, macros with their halos, and
# placement blockages
set fixed_by_row [dict create]
set spare_keepouts {}
foreach inst [$spare_block getInsts] {
  if {![$inst isFixed]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend spare_keepouts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
    }
    continue
  }
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    dict lappend fixed_by_row $y [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  lappend spare_keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------
# Placement of one group
# ----------------------------------------------------------------------

proc spare_row_at {rows x y} {
  foreach row $rows {
    lassign $row x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $row
    }
  }
  return {}
}

proc spare_row_holding {rows x0 x1 y} {
  foreach row $rows {
    lassign $row row_x0 row_y0 row_x1
    if {$row_y0 == $y && $x0 >= $row_x0 && $x1 <= $row_x1} {
      return $row
    }
  }
  return {}
}

proc spare_free {x0 y0 x1 y1 fixed_by_row keepouts} {
  if {[dict exists $fixed_by_row $y0]} {
    foreach span [dict get $fixed_by_row $y0] {
      if {[lindex $span 0] < $x1 && $x0 < [lindex $span 1]} {
        return 0
      }
    }
  }
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$bx0 < $x1 && $x0 < $bx1 && $by0 < $y1 && $y0 < $by1} {
      return 0
    }
  }
  return 1
}

# Lower-left corner and row orientation of a free slot near the point,
# "no row" when no row covers the point, or "blocked".
proc spare_slot {x y width height window_sites window_rows rows fixed_by_row keepouts} {
  set home [spare_row_at $rows $x $y]
  if {$home eq ""} {
    return "no row"
  }
  lassign $home home_x0 home_y0 home_x1 home_y1 orient site origin_x
  set start [expr {$origin_x + (($x - $width / 2 - $origin_x) / $site) * $site}]
  for {set step 0} {$step <= $window_sites} {incr step} {
    foreach shift [lsort -unique -integer [list $step [expr {-$step}]]] {
      foreach row_step [list 0 -1 1] {
        if {abs($row_step) > $window_rows} continue
        set x0 [expr {$start + $shift * $site}]
        set y0 [expr {$home_y0 + $row_step * $height}]
        set row [spare_row_holding $rows $x0 [expr {$x0 + $width}] $y0]
        if {$row eq ""} continue
        if {($x0 - [lindex $row 6]) % [lindex $row 5] != 0} continue
        if {[spare_free $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}] $fixed_by_row $keepouts]} {
          return [list $x0 $y0 [lindex $row 4]]
        }
      }
    }
  }
  return "blocked"
}

# Group number, its cells abutted from x0 in the row at y0, every input
# on the group's tie-low net. Returns the instance names.
proc spare_group {block group x0 y0 orient mix masters} {
  set tie [odb::dbNet_create $block spare_g${group}_tie_low]
  set names {}
  set x $x0
  foreach {kind name count} $mix {
    set master [dict get $masters $kind]
    for {set k 1} {$k <= $count} {incr k} {
      set inst [odb::dbInst_create $block $master spare_g${group}_${kind}_${k}]
      $inst setOrient $orient
      $inst setLocation $x $y0
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type eq "POWER" || $type eq "GROUND"} continue
        if {[$iterm isInputSignal] || ($kind eq "tielo" && [$iterm isOutputSignal])} {
          $iterm connect $tie
        }
      }
      incr x [$master getWidth]
      lappend names [$inst getName]
    }
  }
  return $names
}

# ----------------------------------------------------------------------
# Grid points
# ----------------------------------------------------------------------

set window_sites [expr {int(round($spare_window_um * $spare_dbu / $site_width))}]
set spare_placements {}
set skipped [dict create "no row" 0 "blocked" 0]

for {set j 0} {$j < $grid_rows} {incr j} {
  for {set i 0} {$i < $grid_columns} {incr i} {
    set x [expr {$grid_x0 + $i * $spare_pitch}]
    set y [expr {$grid_y0 + $j * $spare_pitch}]
    set slot [spare_slot $x $y $group_width $row_height $window_sites $spare_window_rows \
      $spare_rows $fixed_by_row $spare_keepouts]
    if {[llength $slot] != 3} {
      dict incr skipped $slot
      continue
    }
    dict lappend fixed_by_row [lindex $slot 1] [list [lindex $slot 0] [expr {[lindex $slot 0] + $group_width}]]
    lappend spare_placements [concat $slot grid]
  }
}
set grid_points [expr {$grid_rows * $grid_columns}]
set grid_groups [llength $spare_placements]

# ----------------------------------------------------------------------
# Dense squares over the control units
# ----------------------------------------------------------------------

# Synthesis keeps the unit prefix on registers only. Each unnamed gate
# takes the unit of the cells that it drives, found a level at a time
# back from the registers, so that a unit's logic counts with it.
set unit_of [dict create]
set unnamed {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[regexp {^\\?([A-Za-z_][A-Za-z0-9_]*(\\?\[[0-9]+\\?\])?)\.} [$inst getName] -> unit]} {
    dict set unit_of [$inst getName] [string map {\\ {}} $unit]
  } else {
    lappend unnamed $inst
  }
}
set loads_of [dict create]
foreach inst $unnamed {
  set loads {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [[$load getInst] getName]
      }
    }
  }
  dict set loads_of [$inst getName] $loads
}
for {set level 0} {$level < 16 && [dict size $loads_of] > 0} {incr level} {
  set found [dict create]
  dict for {name loads} $loads_of {
    foreach load $loads {
      if {[dict exists $unit_of $load]} {
        dict set found $name [dict get $unit_of $load]
        break
      }
    }
  }
  if {[dict size $found] == 0} break
  dict for {name unit} $found {
    dict set unit_of $name $unit
    dict unset loads_of $name
  }
}
set unassigned [dict size $loads_of]

# Placed cell area by grid square, and the control units' share of it
set square_area [dict create]
set square_control [dict create]
set placed_area 0.0
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  set box [$inst getBBox]
  set area [expr {double([$box dx]) * [$box dy] / ($spare_dbu * $spare_dbu)}]
  set placed_area [expr {$placed_area + $area}]
  set i [expr {int(floor(double([$box xCenter] - $grid_x0) / $spare_pitch))}]
  set j [expr {int(floor(double([$box yCenter] - $grid_y0) / $spare_pitch))}]
  if {$i < 0 || $j < 0 || $i >= $grid_columns - 1 || $j >= $grid_rows - 1} continue
  if {![dict exists $square_area $i,$j]} {
    dict set square_area $i,$j 0.0
    dict set square_control $i,$j 0.0
  }
  dict set square_area $i,$j [expr {[dict get $square_area $i,$j] + $area}]
  set name [$inst getName]
  if {[dict exists $unit_of $name] && [dict get $unit_of $name] in $spare_dense_units} {
    dict set square_control $i,$j [expr {[dict get $square_control $i,$j] + $area}]
  }
}

set dense_squares 0
set dense_skipped [dict create "no row" 0 "blocked" 0]
foreach square [lsort -dictionary [dict keys $square_area]] {
  set control [dict get $square_control $square]
  if {$control <= 0.5 * [dict get $square_area $square]} continue
  incr dense_squares
  lassign [split $square ,] i j
  set x [expr {$grid_x0 + $i * $spare_pitch + $spare_pitch / 2}]
  set y [expr {$grid_y0 + $j * $spare_pitch + $spare_pitch / 2}]
  set slot [spare_slot $x $y $group_width $row_height $window_sites $spare_window_rows \
    $spare_rows $fixed_by_row $spare_keepouts]
  if {[llength $slot] != 3} {
    dict incr dense_skipped $slot
    continue
  }
  dict lappend fixed_by_row [lindex $slot 1] [list [lindex $slot 0] [expr {[lindex $slot 0] + $group_width}]]
  lappend spare_placements [concat $slot dense]
}
set dense_groups [expr {[llength $spare_placements] - $grid_groups}]

# ----------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------

set def_orient {R0 N MX FS MY FN R180 S}
set map_file [file join $::env(RESULTS_DIR) spare_map.csv]
set map [open $map_file w]
puts $map "# generated by flow/spares.tcl after global placement"
puts $map "group,x_um,y_um,orientation,placement,cells"
set group 0
set spare_cells 0
foreach placement $spare_placements {
  lassign $placement x0 y0 orient placement_kind
  incr group
  set names [spare_group $spare_block $group $x0 $y0 $orient $spare_mix $spare_masters]
  incr spare_cells [llength $names]
  puts $map [format "%d,%.3f,%.3f,%s,%s,%s" $group [expr {double($x0) / $spare_dbu}] \
    [expr {double($y0) / $spare_dbu}] [dict get $def_orient $orient] $placement_kind [join $names " "]]
}
close $map

add_global_connection -net VDD -inst_pattern {^spare_g[0-9]+_.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^spare_g[0-9]+_.*} -pin_pattern {^VSS$} -ground
global_connect

# Repair and the tree builder leave the spares and their tie nets alone.
foreach inst [$spare_block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$spare_block getNets] {
  if {[string match spare_g*_tie_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set total_area [expr {$group * $group_area}]
puts [format "Spare cells (grid pitch %.3f um, origin %.3f %.3f um)" [expr {double($spare_pitch) / $spare_dbu}] \
  [expr {double($grid_x0) / $spare_dbu}] [expr {double($grid_y0) / $spare_dbu}]]
puts [format "  grid points              %5d  (%d columns, %d rows)" $grid_points $grid_columns $grid_rows]
puts [format "  grid groups              %5d" $grid_groups]
puts [format "  skipped, no row          %5d" [dict get $skipped "no row"]]
puts [format "  skipped, blocked         %5d" [dict get $skipped "blocked"]]
puts [format "  dense squares            %5d  (%s over half of the placed area)" $dense_squares [join $spare_dense_units ", "]]
puts [format "  dense groups             %5d" $dense_groups]
puts [format "  dense, no row            %5d" [dict get $dense_skipped "no row"]]
puts [format "  dense, blocked           %5d" [dict get $dense_skipped "blocked"]]
puts [format "  gates of no unit         %5d" $unassigned]
puts [format "  group width, area        %8.3f um  %.3f um2" [expr {double($group_width) / $spare_dbu}] $group_area]
puts [format "Spare cells: %d groups, %d cells, %.2f um2, %.2f%% of %.0f um2 of placed cells; map %s" \
  $group $spare_cells $total_area [expr {100.0 * $total_area / ($placed_area + $total_area)}] \
  [expr {$placed_area + $total_area}] $map_file]
