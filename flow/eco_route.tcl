# ----------------------------------------------------------------------
# eco_route.tcl: ECO repair, incremental routing and fill
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] eco_common.tcl]

set_thread_count $::env(NUM_THREADS)
eco_load_timing
read_db $::env(ECO_IN_DB)
eco_read_constraints
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

source [file join $::env(KIT_DIR) fastroute.tcl]
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

proc report_slack {label} {
  puts "Timing $label"
  foreach corner {slow fast} {
    puts [format "  %-5s setup WNS %8.1f TNS %10.1f   hold WNS %8.1f TNS %9.1f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# ----------------------------------------------------------------------
# Nets with changed pins
# ----------------------------------------------------------------------

# A net whose pins changed in the earlier steps has an open or a dead
# end in its wiring. The layout tool's wiring check finds them, and its
# hook (ECO_WIRING_TCL) sets eco_stale_nets. The nets of new cells and
# of resized clock drivers are taken as well, because a pin of a new
# shape can still touch the old wire.
proc stale_nets {} {
  set ::eco_stale_nets {}
  source $::env(ECO_WIRING_TCL)
  return $::eco_stale_nets
}

set changed [dict create]
foreach name [stale_nets] {
  dict set changed $name 1
}
set wiring_faults [dict size $changed]

set new_cells [dict create]
foreach name [eco_read_list $::env(ECO_NEW_INSTANCES)] {
  set inst [eco_find_inst $block $name]
  if {$inst eq "NULL"} {
    error "new instance $name is not in the database"
  }
  dict set new_cells [$inst getName] 1
}
set resized {}
foreach line [eco_read_list $::env(ECO_CLOCK_CHANGES)] {
  if {[lindex $line 0] in {resized buffer}} {
    lappend resized [$block findInst [lindex $line 1]]
  }
}
foreach inst [concat [lmap name [dict keys $new_cells] {$block findInst $name}] $resized] {
  foreach net [signal_nets $inst] {
    dict set changed [$net getName] 1
  }
}
puts "Nets to route again: [dict size $changed] ($wiring_faults with wiring faults)"

# ----------------------------------------------------------------------
# Global routes of the changed nets
# ----------------------------------------------------------------------

# Each changed net loses its wire and is disconnected from one pin and
# connected again, so that the incremental session sees it as edited.
proc refresh_nets {block names} {
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}

global_route -start_incremental
refresh_nets $block [dict keys $changed]
global_route -end_incremental
estimate_parasitics -global_routing
report_slack "before repair (global routes)"

# ----------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------

# Clock transition of the changed leaves against the grade's 60 ps, at
# the slow corner, which gives the larger transition of the two.
proc sink_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  return $worst
}

proc extract_and_read {} {
  extract_parasitics -ext_model_file [file join $::env(KIT_DIR) rcx_patterns.rules]
  set spef_file "[file rootname $::env(ECO_OUT_DB)].spef"
  write_spef $spef_file
  read_spef $spef_file
}

# New flops by the clock that the resynthesized netlist gives them
set flop_clock [dict create]
foreach line [eco_read_list $::env(ECO_NEW_FLOPS)] {
  lassign $line name port gate
  set inst [eco_find_inst $block $name]
  dict set flop_clock [$inst getName] "$port $gate"
}
set leaf_names {}
foreach line [eco_read_list $::env(ECO_CLOCK_CHANGES)] {
  if {[lindex $line 0] eq "leaf"} {
    lappend leaf_names [lindex $line 1]
  }
}

# Routed wires can give a loaded leaf more transition than the placement
# estimate showed. A leaf over a limit hands its new sinks farthest from
# its driver to a leaf of the same clock within 30 um that has room, and
# both are routed again. This runs on global routes ahead of timing
# repair, whose estimate reads a few ps low, so it holds leaves to 50 ps
# there; after the detailed route, it mends what is still over 56 ps.
proc leaf_clock_and_sinks {net} {
  global flop_clock
  set key ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {[dict exists $flop_clock $name]} {
      set key [dict get $flop_clock $name]
      lappend sinks [$iterm getInst]
    }
  }
  list $key $sinks
}

# Tree buffers, inverters and clock gates are loads of a branch, not of
# a leaf.
proc is_tree_load {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && (![$master isSequential] || [string match ICG* [$master getName]])}
}

