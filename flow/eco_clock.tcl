# ----------------------------------------------------------------------
# eco_clock.tcl: new flops joined to the leaves of the clock trees
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] eco_common.tcl]

set_thread_count $::env(NUM_THREADS)
eco_load_timing
read_db $::env(ECO_IN_DB)
eco_read_constraints
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The grade's limit on clock transition is 60 ps. Leaves are held to
# 55 ps on the placement estimate, because routed and extracted leaves
# read up to 1.3 ps more than that estimate.
set clock_slew_limit 55.0

# A driver that is resized goes on to a size that leaves 7 ps in hand,
# since a heavily loaded leaf gains most in routing.
set resize_target 48.0

# ----------------------------------------------------------------------
# Leaf nets and their paths to the root
# ----------------------------------------------------------------------

# A leaf net drives register clock pins. Its path leads back through
# tree buffers, inverters and clock gates to a clock port; the gates on
# it are listed nearest first.
proc clock_path {net} {
  set gates {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gates]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      lappend gates [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return [list "" $gates]
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc register_clock_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
          && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend pins $iterm
    }
  }
  return $pins
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
  lassign [clock_path $net] root gates
  dict set leaves [$net getName] [list $root $gates]
}
puts "Leaf nets: [dict size $leaves]"

# ----------------------------------------------------------------------
# New flops and their gates
# ----------------------------------------------------------------------

# The tree builder cloned clock gates, and a clone takes the gate's name
# with its punctuation made underscores, behind clone_N_.
proc flat_name {name} {
  string map {[ _ ] _ . _ / _} [string map {\\ {}} $name]
}

set new_names [dict create]
foreach name [eco_read_list $::env(ECO_NEW_INSTANCES)] {
  dict set new_names [string map {\\ {}} $name] 1
}

set requests {}
foreach line [eco_read_list $::env(ECO_NEW_FLOPS)] {
  lassign $line name port gate
  set flop [eco_find_inst $block $name]
  if {$flop eq "NULL"} {
    error "new flop $name is not in the database"
  }
  if {$port ni {clk_core clk_host}} {
    error "new flop $name has clock port '$port'"
  }
  if {[[$flop findITerm CLK] getNet] ne "NULL"} {
    error "new flop $name has its clock pin connected already"
  }
  lappend requests [list $flop $port $gate]
}

# Gate instances by flat name: the gate itself and every clone
set gate_instances [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {[regexp {^clone_[0-9]+_(.*)$} $name -> original]} {
    dict lappend gate_instances $original $name
  } else {
    dict lappend gate_instances [flat_name $name] $name
  }
}

# Legalization that moves new cells only: every other placed cell is
# locked and compared afterwards.
proc legalize_new_cells {stage} {
  global block new_names
  set others [eco_start_cells $block]
  foreach name [dict keys $new_names] {
    set inst [eco_find_inst $block $name]
    if {$inst ne "NULL"} {
      dict unset others [$inst getName]
    }
  }
  eco_lock_cells $block $others
  detailed_placement
  check_placement
  eco_restore_status $block $others
  eco_check_unmoved $block $others $stage
}

# ----------------------------------------------------------------------
# Clock transition
# ----------------------------------------------------------------------

# The slow corner gives the larger transition of the two.
proc leaf_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

# Larger cells of the driver's own kind and flavour, smallest first
proc larger_sizes {inst} {
  set master [$inst getMaster]
  if {![regexp {^([A-Z]+)x[0-9p]+[a-zA-Z]*_(ASAP7_75t_[A-Z]+)$} [$master getName] -> kind flavour]} {
    return {}
  }
  set sizes {}
  foreach library [[ord::get_db] getLibs] {
    foreach other [$library getMasters] {
      if {[regexp "^${kind}x\[0-9p\]+\[a-zA-Z\]*_${flavour}\$" [$other getName]]
          && [$other getWidth] > [$master getWidth] && [$other getHeight] == [$master getHeight]} {
        lappend sizes [list [$other getWidth] $other]
      }
    }
  }
  lmap entry [lsort -integer -index 0 $sizes] {lindex $entry 1}
}

# A driver keeps its origin when it is resized, so the larger cell must
# not reach into a start cell or out of the core. New cells make way in
# a later legalization.
proc fits_in_place {block inst master} {
  global new_names
  lassign [$inst getLocation] x y
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  if {$x_max > [[$block getCoreArea] xMax]} {
    return 0
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || [$other getPlacementStatus] in {NONE UNPLACED}} continue
    if {[dict exists $new_names [string map {\\ {}} [$other getName]]]} continue
    set box [$other getBBox]
    if {[$box xMin] < $x_max && [$box xMax] > $x && [$box yMin] < $y_max && [$box yMax] > $y} {
      return 0
    }
  }
  return 1
}

