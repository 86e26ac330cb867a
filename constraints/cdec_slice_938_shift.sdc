# ----------------------------------------------------------------------
# cdec_slice_938_shift.sdc: scan shift mode constraints, 938 grade
# ----------------------------------------------------------------------

# Units are ps and fF.

set mode_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold  8  [get_clocks clk_core]

create_clock -name clk_host -period 10000 [get_ports clk_host]
set_clock_uncertainty -setup 60 [get_clocks clk_host]
set_clock_uncertainty -hold  8  [get_clocks clk_host]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# Every scan register takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets released while it shifts.
set_case_analysis 1 [get_ports rst_core_n]
# rst_host_n is held released as well.
set_case_analysis 1 [get_ports rst_host_n]

source [file join $mode_dir cdec_slice_938_common.sdc]

# ----------------------------------------------------------------------
# Stream ports
# ----------------------------------------------------------------------

# The input stream carries no data while the chains shift, and the
# registers behind it take their scan inputs.
set_false_path -from $stream_in_ports
# m_axis_tready is idle while the chains shift as well.
set_false_path -from [get_ports m_axis_tready]
# The output streams show chain contents while shifting, which the
# tester does not read there.
set_false_path -to [concat $stream_out_ports [get_ports s_axis_tready]]
