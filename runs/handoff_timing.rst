.. ======================================================================
.. handoff_timing.rst: excerpts of the aged timing reports
.. ======================================================================

###################################
Aged timing reports of the hand-off
###################################

``make handoff`` writes one timing report for each mode and corner into
``build/handoff/timing/``, on the routed database of the final stage
with the flow's final extraction. The excerpts below are from the
closing build, ``make signoff`` in a clean clone of commit 221b000
(run 18, ``signoff_closing.rst``). Each gives the measured derates,
the clock uncertainty and the summary by path group; the full reports
also give the corner, the constraint files with their checksums, the
worst paths and the transition, capacitance and fanout summary. Setup
at SS carries the aging derate (1.11 late on cells), hold at FF is
unaged (1.05 late). Slacks are in ps, and every TNS is 0 with no
violating endpoint. Paths at an SRAM are estimates, because the SRAM
views are typical only. Register names are shortened here by their
synthesis suffix (such as ``$_SDFF_PP0_``).

1 func mode, SS (0.63 V, 100 C), setup and hold
===============================================

From ``timing/func_SS.rpt``, sections 2, 3 and 5.

.. code-block:: text

   Measured as each arc's delay with the derates over its delay without them:
   kind             late   early  arc
   cell, data      1.110   0.950  u_core_reset_sync.release_stage1/CLK -> u_core_reset_sync.release_stage1/QN
   cell, clock     1.110   0.950  clkbuf_leaf_226_clk_core/A -> clkbuf_leaf_226_clk_core/Y
   SRAM            1.160   0.900  g_lane[0].u_rans_lane.u_table0.u_ram/clk -> g_lane[0].u_rans_lane.u_table0.u_ram/rd_out[0]
   net             1.050   0.949  u_core_reset_sync.release_stage1/QN -> _099932_/A

   clock        period  uncertainty as set
   clk_core     1176.0  -setup 35.0000, -hold 8.0000
   clk_host     2000.0  -setup 60.0000, -hold 8.0000

   check  group               WNS          TNS  violating  worst endpoint
   setup  clk_core           75.8          0.0          0  g_lane[1].u_series_buf.win_avail[11]/D
   setup  clk_host          291.4          0.0          0  u_out_port.m_axis_tdata[67]/D
   setup  asynchronous      988.5          0.0          0  u_host_reset_core_sync.release_stage2/RESETN
   setup  path delay        220.0          0.0          0  u_assembler.records_sent[15]/D
   setup  gated clock           -            -          -  no path
   hold   clk_core           19.6          0.0          0  u_config.g_copy[1].g_table[4].g_entry[6].entry_q[2]/SI
   hold   clk_host           46.0          0.0          0  u_out_port.m_axis_tdata[2]/SI
   hold   asynchronous          -            -          -  no path
   hold   path delay            -            -          -  no path
   hold   gated clock           -            -          -  no path

   Paths that start or end at an SRAM (11 SRAMs; estimates, typical-only views)
     setup  into         176.9  g_lane[0].u_series_buf.write_slot/QN -> g_lane[0].u_series_buf.u_ram.u_ram/addr_in[5]
     setup  out of       209.5  g_lane[1].u_rans_lane.u_table0.u_ram/rd_out[11] -> g_lane[1].u_rans_lane.row_ge[57]/D
     hold   into          91.6  g_lane[0].u_rans_lane.out_data[27]/QN -> g_lane[0].u_series_buf.u_ram.u_ram/wd_in[27]
     hold   out of       154.5  g_lane[0].u_rans_lane.u_table0.u_ram/rd_out[181] -> g_lane[0].u_rans_lane.row[181]/D

   wns max 0.0
   tns max 0.0
   worst slack max 75.8

   wns min 0.0
   tns min 0.0
   worst slack min 19.6

2 func mode, FF, hold
=====================

From ``timing/func_FF.rpt``, sections 2, 3 and 5.

.. code-block:: text

   Measured as each arc's delay with the derates over its delay without them:
   kind             late   early  arc
   cell, data      1.050   0.950  u_core_reset_sync.release_stage1/CLK -> u_core_reset_sync.release_stage1/QN
   cell, clock     1.050   0.950  clkbuf_leaf_226_clk_core/A -> clkbuf_leaf_226_clk_core/Y
   SRAM            1.100   0.900  g_lane[0].u_rans_lane.u_table0.u_ram/clk -> g_lane[0].u_rans_lane.u_table0.u_ram/rd_out[0]
   net             1.050   0.951  u_core_reset_sync.release_stage1/QN -> _099932_/A

   clock        period  uncertainty as set
   clk_core     1176.0  -setup 35.0000, -hold 8.0000
   clk_host     2000.0  -setup 60.0000, -hold 8.0000

   check  group               WNS          TNS  violating  worst endpoint
   hold   clk_core           11.4          0.0          0  g_lane[1].u_rans_lane.order_high[158]/SI
   hold   clk_host           14.3          0.0          0  u_out_fifo.read_gray[1]/SI
   hold   asynchronous          -            -          -  no path
   hold   path delay            -            -          -  no path
   hold   gated clock           -            -          -  no path

   Paths that start or end at an SRAM (11 SRAMs; estimates, typical-only views)
     hold   into          13.1  g_lane[0].u_rans_lane.out_data[27]/QN -> g_lane[0].u_series_buf.u_ram.u_ram/wd_in[27]
     hold   out of       173.3  g_lane[1].u_series_buf.u_ram.u_ram/rd_out[15] -> g_lane[1].u_series_buf.queue_data[0][15]/D

   wns min 0.0
   tns min 0.0
   worst slack min 11.4