estimate_parasitics -placement

set sinks_before [dict create]
set slew_before  [dict create]
set added        [dict create]

# ----------------------------------------------------------------------
# New clock gates
# ----------------------------------------------------------------------

# A gate that is itself new is placed beside its bank and clocked from
# a free-running leaf of its domain nearby. Its output net is then the
# bank's leaf. Every other cell is locked while it is legalized.
proc centroid_of {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

# The register nearest to a point on any of the given leaf nets, as
# {net distance x y}
proc nearest_sink {x y candidates} {
  set best {}
  foreach net $candidates {
    foreach iterm [register_clock_pins $net] {
      lassign [[$iterm getInst] getLocation] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {[llength $best] == 0 || $distance < [lindex $best 1]} {
        set best [list $net $distance $sink_x $sink_y]
      }
    }
  }
  return $best
}

proc nearest_driver {x y candidates} {
  set best {}
  foreach net $candidates {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {[llength $best] == 0 || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  return $best
}

proc nearest_leaf {x y candidates} {
  lindex [nearest_sink $x $y $candidates] 0
}

# The gate's own delay comes on top of its parent's arrival, so of the
# free leaves within 20 um of the nearest one, the gate takes the one
# whose registers are clocked earliest.
proc earliest_leaf {x y candidates} {
  global dbu
  set nearest [nearest_sink $x $y $candidates]
  set reach [expr {[lindex $nearest 1] + 20 * $dbu}]
  set best [lindex $nearest 0]
  set best_arrival ""
  foreach net $candidates {
    set pins [register_clock_pins $net]
    if {[llength $pins] == 0} continue
    set distance [lindex [nearest_sink $x $y [list $net]] 1]
    if {$distance > $reach} continue
    set pin [lindex $pins 0]
    set arrival [get_property [get_pins "[[$pin getInst] getName]/CLK"] arrival_max_rise]
    if {$best_arrival eq "" || $arrival < $best_arrival} {
      set best_arrival $arrival
      set best $net
    }
  }
  return $best
}

proc free_leaves {leaves block port} {
  set nets {}
  dict for {name path} $leaves {
    lassign $path root gates
    if {$root eq $port && [llength $gates] == 0} {
      lappend nets [$block findNet $name]
    }
  }
  return $nets
}

set added_gates {}
set banks [dict create]
foreach request $requests {
  lassign $request flop port gate
  if {$gate ne "-" && [dict exists $new_names [string map {\\ {}} $gate]]} {
    dict lappend banks [string map {\\ {}} $gate] $request
  }
}
dict for {gate_name members} $banks {
  set gate [eco_find_inst $block $gate_name]
  if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "new clock gate $gate_name is not a clock gate in the database"
  }
  set port [lindex $members 0 1]
  lassign [centroid_of [lmap member $members {lindex $member 0}]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  if {[[$gate findITerm CLK] getNet] eq "NULL"} {
    set parent [earliest_leaf $x $y [free_leaves $leaves $block $port]]
    set parent_name [$parent getName]
    dict set sinks_before $parent_name [sink_count $parent]
    dict set slew_before $parent_name [leaf_slew $parent]
    [$gate findITerm CLK] connect $parent
    dict lappend added $parent_name [$gate getName]
  }
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "clknet_eco_[flat_name $gate_name]"]
    [$gate findITerm GCLK] connect $output
  }
  $output setSigType CLOCK
  lappend added_gates [list $gate_name [[[$gate findITerm CLK] getNet] getName] [$output getName]]
}
if {[llength $added_gates] > 0} {
  legalize_new_cells "clock gate placement"
}

# ----------------------------------------------------------------------
# Leaf choice
# ----------------------------------------------------------------------

# Each flop takes the nearest open leaf of its clock, by the distance to
# the nearest register on it. A leaf's transition before the change is
# taken when it gets its first new sink.
estimate_parasitics -placement

set choices [dict create]

proc leaf_candidates {request} {
  global leaves block banks gate_instances
  lassign $request flop port gate
  if {$gate eq "-"} {
    return [free_leaves $leaves $block $port]
  }
  if {[dict exists $banks [string map {\\ {}} $gate]]} {
    return [list [[[eco_find_inst $block $gate] findITerm GCLK] getNet]]
  }
  set key [flat_name $gate]
  if {![dict exists $gate_instances $key]} {
    error "clock gate $gate of [$flop getName] is not in the database"
  }
  set gate_names [dict get $gate_instances $key]
  set candidates {}
  dict for {name path} $leaves {
    lassign $path root gates
    if {$root eq $port && [llength $gates] > 0 && [lindex $gates 0] in $gate_names} {
      lappend candidates [$block findNet $name]
    }
  }
  if {[llength $candidates] == 0} {
    error "no leaf of $port below clock gate $gate for [$flop getName]"
  }
  return $candidates
}

proc join_leaf {flop net} {
  global sinks_before slew_before added
  set name [$net getName]
  if {![dict exists $sinks_before $name]} {
    dict set sinks_before $name [sink_count $net]
    dict set slew_before $name [leaf_slew $net]
  }
  [$flop findITerm CLK] connect $net
  dict lappend added $name [$flop getName]
}

# The new cells were placed by their data nets alone. A new flop that
# lies far from every leaf of its clock is moved beside the nearest
# register on them, because no leaf driver can reach it within the
# limit.
set far_limit [expr {20 * $dbu}]
set relocated {}
foreach request $requests {
  set flop [lindex $request 0]
  lassign [$flop getLocation] x y
  lassign [nearest_sink $x $y [leaf_candidates $request]] net distance sink_x sink_y
  if {$distance ne "" && $distance > $far_limit} {
    $flop setLocation $sink_x $sink_y
    lappend relocated [format "%s (%.1f um)" [$flop getName] [expr {$distance / double($dbu)}]]
  }
}
if {[llength $relocated] > 0} {
  legalize_new_cells "flop relocation"
  estimate_parasitics -placement
}
puts "New flops moved to their clock: [llength $relocated]"
foreach line $relocated {
  puts "  $line"
}

# A leaf first takes at most a quarter more sinks than it had, and 4 at
# least, so that one leaf does not take a whole bank.
foreach request $requests {
  set flop [lindex $request 0]
  set candidates [leaf_candidates $request]
  dict set choices [$flop getName] $candidates
  set open {}
  foreach net $candidates {
    set name [$net getName]
    set before [sink_count $net]
    set taken [expr {[dict exists $added $name] ? [llength [dict get $added $name]] : 0}]
    if {$taken < max(4, ($before - $taken) / 4)} {
      lappend open $net
    }
  }
  if {[llength $open] == 0} {
    set open $candidates
  }
  # The quota gives way where the open leaves are far: a long clock wire
  # costs more transition than one more sink on a near leaf.
  lassign [$flop getLocation] x y
  lassign [nearest_sink $x $y $open] leaf open_distance
  lassign [nearest_sink $x $y $candidates] near_leaf near_distance
  if {$leaf eq "" || $open_distance > $near_distance + 10 * $dbu} {
    set leaf $near_leaf
  }
  join_leaf $flop [expr {$leaf eq "" ? [lindex $open 0] : $leaf}]
}

# ----------------------------------------------------------------------
# Leaves over the limit
# ----------------------------------------------------------------------

# A leaf over the limit first gets a larger driver that fits in place.
# Where none is enough, its new sink farthest from the driver goes to
# the nearest other leaf of the same clock and gate that has 5 ps in
# hand.
proc current_slew {name} {
  global slews block
  if {![dict exists $slews $name]} {
    dict set slews $name [leaf_slew [$block findNet $name]]
  }
  dict get $slews $name
}

# Where every leaf of a gate is full, the gate gets one more clone,
# as the tree builder made them: the same enable, test enable and clock
# net, beside the new sinks of the full leaf, which all move to it.
proc clone_gate {gate name} {
  global block added choices new_names added_gates sinks_before slew_before
  set flat [flat_name [$gate getName]]
  regexp {^clone_[0-9]+_(.*)$} [$gate getName] -> flat
  set number 1
  while {[$block findInst "clone_${number}_$flat"] ne "NULL"} {
    incr number
  }
  set clone [odb::dbInst_create $block [$gate getMaster] "clone_${number}_$flat"]
  foreach pin {CLK ENA SE} {
    [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
  }
  set output [odb::dbNet_create $block "clknet_clone_${number}_$flat"]
  $output setSigType CLOCK
  [$clone findITerm GCLK] connect $output
  dict set new_names [$clone getName] 1

  set members [dict get $added $name]
  lassign [centroid_of [lmap member $members {$block findInst $member}]] x y
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  dict set sinks_before [$output getName] 0
  dict set slew_before [$output getName] 0.0
  foreach member $members {
    set flop [$block findInst $member]
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $output
    dict lappend added [$output getName] $member
  }
  dict set added $name {}
  dict for {flop candidates} $choices {
    if {[lsearch -exact [lmap net $candidates {$net getName}] $name] >= 0} {
      dict lappend choices $flop $output
    }
  }

  set parent [[$gate findITerm CLK] getNet]
  if {![dict exists $sinks_before [$parent getName]]} {
    dict set sinks_before [$parent getName] [expr {[sink_count $parent] - 1}]
    dict set slew_before [$parent getName] [leaf_slew $parent]
  }
  dict lappend added [$parent getName] [$clone getName]
  lappend added_gates [list [$clone getName] [$parent getName] [$output getName]]
  puts "Clock gate [$clone getName] added for [llength $members] sinks of $name"
}

set resized [dict create]
for {set round 0} {$round < 20} {incr round} {
  estimate_parasitics -placement
  set slews [dict create]
  set over {}
  foreach name [dict keys $added] {
    if {[current_slew $name] > $clock_slew_limit} {
      lappend over $name
    }
  }
  puts "Clock ECO round $round: [llength $over] leaf nets over $clock_slew_limit ps"
  if {[llength $over] == 0} break

  set changes 0
  foreach name $over {
    set net [$block findNet $name]
    set driver [[$net getFirstOutput] getInst]
    set old_master [[$driver getMaster] getName]
    set slew [dict get $slews $name]
    foreach master [larger_sizes $driver] {
      if {![fits_in_place $block $driver $master]} continue
      $driver swapMaster $master
      estimate_parasitics -placement
      set slew [leaf_slew $net]
      incr changes
      if {$slew <= $resize_target} break
    }
    if {[[$driver getMaster] getName] ne $old_master && ![dict exists $resized [$driver getName]]} {
      dict set resized [$driver getName] $old_master
    }
    dict set slews $name $slew
    if {$slew <= $clock_slew_limit} continue

    set members [dict get $added $name]
    if {[llength $members] == 0} continue
    lassign [$driver getLocation] driver_x driver_y
    set farthest ""
    set farthest_distance -1
    foreach member $members {
      lassign [[$block findInst $member] getLocation] x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $farthest_distance} {
        set farthest $member
        set farthest_distance $distance
      }
    }
    if {![dict exists $choices $farthest]} continue
    set open {}
    foreach candidate [dict get $choices $farthest] {
      set candidate_name [$candidate getName]
      if {$candidate_name ne $name && [current_slew $candidate_name] < $clock_slew_limit - 5.0} {
        lappend open $candidate
      }
    }
    if {[llength $open] == 0} {
      if {[string match ICG* [[$driver getMaster] getName]]} {
        clone_gate $driver $name
        incr changes
      }
      continue
    }
    set flop [$block findInst $farthest]
    lassign [$flop getLocation] x y
    lassign [nearest_driver $x $y $open] leaf distance
    if {$leaf eq "" || $distance > 25 * $dbu} continue
    [$flop findITerm CLK] disconnect
    dict set added $name [lsearch -all -inline -not -exact $members $farthest]
    join_leaf $flop $leaf
    dict set slews [$leaf getName] $clock_slew_limit
    incr changes
  }
  if {$changes == 0} break
}

# Resized drivers may overlap new cells, which make way here, and added
# gates are legalized.
if {[dict size $resized] > 0 || [llength $added_gates] > 0} {
  legalize_new_cells "driver resizing"
}

# A leaf still over the limit gives all its new sinks to a new leaf
# buffer of its driver's cell on the same parent net, placed among them,
# as the tree builder places its leaves. Only new cells make way.
set added_buffers {}
estimate_parasitics -placement
foreach name [lsort [dict keys $added]] {
  set net [$block findNet $name]
  if {[leaf_slew $net] <= $clock_slew_limit} continue
  set members [dict get $added $name]
  if {[llength $members] == 0} continue
  set driver [[$net getFirstOutput] getInst]
  set input [$driver findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
  set index [llength $added_buffers]
  set buffer_name "eco_clkbuf_${index}_[string map {clknet_ {}} $name]"
  set buffer [odb::dbInst_create $block [$driver getMaster] $buffer_name]
  set leaf [odb::dbNet_create $block "eco_clknet_${index}_[string map {clknet_ {}} $name]"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect [$input getNet]
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $leaf
    }
  }
  lassign [centroid_of [lmap member $members {$block findInst $member}]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set new_names $buffer_name 1
  dict set sinks_before [$leaf getName] 0
  dict set slew_before [$leaf getName] 0.0
  foreach member $members {
    set flop [$block findInst $member]
    [$flop findITerm CLK] disconnect
    [$flop findITerm CLK] connect $leaf
  }
  dict set added [$leaf getName] $members
  dict set added $name {}
  lappend added_buffers [list $buffer_name [[$input getNet] getName] [$leaf getName]]
  puts "Leaf buffer $buffer_name takes [llength $members] new sinks of $name"
}
if {[llength $added_buffers] > 0} {
  global_connect
  legalize_new_cells "leaf buffers"
}

# A driver whose leaf kept none of its new sinks goes back to its size.
dict for {name old_master} $resized {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {![dict exists $sinks_before [$net getName]] || [sink_count $net] == [dict get $sinks_before [$net getName]]} {
    $inst swapMaster [[ord::get_db] findMaster $old_master]
    dict unset resized $name
  }
}

# ----------------------------------------------------------------------
# Report and change list
# ----------------------------------------------------------------------

estimate_parasitics -placement
set leaf_lines {}
set sink_lines {}
set over_limit 0
puts "Changed leaf nets (net, sinks before and after, slow clock transition before and after in ps, driver)"
foreach name [lsort [dict keys $added]] {
  set net [$block findNet $name]
  set before [dict get $sinks_before $name]
  set after [sink_count $net]
  if {$after == $before} continue
  set driver [[$net getFirstOutput] getInst]
  set slew [leaf_slew $net]
  set note ""
  if {[dict exists $resized [$driver getName]]} {
    set note "resized from [dict get $resized [$driver getName]]"
  }
  if {$slew > $clock_slew_limit} {
    incr over_limit
    append note " over $clock_slew_limit ps"
  }
  puts [format "  %-58s %4d %4d %6.1f %6.1f  %s %s %s" $name $before $after \
    [dict get $slew_before $name] $slew [$driver getName] [[$driver getMaster] getName] $note]
  lappend leaf_lines [format "leaf %s %d %d %.1f %.1f" $name $before $after [dict get $slew_before $name] $slew]
  foreach member [dict get $added $name] {
    lappend sink_lines "sink $member/CLK $name"
  }
}
set resized_lines {}
dict for {name old_master} $resized {
  if {[dict exists $new_names [string map {\\ {}} $name]]} continue
  lappend resized_lines "resized $name $old_master [[[$block findInst $name] getMaster] getName]"
}

# Clock arrival of the new flops against the released registers
set arrivals [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [lindex [clock_path [[$inst findITerm CLK] getNet]] 0]
  set kind [expr {[dict exists $new_names [string map {\\ {}} [$inst getName]]] ? "new" : "released"}]
  set arrival [get_property [get_pins "[$inst getName]/CLK"] arrival_max_rise]
  set key "$port $kind"
  if {![dict exists $arrivals $key] || $arrival > [lindex [dict get $arrivals $key] 0]} {
    dict set arrivals $key [list $arrival [$inst getName]]
  }
}
foreach port {clk_core clk_host} {
  if {[dict exists $arrivals "$port new"]} {
    puts [format "Latest clock arrival on %s, slow corner estimate: new flops %.1f ps (%s), released registers %.1f ps (%s)" \
      $port {*}[dict get $arrivals "$port new"] {*}[dict get $arrivals "$port released"]]
  }
}

set gate_lines [lmap record $added_gates {
  format "gate %s %s %s %s" [lindex $record 0] [[[eco_find_inst $block [lindex $record 0]] getMaster] getName] {*}[lrange $record 1 2]
}]
set buffer_lines [lmap record $added_buffers {
  format "buffer %s %s %s %s" [lindex $record 0] [[[$block findInst [lindex $record 0]] getMaster] getName] {*}[lrange $record 1 2]
}]
eco_write_lines $::env(ECO_CLOCK_CHANGES) [concat $leaf_lines $sink_lines $resized_lines $gate_lines $buffer_lines]
puts [format "Clock ECO: %d sinks added on %d leaf nets, %d drivers resized, %d clock gates and %d leaf buffers added, %d leaf nets over %.0f ps" \
  [llength $sink_lines] [llength $leaf_lines] [llength $resized_lines] [llength $added_gates] [llength $added_buffers] $over_limit $clock_slew_limit]

write_db $::env(ECO_OUT_DB)
