# ----------------------------------------------------------------------
# eco_cones.tcl: netlist edits of the ECO on the routed database
# ----------------------------------------------------------------------

read_db $::env(START_DB)

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Edit commands
# ----------------------------------------------------------------------

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 950 "ECO net $name is not in the database"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 951 "ECO instance $name is not in the database"
  }
  return $inst
}

proc new_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} {
    utl::error FLW 952 "ECO net $name exists already"
  }
  odb::dbNet_create [ord::get_db_block] $name
}

proc new_inst {name master_name connections} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 953 "no master $master_name for $name"
  }
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    utl::error FLW 954 "ECO instance $name exists already"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lappend ::eco_new_insts $name
  foreach {pin net_name} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 955 "$master_name has no pin $pin"
    }
    $iterm connect [find_net $net_name]
  }
}

# A changed register keeps its instance and takes its new cone on D.
proc connect {name pin net_name} {
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::eco_old_nets [$old getName]
  }
  $iterm connect [find_net $net_name]
  lappend ::eco_reconnected "$name/$pin"
}

# A gate is removed only once nothing reads it.
proc remove_inst {name} {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        utl::error FLW 956 "removed gate $name still drives [[$other getInst] getName]/[[$other getMTerm] getName]"
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      utl::error FLW 957 "removed gate $name drives a port"
    }
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      lappend nets $net
    }
  }
  lappend ::eco_removed_insts "$name [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

set eco_new_insts {}
set eco_old_nets {}
set eco_reconnected {}
set eco_removed_insts {}

source $::env(EDITS_FILE)

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

# Clock, scan enable and scan input of the new flops are connected at
# the clock and scan steps.
global_connect

set new_flops 0
foreach name $eco_new_insts {
  set inst [$block findInst $name]
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  incr new_flops
}

set out [open $::env(NEW_CELLS_FILE) w]
puts $out [join $eco_new_insts "\n"]
close $out

set out [open $::env(REMOVED_CELLS_FILE) w]
puts $out [join $eco_removed_insts "\n"]
close $out

set dangling 0
foreach name $eco_new_insts {
  foreach iterm [[$block findInst $name] getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL" && [$mterm getName] ni {CLK SE SI}} {
      puts "unconnected: $name/[$mterm getName]"
      incr dangling
    }
  }
}
if {$dangling > 0} {
  utl::error FLW 958 "$dangling pins of new cells are unconnected"
}

puts "ECO cones: [llength $eco_new_insts] new cells ($new_flops flops), [llength $eco_removed_insts] removed,\
  [llength $eco_reconnected] register inputs reconnected"

write_db $::env(OUT_DB)