3 shift mode, SS, setup and hold
================================

From ``timing/shift_SS.rpt``, sections 2, 3 and 5.

.. code-block:: text

   Measured as each arc's delay with the derates over its delay without them:
   kind             late   early  arc
   cell, data      1.110   0.950  u_core_reset_sync.release_stage1/CLK -> u_core_reset_sync.release_stage1/QN
   cell, clock     1.110   0.950  clkbuf_leaf_226_clk_core/A -> clkbuf_leaf_226_clk_core/Y
   SRAM            1.160   0.900  g_lane[0].u_rans_lane.u_table0.u_ram/clk -> g_lane[0].u_rans_lane.u_table0.u_ram/rd_out[0]
   net             1.050   0.949  u_core_reset_sync.release_stage1/QN -> _099932_/A

   clock        period  uncertainty as set
   clk_core    10000.0  -setup 35.0000, -hold 8.0000
   clk_host    10000.0  -setup 60.0000, -hold 8.0000

   check  group               WNS          TNS  violating  worst endpoint
   setup  clk_core         4933.4          0.0          0  u_config.g_copy[0].g_table[1].g_entry[4].entry_q[10]/SI
   setup  clk_host         4372.8          0.0          0  scan_lockup_latch/D
   setup  asynchronous          -            -          -  no path
   setup  path delay        474.4          0.0          0  u_out_port.slice_records[11]/D
   setup  gated clock           -            -          -  no path
   hold   clk_core           19.6          0.0          0  u_config.g_copy[1].g_table[4].g_entry[6].entry_q[2]/SI
   hold   clk_host           46.0          0.0          0  u_out_port.m_axis_tdata[2]/SI
   hold   asynchronous          -            -          -  no path
   hold   path delay            -            -          -  no path
   hold   gated clock           -            -          -  no path

   Paths that start or end at an SRAM (11 SRAMs; estimates, typical-only views)
     setup  into        9000.9  g_lane[0].u_series_buf.write_slot/QN -> g_lane[0].u_series_buf.u_ram.u_ram/addr_in[5]
     setup  out of      9033.5  g_lane[1].u_rans_lane.u_table0.u_ram/rd_out[11] -> g_lane[1].u_rans_lane.row_ge[57]/D
     hold   into          91.6  g_lane[0].u_rans_lane.out_data[27]/QN -> g_lane[0].u_series_buf.u_ram.u_ram/wd_in[27]
     hold   out of       154.5  g_lane[0].u_rans_lane.u_table0.u_ram/rd_out[181] -> g_lane[0].u_rans_lane.row[181]/D

   wns max 0.0
   tns max 0.0
   worst slack max 474.4

   wns min 0.0
   tns min 0.0
   worst slack min 19.6

4 shift mode, FF, hold
======================

From ``timing/shift_FF.rpt``, sections 2, 3 and 5.

.. code-block:: text

   Measured as each arc's delay with the derates over its delay without them:
   kind             late   early  arc
   cell, data      1.050   0.950  u_core_reset_sync.release_stage1/CLK -> u_core_reset_sync.release_stage1/QN
   cell, clock     1.050   0.950  clkbuf_leaf_226_clk_core/A -> clkbuf_leaf_226_clk_core/Y
   SRAM            1.100   0.900  g_lane[0].u_rans_lane.u_table0.u_ram/clk -> g_lane[0].u_rans_lane.u_table0.u_ram/rd_out[0]
   net             1.050   0.951  u_core_reset_sync.release_stage1/QN -> _099932_/A

   clock        period  uncertainty as set
   clk_core    10000.0  -setup 35.0000, -hold 8.0000
   clk_host    10000.0  -setup 60.0000, -hold 8.0000

   check  group               WNS          TNS  violating  worst endpoint
   hold   clk_core           11.4          0.0          0  g_lane[1].u_rans_lane.order_high[158]/SI
   hold   clk_host           14.3          0.0          0  u_out_fifo.read_gray[1]/SI
   hold   asynchronous          -            -          -  no path
   hold   path delay            -            -          -  no path
   hold   gated clock           -            -          -  no path

   Paths that start or end at an SRAM (11 SRAMs; estimates, typical-only views)
     hold   into          13.1  g_lane[0].u_rans_lane.out_data[27]/QN -> g_lane[0].u_series_buf.u_ram.u_ram/wd_in[27]
     hold   out of       173.3  g_lane[1].u_series_buf.u_ram.u_ram/rd_out[15] -> g_lane[1].u_series_buf.queue_data[0][15]/D

   wns min 0.0
   tns min 0.0
   worst slack min 11.4

