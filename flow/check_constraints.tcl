# ----------------------------------------------------------------------
# check_constraints.tcl: constraints, macros and supplies of a layout
# ----------------------------------------------------------------------

# Reads one mode's constraints on a placed database and writes what
# fails to FAILURE_FILE, one line each. The Makefile fails the build if
# that file is not empty. Units are ps and um.

foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_db $::env(DB_FILE)
source $::env(KIT_DIR)/setRC.tcl

set failures {}
set mode $::env(SIGNOFF_MODE)

# ----------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------

utl::teeStringBegin
read_sdc $::env(SDC_FILE)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log \n] {
  if {[regexp {not found|does nothing|is dropped|matches nothing} $line]} {
    lappend failures "$mode constraint: [string trim $line]"
  }
}

# ----------------------------------------------------------------------
# Clocks and loops
# ----------------------------------------------------------------------

estimate_parasitics -placement

utl::teeStringBegin
check_setup -verbose -no_clock -loops -generated_clocks -multiple_clock
set setup_log [utl::teeStringEnd]

# Spare flops (spare_ prefix) have their clock pins tied low until a
# metal fix connects them, so they are the one kind of unclocked
# register that may stand. The count line goes only if they are all.
set setup_lines {}
set spare_clock_pins 0
foreach line [split $setup_log \n] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[string match spare_*/CLK $line]} {
    incr spare_clock_pins
    continue
  }
  lappend setup_lines $line
}
foreach line $setup_lines {
  if {[regexp {There are ([0-9]+) unclocked register/latch pins} $line -> count] && $count == $spare_clock_pins} {
    continue
  }
  lappend failures "$mode setup: $line"
}
if {$spare_clock_pins > 0} {
  puts "$mode setup: $spare_clock_pins clock pins of spare flops left unclocked"
}

# ----------------------------------------------------------------------
# Untimed endpoints and ports
# ----------------------------------------------------------------------

# A mode may leave endpoints and ports untimed that another mode times,
# such as the scan ports in functional mode. Each list goes to a file,
# and the Makefile fails on what no mode times.
proc write_names {file_name options} {
  utl::teeStringBegin
  check_setup -verbose {*}$options
  set text [utl::teeStringEnd]
  set handle [open $file_name w]
  foreach line [split $text \n] {
    set word [string trim $line]
    if {$word ne "" && ![string match Warning* $word]} {
      puts $handle $word
    }
  }
  close $handle
}

write_names $::env(ENDPOINT_FILE) -unconstrained_endpoints
write_names $::env(PORT_FILE) {-no_input_delay -no_output_delay}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "macro $name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

# Every supply pin of every instance sits on a supply net of its kind.
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend failures "[expr {$open_supplies - 10}] more supply pins are not on a supply net"
}

# Each supply net has pins on the block's boundary.
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    lappend failures "supply net $net_name has no block pin"
  }
}

# ----------------------------------------------------------------------
# Timing summary
# ----------------------------------------------------------------------

puts "Timing in mode $mode at the slow corner, placement parasitics"
report_wns -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -format end -digits 1

set failure_file [open $::env(FAILURE_FILE) w]
foreach failure $failures {
  puts $failure_file $failure
}
close $failure_file
puts "[llength $failures] failures in mode $mode"
