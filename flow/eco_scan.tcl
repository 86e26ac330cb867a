# ----------------------------------------------------------------------
# eco_scan.tcl: new scan flops stitched into the released chains
# ----------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] eco_common.tcl]

set_thread_count $::env(NUM_THREADS)
read_db $::env(ECO_IN_DB)
set block [ord::get_db_block]

set chain_count 16
set mixed_chain 15
set lockup_name scan_lockup_latch
set balance_limit 0.10

# ----------------------------------------------------------------------
# Released chains
# ----------------------------------------------------------------------

# A chain runs from its scan_in buffer through the scan inputs of its
# flops, and in chain 15 through the lockup latch, to its scan_out
# buffer. Repair may have put buffers or inverter pairs into a link, so
# a link is followed through them to the next scan input. A flop that
# drives a reset tree reaches its successor deep inside that tree.
proc next_element {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 40 && [llength $nets] > 0} {incr depth} {
    set found {}
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {([string match SDF* $master] && $pin eq "SI")
            || ([$inst getName] eq $::lockup_name && $pin eq "D")
            || ([string match scan_out_buffer_* [$inst getName]] && $pin eq "A")} {
          lappend found $inst
        } elseif {[regexp {^(BUF|HB|INV)} $master] && ![string match scan_*_buffer_* [$inst getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    if {[llength $found] > 0} {
      return $found
    }
    set nets $next
  }
  return {}
}

proc output_net {inst} {
  foreach pin {QN Q Y} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Each chain as a list of its flops and the latch, head first
set chains [dict create]
for {set index 0} {$index < $chain_count} {incr index} {
  set buffer [$block findInst "scan_in_buffer_$index"]
  if {$buffer eq "NULL"} {
    error "no scan_in_buffer_$index"
  }
  set members {}
  set net [[$buffer findITerm Y] getNet]
  while 1 {
    set found [next_element $net]
    if {[llength $found] != 1} {
      error "chain $index breaks after [llength $members] elements: [llength $found] scan inputs follow net [$net getName]"
    }
    set inst [lindex $found 0]
    if {[string match scan_out_buffer_* [$inst getName]]} {
      if {[$inst getName] ne "scan_out_buffer_$index"} {
        error "chain $index ends on [$inst getName]"
      }
      break
    }
    lappend members $inst
    set net [output_net $inst]
  }
  dict set chains $index $members
}

# ----------------------------------------------------------------------
# New flops
# ----------------------------------------------------------------------

proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set source [$inst findITerm CLK]
    if {$source eq "NULL"} {
      set source [$inst findITerm A]
    }
    if {$source eq "NULL"} break
    set net [$source getNet]
  }
  return ""
}

set new_flops {}
foreach line [eco_read_list $::env(ECO_NEW_FLOPS)] {
  lassign $line name port
  set flop [eco_find_inst $block $name]
  if {$flop eq "NULL"} {
    error "new flop $name is not in the database"
  }
  set traced [clock_port [$flop findITerm CLK]]
  if {$traced ne $port} {
    error "new flop $name is clocked from '$traced', listed as $port"
  }
  foreach pin {SE SI} {
    if {[[$flop findITerm $pin] getNet] ne "NULL"} {
      error "new flop $name has $pin connected already"
    }
  }
  lappend new_flops [list $flop $port]
}

# ----------------------------------------------------------------------
# Links open to each domain
# ----------------------------------------------------------------------

# A new flop goes between two neighbours of a chain of its own domain,
# where it adds the least wire. Links into the lockup latch and into a
# scan_out buffer stay as they are, so no chain gets a new tail and no
# clk_host part ends on a new flop.
set lengths [dict create]
set host_count 0
foreach index [dict keys $chains] {
  set members [dict get $chains $index]
  dict set lengths $index [expr {[llength $members] - ($index == $mixed_chain ? 1 : 0)}]
  if {$index == $mixed_chain} {
    set host_count [lsearch -exact [lmap inst $members {$inst getName}] $lockup_name]
    if {$host_count < 0} {
      error "chain $mixed_chain has no $lockup_name"
    }
  }
}
set total [expr {[tcl::mathop::+ {*}[dict values $lengths]] + [llength $new_flops]}]
set mean [expr {double($total) / $chain_count}]
set longest_allowed [expr {int(floor($mean * (1.0 + $balance_limit)))}]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Links as {chain position domain ax ay bx by}: the new flop would go
# ahead of the member at that position.
proc chain_links {index members} {
  global block mixed_chain lockup_name
  set links {}
  lassign [center [$block findInst "scan_in_buffer_$index"]] previous_x previous_y
  set domain [expr {$index == $mixed_chain ? "clk_host" : "clk_core"}]
  set position 0
  foreach inst $members {
    lassign [center $inst] x y
    if {[$inst getName] eq $lockup_name} {
      set domain clk_core
    } else {
      lappend links [list $index $position $domain $previous_x $previous_y $x $y]
    }
    set previous_x $x
    set previous_y $y
    incr position
  }
  return $links
}

set links {}
foreach index [dict keys $chains] {
  lappend links {*}[chain_links $index [dict get $chains $index]]
}

# ----------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------

# New flops in placement order, south to north; each takes the cheapest
# open link of its domain in a chain below the longest allowed length.
set keyed {}
foreach entry $new_flops {
  lassign [center [lindex $entry 0]] x y
  lappend keyed [list $y $x $entry]
}
set ordered [lmap item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {lindex $item 2}]

set scan_enable [[$block findBTerm scan_en] getNet]
set added [dict create]
set extra_wire 0
foreach entry $ordered {
  lassign $entry flop port
  lassign [center $flop] x y
  set best ""
  set best_cost ""
  set link_index 0
  foreach link $links {
    lassign $link index position domain ax ay bx by
    if {$domain eq $port && [dict get $lengths $index] < $longest_allowed} {
      set cost [expr {abs($ax - $x) + abs($ay - $y) + abs($bx - $x) + abs($by - $y) - abs($bx - $ax) - abs($by - $ay)}]
      if {$best_cost eq "" || $cost < $best_cost} {
        set best_cost $cost
        set best $link_index
      }
    }
    incr link_index
  }
  if {$best eq ""} {
    error "no open link of $port for [$flop getName]"
  }
  lassign [lindex $links $best] index position domain ax ay bx by
  set members [dict get $chains $index]
  set next [lindex $members $position]

  # The next flop's scan input passes to the new flop, which then feeds
  # it from QN. SE joins the scan enable net of that neighbour, which is
  # a branch of the scan_en tree.
  set link_net [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$flop findITerm SI] connect $link_net
  [$next findITerm SI] connect [[$flop findITerm QN] getNet]
  set enable_net [[$next findITerm SE] getNet]
  [$flop findITerm SE] connect [expr {$enable_net eq "NULL" ? $scan_enable : $enable_net}]

  dict set chains $index [linsert $members $position $flop]
  dict incr lengths $index
  dict lappend added $index [$flop getName]
  if {$index == $mixed_chain && $port eq "clk_host"} {
    incr host_count
  }
  set extra_wire [expr {$extra_wire + $best_cost}]

  # The link splits in two, and links behind it move one place down.
  set links [lreplace $links $best $best \
    [list $index $position $domain $ax $ay $x $y] \
    [list $index [expr {$position + 1}] $domain $x $y $bx $by]]
  for {set k [expr {$best + 2}]} {$k < [llength $links]} {incr k} {
    set link [lindex $links $k]
    if {[lindex $link 0] != $index} break
    lset links $k 1 [expr {[lindex $link 1] + 1}]
  }
}
puts [format "Scan ECO: %d new flops stitched, %.1f um of extra chain wire by placement" \
  [llength $new_flops] [expr {$extra_wire / double([$block getDbUnitsPerMicron])}]]

# ----------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------

# Counted as at stitching: a flop of the smaller domain that takes data
# from the other domain within eight gates, or a flop of the other
# domain that takes data from it. Buffers and inverters do not count
# as gates here, since repair has added them since.
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set domain_of [$inst getName] [clock_port [$inst findITerm CLK]]
  }
}