# Free-running leaves of a clock port, by the tree builder's names, with
# a buffer as driver and registers alone as loads. Some nets of leaf
# names drive further leaf buffers, and a sink there would be early.
proc free_leaf_names {block port} {
  set names {}
  foreach net [$block getNets] {
    if {![string match "clknet_leaf_*_$port" [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set registers_only 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_tree_load [$iterm getInst]]} {
        set registers_only 0
        break
      }
    }
    if {$registers_only} {
      lappend names [$net getName]
    }
  }
  return $names
}

set clock_moves {}
set dbu [$block getDbUnitsPerMicron]
proc balance_leaves {stage rounds limit room} {
  global block leaf_names clock_moves dbu route_args
  for {set round 0} {$round < $rounds} {incr round} {
    if {$stage eq "route"} {
      extract_and_read
    } else {
      estimate_parasitics -global_routing
    }
    set slews [dict create]
    foreach name $leaf_names {
      dict set slews $name [sink_slew [$block findNet $name]]
    }
    set over [lsort [dict keys [dict filter $slews script {name slew} [list expr "\$slew > $limit"]]]]
    puts "Clock leaves on $stage, round $round: [llength $over] over $limit ps"
    if {[llength $over] == 0} break
    set touched {}
    foreach name $over {
      set net [$block findNet $name]
      lassign [leaf_clock_and_sinks $net] key sinks
      if {[llength $sinks] == 0} continue
      lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
      set sinks [lsort -command [list apply {{x y a b} {
        lassign [$a getLocation] ax ay
        lassign [$b getLocation] bx by
        expr {(abs($bx - $x) + abs($by - $y)) - (abs($ax - $x) + abs($ay - $y))}
      }} $driver_x $driver_y] $sinks]
      foreach flop [lrange $sinks 0 1] {
        lassign [$flop getLocation] x y
        set best ""
        set best_distance [expr {30 * $dbu}]
        lassign $key port gate
        set others $leaf_names
        if {$gate eq "-"} {
          lappend others {*}[free_leaf_names $block $port]
        }
        foreach other_name [lsort -unique $others] {
          if {$other_name eq $name} continue
          if {![dict exists $slews $other_name]} {
            dict set slews $other_name [sink_slew [$block findNet $other_name]]
          }
          if {[dict get $slews $other_name] > $room} continue
          set other [$block findNet $other_name]
          set other_key [lindex [leaf_clock_and_sinks $other] 0]
          if {$other_key ne "" && $other_key ne $key} continue
          if {$other_key eq "" && $gate ne "-"} continue
          lassign [[[$other getFirstOutput] getInst] getLocation] other_x other_y
          set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
          if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
          }
        }
        if {$best eq ""} continue
        [$flop findITerm CLK] disconnect
        [$flop findITerm CLK] connect $best
        dict set slews [$best getName] $room
        lappend touched $name [$best getName]
        if {[lsearch -exact $leaf_names [$best getName]] < 0} {
          lappend leaf_names [$best getName]
          lappend clock_moves "leaf [$best getName]"
        }
        lappend clock_moves "sink [$flop getName]/CLK [$best getName]"
        puts "  [$flop getName] moves from $name to [$best getName]"
      }
    }
    if {[llength $touched] == 0} break
    global_route -start_incremental
    refresh_nets $block [lsort -unique $touched]
    global_route -end_incremental
    if {$stage eq "route"} {
      detailed_route {*}$route_args
    }
  }
}

balance_leaves "global routes" 8 50.0 44.0
report_slack "after clock leaves (global routes)"

