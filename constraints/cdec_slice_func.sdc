# ----------------------------------------------------------------------
# cdec_slice_func.sdc: functional mode constraints
# ----------------------------------------------------------------------

# Units are ps and fF.

set mode_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk_core -period 1176 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

create_clock -name clk_host -period 2000 [get_ports clk_host]
set_clock_uncertainty -setup 60 [get_clocks clk_host]
set_clock_uncertainty -hold  8  [get_clocks clk_host]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Scan shift is off in functional operation.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the reset synchronizers drive every reset.
set_case_analysis 0 [get_ports test_mode]

source [file join $mode_dir cdec_slice_common.sdc]

# ----------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------

# Each reset port is asynchronous and reaches only the clear pins of
# its own domain's reset synchronizer. The bound of one clk_core period
# holds from the port to those pins, and on through the clear to every
# register that the synchronizer resets. Those registers may take the
# assertion at different edges, so each of them stays in reset for the
# whole minimum length, and every register that runs on through the
# reset reads a synchronized view of it instead.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_core_n]
# Assertion is asynchronous and release is resynchronized, so hold is void.
set_false_path -hold -from [get_ports rst_core_n]

# rst_host_n reaches its reset synchronizer the same way.
set_max_delay 1176 -ignore_clock_latency -from [get_ports rst_host_n]
# Assertion is asynchronous and release is resynchronized, so hold is void.
set_false_path -hold -from [get_ports rst_host_n]

# ----------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------

# The tester drives scan_in only in shift mode, and while scan_en is
# low the chain heads ignore it.
set_false_path -from [get_ports {scan_in[*]}]
# The tester reads scan_out only in shift mode; here it carries the
# last register of each chain, which nothing outside uses.
set_false_path -to [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------
# Scan lockup latch
# ----------------------------------------------------------------------

# The lockup latch of chain 15 is clocked by clk_host and feeds only the
# scan input of a clk_core register, which no register selects while
# scan_en is 0. The link keeps a bound of one clk_core period, and hold
# is void. Shift mode times it across the latch with both clocks in
# phase. The latch is added when the chains are stitched, so the
# netlists before that have none.
set lockup_latch [get_cells -quiet scan_lockup_latch]
if {[llength $lockup_latch] > 0} {
  # Bound of the unused link in functional mode
  set_max_delay 1176 -ignore_clock_latency -from $lockup_latch
  # Hold of the unused link, void in functional mode
  set_false_path -hold -from $lockup_latch
}
