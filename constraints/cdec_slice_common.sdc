# ----------------------------------------------------------------------
# cdec_slice_common.sdc: grade, port budgets and crossings of both modes
# ----------------------------------------------------------------------

# Sourced by each mode's file after its clocks and case analysis. Each
# mode then cuts the ports that it does not use. Units are ps and fF.

set common_dir [file dirname [file normalize [info script]]]

# ----------------------------------------------------------------------
# Long-life grade
# ----------------------------------------------------------------------

source [file join $common_dir .. build grade grade.tcl]

# ----------------------------------------------------------------------
# Port electrical
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_load 10 [all_inputs]

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk_core]
set host_reference [at_mean_arrival clk_host]

# ----------------------------------------------------------------------
# clk_core: input stream
# ----------------------------------------------------------------------

set stream_in_ports [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_reference -max 530 $stream_in_ports
set_input_delay {*}$core_reference -min 0   $stream_in_ports

set_output_delay {*}$core_reference -max 530 [get_ports s_axis_tready]
set_output_delay {*}$core_reference -min 0   [get_ports s_axis_tready]

# ----------------------------------------------------------------------
# clk_host: output stream
# ----------------------------------------------------------------------

set stream_out_ports [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$host_reference -max 1000 $stream_out_ports
set_output_delay {*}$host_reference -min 0    $stream_out_ports

set_input_delay {*}$host_reference -max 1000 [get_ports m_axis_tready]
set_input_delay {*}$host_reference -min 0    [get_ports m_axis_tready]

# ----------------------------------------------------------------------
# Tester: scan ports
# ----------------------------------------------------------------------

# The tester drives and strobes at 100 MHz and keeps 2000 ps of each
# period on its own side of the pins. Chain 15 starts with the clk_host
# registers and ends, past its lockup latch, on clk_core ones, so only
# scan_in[15] belongs to clk_host.
set tester_budget 2000

set core_scan_in  {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in [get_ports "scan_in\[$chain\]"]
}
set host_scan_in [get_ports {scan_in[15]}]
set scan_out_ports [get_ports {scan_out[*]}]

set_input_delay  {*}$core_reference -max $tester_budget $core_scan_in
set_input_delay  {*}$core_reference -min 0              $core_scan_in
set_input_delay  {*}$host_reference -max $tester_budget $host_scan_in
set_input_delay  {*}$host_reference -min 0              $host_scan_in

set_output_delay {*}$core_reference -max $tester_budget $scan_out_ports
set_output_delay {*}$core_reference -min 0              $scan_out_ports

# ----------------------------------------------------------------------
# Crossings between clk_core and clk_host
# ----------------------------------------------------------------------

# Each bound is one clk_core period from launch to capture, without the
# tree's latency. The reset ports are bounded in the functional mode's
# file, and shift mode holds them released.
set crossing_bound 1176

# FIFO write pointer: Gray code into the clk_host synchronizer, so at
# most one bit changes in each capture window.
set_max_delay $crossing_bound -ignore_clock_latency \
  -from [get_cells {u_out_fifo.write_gray*}] -to [get_cells {u_out_fifo.u_write_pointer_sync.sync_stage1*}]
# The synchronizer's first stage may go metastable, so hold is void.
set_false_path -hold \
  -from [get_cells {u_out_fifo.write_gray*}] -to [get_cells {u_out_fifo.u_write_pointer_sync.sync_stage1*}]

# FIFO read pointer: Gray code into the clk_core synchronizer.
set_max_delay $crossing_bound -ignore_clock_latency \
  -from [get_cells {u_out_fifo.read_gray*}] -to [get_cells {u_out_fifo.u_read_pointer_sync.sync_stage1*}]
# The synchronizer's first stage may go metastable, so hold is void.
set_false_path -hold \
  -from [get_cells {u_out_fifo.read_gray*}] -to [get_cells {u_out_fifo.u_read_pointer_sync.sync_stage1*}]

# FIFO words are written before the write pointer that announces them
# starts to cross, so a word only has to beat its pointer.
set_max_delay $crossing_bound -ignore_clock_latency \
  -from [get_cells {u_out_fifo.g_entry*.entry_data*}] -to [get_clocks clk_host]
# No reset clears a word, and a clk_host register loads a word only
# once the synchronized write pointer shows it written. In operation a
# slot is written again only after the read side has committed its word
# and the commit pointer has crossed back. After a reset, which returns
# both pointers to zero, the read side loads no slot until the
# synchronized write pointer shows its new word. So no load meets a
# changing word, and hold is void.
set_false_path -hold \
  -from [get_cells {u_out_fifo.g_entry*.entry_data*}] -to [get_clocks clk_host]

# Reset views and FIFO hold flags: each is one register into the first
# stage of a two-stage synchronizer in the other domain.
foreach {source first_stage} {
  u_host_reset_sync.release_stage2 u_host_reset_core_sync.reset_stage1
  u_core_reset_sync.release_stage2 u_core_reset_host_sync.reset_stage1
  u_out_fifo.read_hold             u_out_fifo.u_read_hold_sync.sync_stage1
  u_out_fifo.read_view_hold        u_out_fifo.u_read_view_hold_sync.sync_stage1
} {
  set_max_delay $crossing_bound -ignore_clock_latency \
    -from [get_cells "${source}*"] -to [get_cells "${first_stage}*"]
  # The first stage may go metastable, so hold is void.
  set_false_path -hold -from [get_cells "${source}*"] -to [get_cells "${first_stage}*"]
}