# ----------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------

# Repair reaches only the changed nets and the new cells. Start cells
# are locked and kept by dont_touch, as are all other nets and every
# clock net, so that repair adds buffers on the new logic and sizes only
# new cells. Cells and nets under dont_touch before keep it.
set start_cells [eco_start_cells $block]
set unchanged [dict create]
dict for {name record} $start_cells {
  if {![dict exists $new_cells $name]} {
    dict set unchanged $name $record
  }
}
set held_cells {}
dict for {name record} $unchanged {
  set inst [$block findInst $name]
  if {![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
  if {[$net getSigType] eq "CLOCK" || ![dict exists $changed [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
eco_lock_cells $block $unchanged
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

set repair_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before_repair [$inst getName]]} {
    lappend repair_cells $inst
  }
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
detailed_placement
check_placement
eco_restore_status $block $unchanged
eco_check_unmoved $block $unchanged "ECO repair" 1

set repair_nets [dict create]
foreach inst $repair_cells {
  foreach net [signal_nets $inst] {
    dict set repair_nets [$net getName] 1
  }
}
refresh_nets $block [dict keys $repair_nets]
global_route -end_incremental
estimate_parasitics -global_routing
puts "Repair cells added: [llength $repair_cells], nets changed by repair: [dict size $repair_nets]"
report_slack "after repair (global routes)"
foreach name [dict keys $repair_nets] {
  dict set changed $name 1
}

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# Only the changed nets lost their wires; the router keeps the others.
# It can stop on a pin without an access point (DRT-1231) on a net that
# was not touched. Such nets lose their wires as well, and the route
# runs again.
set route_args [list -output_drc $::env(ECO_ROUTE_DRC) -droute_end_iter 64 -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} break
  set stuck {}
  foreach {match name} [regexp -all -inline {DRT-1231[^\n]*?net\s+(\S+)} $message] {
    lappend stuck [string trim $name "'\",."]
  }
  puts "Detailed route attempt $attempt stopped: $message"
  if {$attempt >= 3 || [llength $stuck] == 0} {
    error "detailed route failed: $message"
  }
  puts "Wires taken off [llength $stuck] nets without access: [lsort -unique $stuck]"
  global_route -start_incremental
  refresh_nets $block [lsort -unique $stuck]
  global_route -end_incremental
  foreach name $stuck {
    dict set changed $name 1
  }
}

balance_leaves "route" 4 56.0 46.0

# A weak driver that repair can not size, such as a full adder's sum,
# can still miss the slew limit where legalization put its new load a
# few um away. Such loads move beside the driver, ahead of the last
# repair round, which routes their nets again.
extract_and_read
report_slack "after the route and clock leaves (extracted)"
set slew_limit [expr {$::env(MAX_SLEW_PS) - 3.0}]
set near_moves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || ![dict exists $changed [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set driver_inst [$driver getInst]
  if {[dict exists $unchanged [$driver_inst getName]]} continue
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
  }
  if {$worst <= $slew_limit} continue
  lassign [$driver_inst getLocation] x y
  set count 0
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {$load eq $driver_inst || ![$iterm isInputSignal] || [dict exists $unchanged [$load getName]]} continue
    $load setLocation $x $y
    lappend near_moves $load
    incr count
  }
  puts [format "Slew %.1f ps on %s: %d new loads move beside its driver" $worst [$net getName] $count]
}
if {[llength $near_moves] > 0} {
  set places_before [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $unchanged [$inst getName]] && ![[$inst getMaster] isFiller]} {
      dict set places_before [$inst getName] [$inst getLocation]
    }
  }
  eco_lock_cells $block $unchanged
  detailed_placement
  check_placement
  eco_restore_status $block $unchanged
  eco_check_unmoved $block $unchanged "ECO slew moves" 1
  # The moved cells keep their old wires until they are routed again,
  # and repair on those stale parasitics buffers wires that no longer
  # exist. Their nets are therefore routed and extracted again first.
  set moved_nets [dict create]
  dict for {name place} $places_before {
    set inst [$block findInst $name]
    if {[$inst getLocation] ne $place} {
      foreach net [signal_nets $inst] {
        dict set moved_nets [$net getName] 1
        dict set changed [$net getName] 1
      }
    }
  }
  puts "Slew moves: [llength $near_moves] loads moved, [dict size $moved_nets] nets routed again"
  global_route -start_incremental
  refresh_nets $block [dict keys $moved_nets]
  global_route -end_incremental
  detailed_route {*}$route_args
  extract_and_read
  report_slack "after slew moves (extracted)"
}