proc cone_flops {net direction depth} {
  global domain_of
  set found {}
  set nets [list [list $net 0]]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set nets [lassign $nets item]
    lassign $item net level
    if {$net eq "NULL" || $level >= $depth || [dict exists $seen [$net getName]]} continue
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
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} continue
      set step [expr {[regexp {^(BUF|INV|HB)} [$master getName]] ? 0 : 1}]
      foreach iterm [$inst getITerms] {
        if {($direction eq "back" && [$iterm isInputSignal]) || ($direction ne "back" && [$iterm isOutputSignal])} {
          lappend nets [list [$iterm getNet] [expr {$level + $step}]]
        }
      }
    }
  }
  return $found
}

set counts [dict create clk_core 0 clk_host 0]
dict for {name port} $domain_of {
  dict incr counts $port
}
set smaller [expr {[dict get $counts clk_host] <= [dict get $counts clk_core] ? "clk_host" : "clk_core"}]
set first_stages [dict create]
dict for {name port} $domain_of {
  if {$port ne $smaller} continue
  set inst [$block findInst $name]
  foreach source [cone_flops [[$inst findITerm D] getNet] back 8] {
    if {[dict get $domain_of [$source getName]] ne $smaller} {
      dict set first_stages $name 1
    }
  }
  foreach load [cone_flops [[$inst findITerm QN] getNet] forward 8] {
    if {[dict get $domain_of [$load getName]] ne $smaller} {
      dict set first_stages [$load getName] 1
    }
  }
}
foreach index [dict keys $chains] {
  set tail [lindex [dict get $chains $index] end]
  if {[dict exists $first_stages [$tail getName]]} {
    error "chain $index ends on the synchronizer first stage [$tail getName]"
  }
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set report {}
lappend report "Scan chains (domain, length, head, tail)"
set flop_lengths {}
foreach index [lsort -integer [dict keys $chains]] {
  set members [dict get $chains $index]
  set flops [lsearch -all -inline -not -exact [lmap inst $members {$inst getName}] $lockup_name]
  set length [llength $flops]
  lappend flop_lengths $length
  set domain [expr {$index == $mixed_chain ? "clk_host+clk_core" : "clk_core"}]
  lappend report [format "  %2d  %-17s %6d  %s  %s" $index $domain $length [lindex $flops 0] [lindex $flops end]]
}
set longest  [tcl::mathfunc::max {*}$flop_lengths]
set shortest [tcl::mathfunc::min {*}$flop_lengths]
set mean [expr {double([tcl::mathop::+ {*}$flop_lengths]) / [llength $flop_lengths]}]
lappend report [format "Scan chains: %d flops, %d to %d a chain, mean %.1f; %d clk_host flops ahead of the lockup latch in chain %d; %d synchronizer first stages" \
  [tcl::mathop::+ {*}$flop_lengths] $shortest $longest $mean $host_count $mixed_chain [dict size $first_stages]]
foreach line $report {
  puts $line
}
eco_write_lines $::env(ECO_SCAN_REPORT) $report

puts "New flops by chain"
foreach index [lsort -integer [dict keys $added]] {
  puts [format "  %2d  %3d" $index [llength [dict get $added $index]]]
}
if {$longest > $mean * (1.0 + $balance_limit) || $shortest < $mean * (1.0 - $balance_limit)} {
  error [format "scan chains of %d to %d flops are not within %.0f%% of the mean %.1f" \
    $shortest $longest [expr {100 * $balance_limit}] $mean]
}

write_db $::env(ECO_OUT_DB)
