# ----------------------------------------------------------------------
# scan_stitch.tcl: scan chains stitched by placement order
# ----------------------------------------------------------------------

# Runs after global placement. Chain 15 starts with the clk_host flops
# and continues through a lockup latch into clk_core flops; chains 0 to
# 14 hold clk_core flops only. Every chain gets the same share of the
# scan flops, so all 16 are within one flop of the mean. A chain runs
# along the placement in bands and never ends on a synchronizer's first
# stage. SDFH has only QN, so a chain inverts when its flop count is odd.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set chain_count 16
set mixed_chain 15
set band_height 10.8

# ----------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------

# The clock pin's net leads back through buffers, inverters and clock
# gates to a clock port.
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst   [$driver getInst]
    set source [$inst findITerm CLK]
    if {$source eq "NULL"} {
      set source [$inst findITerm A]
    }
    if {$source eq "NULL"} {
      return ""
    }
    set net [$source getNet]
  }
  return ""
}

set flops [dict create clk_core {} clk_host {}]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set port [clock_port_of [$inst findITerm CLK]]
  if {![dict exists $flops $port]} {
    utl::error FLW 920 "scan flop [$inst getName] is clocked from '$port', not from a clock port"
  }
  dict lappend flops $port $inst
  dict set domain_of [$inst getName] $port
}

# ----------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------