# A leaf that took sinks after the repair is later by a few ps, which
# reaches hold on the paths into it, and the extracted wires can take a
# new net over its slew limit. One more round of repair on the extracted
# parasitics mends them, under the same locks, and its buffers are
# routed.
set held_cells {}
dict for {name record} $unchanged {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
  if {[$net getSigType] eq "CLOCK" || ![dict exists $changed [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
eco_lock_cells $block $unchanged
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $before_repair [$inst getName]]} {
    lappend hold_cells $inst
  }
}
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
detailed_placement
check_placement
eco_restore_status $block $unchanged
eco_check_unmoved $block $unchanged "ECO repair after the route" 1
# Repair may also have resized and so moved new cells: every cell that
# is not a start cell has its nets routed again.
set hold_nets [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $unchanged [$inst getName]] || [[$inst getMaster] isFiller]} continue
  foreach net [signal_nets $inst] {
    dict set hold_nets [$net getName] 1
    dict set changed [$net getName] 1
  }
}
puts "Repair round after the route: [llength $hold_cells] buffers on [dict size $hold_nets] nets"
global_route -start_incremental
refresh_nets $block [dict keys $hold_nets]
global_route -end_incremental
detailed_route {*}$route_args

# ----------------------------------------------------------------------
# Fill and supplies
# ----------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set fill_before [dict create]
foreach line [eco_read_list $::env(ECO_FILL_FILE)] {
  lassign $line name master x y
  dict set fill_before $name [list $master $x $y]
}
set same 0
set differs 0
set added 0
set fill_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} continue
  incr fill_count
  set name [$inst getName]
  if {![dict exists $fill_before $name]} {
    incr added
  } elseif {[dict get $fill_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr same
  } else {
    incr differs
  }
}
puts [format "Filler cells: %d placed, %d before; %d with the same name, cell and place, %d with a name of before on another cell or place, %d new names, %d names gone" \
  $fill_count [dict size $fill_before] $same $differs $added [expr {[dict size $fill_before] - $same - $differs}]]

# ----------------------------------------------------------------------
# Checks and result
# ----------------------------------------------------------------------

set faulty [stale_nets]
puts "Nets routed again: [dict size $changed], nets with wiring faults after the route: [llength $faulty]"
if {[llength $faulty] > 0} {
  error "the routed ECO has wiring faults on [llength $faulty] nets, such as [lrange $faulty 0 4]"
}
eco_check_unmoved $block $unchanged "ECO route" 1

extract_and_read
report_slack "after detailed route (extracted)"

set worst_leaf ""
set worst_slew 0.0
set leaves_over 0
foreach name $leaf_names {
  set net [$block findNet $name]
  set slew [sink_slew $net]
  if {$slew > 60.0} {
    incr leaves_over
  }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_leaf $name
  }
}
puts [format "Changed leaf nets, extracted: %d, %d over 60 ps, worst %.1f ps (%s)" \
  [llength $leaf_names] $leaves_over $worst_slew $worst_leaf]

eco_write_lines "[file rootname $::env(ECO_OUT_DB)]_clock_moves.txt" $clock_moves

write_db $::env(ECO_OUT_DB)
file copy -force $::env(ECO_SDC) $::env(ECO_OUT_SDC)