# A flop that takes data, a few gates deep, from a flop of the other
# domain is the first stage of a crossing: a synchronizer, or a register
# that a synchronized pointer qualifies. Only the cones of the smaller
# domain are walked, forward and back.
proc cone_flops {net direction domain_of depth} {
  set found {}
  set nets [list $net]
  set seen [dict create]
  for {set level 0} {$level < $depth && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      if {$direction eq "back"} {
        set driver [$net getFirstOutput]
        set insts [expr {$driver eq "NULL" ? {} : [list [$driver getInst]]}]
      } else {
        set insts {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            lappend insts [$iterm getInst]
          }
        }
      }
      foreach inst $insts {
        if {[dict exists $domain_of [$inst getName]]} {
          lappend found $inst
          continue
        }
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
          if {($direction eq "back" && [$iterm isInputSignal]) || ($direction ne "back" && [$iterm isOutputSignal])} {
            lappend next [$iterm getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

set smaller [expr {[llength [dict get $flops clk_host]] <= [llength [dict get $flops clk_core]] ? "clk_host" : "clk_core"}]
set first_stages [dict create]
foreach inst [dict get $flops $smaller] {
  foreach source [cone_flops [[$inst findITerm D] getNet] back $domain_of 8] {
    if {[dict get $domain_of [$source getName]] ne $smaller} {
      dict set first_stages [$inst getName] 1
    }
  }
  foreach load [cone_flops [[$inst findITerm QN] getNet] forward $domain_of 8] {
    if {[dict get $domain_of [$load getName]] ne $smaller} {
      dict set first_stages [$load getName] 1
    }
  }
}

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

# Bands of rows, walked west to east and back, so that each chain is a
# run of neighbours.
proc band_key {inst dbu band_height} {
  lassign [$inst getLocation] x y
  set band [expr {int($y / ($band_height * $dbu))}]
  set along [expr {$band % 2 == 0 ? $x : -$x}]
  list $band $along
}

proc placement_order {insts dbu band_height} {
  set keyed {}
  foreach inst $insts {
    lassign [band_key $inst $dbu $band_height] band along
    lappend keyed [list $band $along $inst]
  }
  # lsort is stable, so bands keep the order along them.
  set sorted [lsort -integer -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  lmap entry $sorted { lindex $entry 2 }
}

# A chain must not end on a first stage: the last flop trades places
# with the nearest earlier one that is none.
proc move_first_stage_from_end {members first_stages} {
  set last [expr {[llength $members] - 1}]
  for {set j $last} {$j >= 0} {incr j -1} {
    if {![dict exists $first_stages [[lindex $members $j] getName]]} break
  }
  if {$j >= 0 && $j < $last} {
    set tail [lindex $members $last]
    lset members $last [lindex $members $j]
    lset members $j $tail
  }
  return $members
}

set host_order [placement_order [dict get $flops clk_host] $dbu $band_height]
set core_order [placement_order [dict get $flops clk_core] $dbu $band_height]
set host_count [llength $host_order]
set total [expr {$host_count + [llength $core_order]}]

# Chain k takes flops floor(k * total / 16) up to the next chain's start.
# The mixed chain takes the first clk_core flops of the placement order,
# which lie in the south-west, near the clk_host root.
set lengths_by_chain [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  dict set lengths_by_chain $index [expr {($index + 1) * $total / $chain_count - $index * $total / $chain_count}]
}
set mixed_core_count [expr {[dict get $lengths_by_chain $mixed_chain] - $host_count}]
if {$mixed_core_count < 1} {
  utl::error FLW 923 "the clk_host domain has $host_count scan flops, more than one chain of [dict get $lengths_by_chain $mixed_chain]"
}

set host_part [move_first_stage_from_end $host_order $first_stages]
set mixed_core_part [lrange $core_order 0 [expr {$mixed_core_count - 1}]]
set chains [dict create]
dict set chains $mixed_chain [concat $host_part [move_first_stage_from_end $mixed_core_part $first_stages]]

set start $mixed_core_count
for {set index 0} {$index < $chain_count} {incr index} {
  if {$index == $mixed_chain} continue
  set end [expr {$start + [dict get $lengths_by_chain $index]}]
  set members [lrange $core_order $start [expr {$end - 1}]]
  dict set chains $index [move_first_stage_from_end $members $first_stages]
  set start $end
}
if {$start != [llength $core_order]} {
  utl::error FLW 924 "[expr {[llength $core_order] - $start}] clk_core scan flops left out of the chains"
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 921 "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Every scan port gets a buffer of its own beside its pin, as every
# other port has, so that no port meets a flop's scan mux directly.
# The later repairs would take out a buffer on a path that the
# functional mode cuts, so each one is kept by dont_touch.
set port_buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

proc port_buffer {block master name input output bterm} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}

# The lockup latch holds the last clk_host flop's value through the
# high phase of clk_host, so the first clk_core flop after it takes the
# value of the same shift cycle for any clock skew below half a period.
# It takes the clock from the clk_host port, ahead of every clock gate,
# and is placed on the flop that it feeds.
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]

proc lockup_latch {block master input flop} {
  set latch [odb::dbInst_create $block $master scan_lockup_latch]
  [$latch findITerm D] connect $input
  [$latch findITerm CLK] connect [[$block findBTerm clk_host] getNet]
  set output [odb::dbNet_create $block scan_lockup_out]
  [$latch findITerm Q] connect $output
  lassign [$flop getLocation] x y
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $output
}

foreach index [lsort -integer [dict keys $chains]] {
  set members [dict get $chains $index]
  if {[llength $members] == 0} {
    utl::error FLW 922 "chain $index has no flops"
  }

  # Head: scan_in drives the first flop through its buffer.
  set port [port_net $block "scan_in\[$index\]"]
  set net [odb::dbNet_create $block "scan_in_buffered_$index"]
  port_buffer $block $port_buffer_master "scan_in_buffer_$index" $port $net [$block findBTerm "scan_in\[$index\]"]
  set position 0
  foreach inst $members {
    if {$index == $mixed_chain && $position == $host_count} {
      set net [lockup_latch $block $lockup_master $net $inst]
    }
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $net
    set net [[$inst findITerm QN] getNet]
    incr position
  }

  # Tail: the last flop drives scan_out through a buffer, in place of
  # the tie cell that held the port.
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  $bterm disconnect
  set port [odb::dbNet_create $block "scan_out_port_$index"]
  $bterm connect $port
  port_buffer $block $port_buffer_master "scan_out_buffer_$index" $net $port $bterm
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        set driver [$iterm getInst]
        if {[string match TIE* [[$driver getMaster] getName]]} {
          odb::dbInst_destroy $driver
        }
      }
      odb::dbNet_destroy $old
    }
  }
}

# The port buffers and the latch join the supply nets like every other
# cell.
add_global_connection -net VDD -inst_pattern {^scan_(in|out)_buffer_.*|^scan_lockup_latch$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^scan_(in|out)_buffer_.*|^scan_lockup_latch$} -pin_pattern {^VSS$} -ground
global_connect

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set lengths {}
puts "Scan chains (domain, length, head, tail)"
foreach index [lsort -integer [dict keys $chains]] {
  set members [dict get $chains $index]
  set length [llength $members]
  lappend lengths $length
  set domain [expr {$index == $mixed_chain ? "clk_host+clk_core" : "clk_core"}]
  puts [format "  %2d  %-17s %6d  %s  %s" $index $domain $length \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
}
set longest  [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
puts [format "Scan chains: %d flops, %d to %d a chain, mean %.1f; %d clk_host flops ahead of the lockup latch in chain %d; %d synchronizer first stages" \
  [tcl::mathop::+ {*}$lengths] $shortest $longest $mean $host_count $mixed_chain [dict size $first_stages]]
