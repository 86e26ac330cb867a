.. ======================================================================
.. integration.rst: notes for the chip team
.. ======================================================================

#############################
cdec_slice integration notes
#############################

1 Overview
==========

cdec_slice is one CRAM slice decoder of the decompression ASIC, and the
chip holds eight of them. It is a hard ASAP7 block of 280.828 x 201.738
um with its 11 SRAM macros inside. It takes compressed slices from the
LPDDR5 memory controller on clk_core (850 MHz) and sends decoded records
to the host DMA on clk_host (500 MHz). Behaviour at the ports is
specified in the cdec_slice interface datasheet, and the implementation
in the cdec_slice specification.

The block's whole sign-off run on the build that these notes describe
passed (SIGNOFF PASS), and section 9 gives the limits of this hand-off.

1.1 Sources of the figures
--------------------------

Every figure in these notes comes from one of the runs in the following
table. Each table below names its run and the file that holds its
figures, so that a new build refreshes the table from the same file.

=====  ============================================  ==========================
Run    Command and build                             Files
=====  ============================================  ==========================
H      ``make handoff`` within ``make signoff``,      ``build/handoff/``
       run in a clean clone of commit 221b000
S      ``signoff run signoff/cdec_slice.toml -j 4     ``build/signoff_full/``
       --record`` within the same ``make signoff``    ``report.json``
       (verdict SIGNOFF PASS)
=====  ============================================  ==========================

Figures marked "estimate" rest on the typical-only Liberty views of the
SRAM macros, which carry no corner data.

2 Pins and ports
================

2.1 Pin map
-----------

Every signal pin lies on the west, south or east edge, and the north
edge has none. The following table gives the pins by edge (run H,
``view_check.txt``, section "Pins by edge", taken from the LEF view).
Positions are pin centres from the lower-left corner of the block, in y
on the west and east edges and in x on the south edge. Each pin is a
0.024 x 0.084 um shape at the block edge.

=====  =============  ====  =====  =====================
Edge   Port group     Pins  Layer  Position (um)
=====  =============  ====  =====  =====================
west   s_axis_tdata   256   M4     72.588 to 97.068
west   s_axis_tkeep   32    M4     97.164 to 100.140
west   s_axis_tlast   1     M4     100.236
west   s_axis_tready  1     M4     100.332
west   s_axis_tuser   4     M4     100.428 (bit 0), 128.844
                                   to 129.036 (bits 3 to 1)
west   s_axis_tvalid  1     M4     100.524
south  rst_host_n     1     M5     5.676
south  clk_core       1     M5     5.772
south  rst_core_n     1     M5     5.868
south  clk_host       1     M5     5.964
south  scan_in        16    M5     8.076 to 75.564
south  scan_en        1     M5     20.652
south  scan_out       16    M5     59.244 to 66.732
south  test_mode      1     M5     75.948
east   m_axis_tdata   256   M4     4.044 to 28.524
east   m_axis_tkeep   32    M4     28.620 to 31.596
east   m_axis_tlast   1     M4     31.692
east   m_axis_tready  1     M4     31.788
east   m_axis_tuser   8     M4     31.884 to 32.556
east   m_axis_tvalid  1     M4     32.652
=====  =============  ====  =====  =====================

Bits within a bus are not in index order along the edge. The LEF view
gives the exact place of each pin.

2.2 Port budgets
----------------

Each stream port is registered at the boundary. The following table
gives the time that the block's constraints leave outside the block,
counted from the mean clock arrival at the block's registers (cdec_slice
specification, section 11.2).

=============================  =====  ========  ==================
Ports                          Mode   Clock     Outside, max / min
=============================  =====  ========  ==================
s_axis_* inputs                func   clk_core  530 / 0 ps
s_axis_tready                  func   clk_core  530 / 0 ps
m_axis_* outputs               func   clk_host  1,000 / 0 ps
m_axis_tready                  func   clk_host  1,000 / 0 ps
scan_in[14:0]                  shift  clk_core  2,000 / 0 ps
scan_in[15]                    shift  clk_host  2,000 / 0 ps
scan_out[15:0]                 shift  clk_core  2,000 / 0 ps
=============================  =====  ========  ==================

The mean clock arrival that the budgets count from is given in the
following table (run S, ``report.json``, figures
``clock_arrival_CLOCK_func_CORNER_ns``). The registers on the port paths
lie within 15.25 ps of that mean at every corner (run S, figure
``port_skew_ns``, at a scan port register in shift mode), and within
8.16 ps in func mode (run S, check ``clocks``).

========  ========  ========  ========
Clock     SS        TT        FF
========  ========  ========  ========
clk_core  286.4 ps  212.4 ps  176.7 ps
clk_host  204.3 ps  153.8 ps  129.4 ps
========  ========  ========  ========

2.3 Electrical assumptions
--------------------------

The block was timed with the assumptions of the following table, which
come from the constraints and, for the supply, from the Liberty
conditions in section 1 of each timing report of run H. A chip that
drives a pin more weakly, or loads it more, must time that port again.

======================  =================================================
Item                    Assumption
======================  =================================================
input driver            BUFx4_ASAP7_75t_L on every input, clocks and
                        resets included
load                    10 fF on every output and every input
transition, data        at most 75 ps at every pin (long-life grade)
transition, clock       at most 60 ps on every clock net, the clock pins
                        included (long-life grade)
supply                  0.63 V at SS, 0.77 V at FF
======================  =================================================

The pin capacitance of each port group is given in the following table
(run H, ``view_check.txt``, section "Port capacitance", read from
``cdec_slice_SS.lib``).

=============  =========  ====  ===============
Port group     Direction  Pins  Capacitance, fF
=============  =========  ====  ===============
clk_core       input      1     1.458
clk_host       input      1     2.639
rst_core_n     input      1     2.009
rst_host_n     input      1     0.910
s_axis_tdata   input      256   0.730 to 7.245
s_axis_tkeep   input      32    1.066 to 4.235
s_axis_tlast   input      1     0.898
s_axis_tuser   input      4     0.009 to 1.065
s_axis_tvalid  input      1     4.474
m_axis_tready  input      1     0.902
scan_en        input      1     0.768
test_mode      input      1     3.331
scan_in        input      16    0.714 to 1.208
s_axis_tready  output     1     0.410
m_axis_tdata   output     256   0.194 to 1.794
m_axis_tkeep   output     32    0.226 to 1.718
m_axis_tlast   output     1     0.341
m_axis_tuser   output     8     0.330 to 0.843
m_axis_tvalid  output     1     0.427
scan_out       output     16    0.197 to 0.349
=============  =========  ====  ===============

3 Clocks
========

clk_core is the memory controller's fabric clock divided by eight. The
chip delivers this divided clock to clk_core, and the memory controller
launches and captures s_axis on it, because the input stream crosses no
clock domain. clk_host is asynchronous to clk_core, and the block
crosses between them inside, through its output FIFO. Both clock pins
sit at the west end of the south edge, next to the card's clock
generator.

Each domain has one tree from its pin to every register and SRAM clock
pin. The chip balances the clocks of the memory controller and of the
host DMA against the insertion delay of the following table (run H,
``timing/func_SS.rpt`` and ``timing/func_FF.rpt``, section 6). The shift
reports give the same figures. Latency is that of the rising edge from
the clock pin. "Derated" applies the grade's derates of the corner, and
"nominal" none. The specification allows 350 ps of insertion and 80 ps
of skew in each domain.

========  ======  ========  ======  =========  =========  =========  =========
Clock     Corner  Derates   Sinks   Early min  Late min   Late mean  Late max
========  ======  ========  ======  =========  =========  =========  =========
clk_core  SS      derated   26,710  240.1 ps   293.2 ps   312.2 ps   325.9 ps
clk_core  SS      nominal   26,710  252.7 ps   267.0 ps   284.3 ps   296.6 ps
clk_core  FF      derated   26,710  153.5 ps   176.2 ps   187.6 ps   198.4 ps
clk_core  FF      nominal   26,710  161.6 ps   167.8 ps   178.7 ps   189.0 ps
clk_host  SS      derated   399     171.8 ps   203.4 ps   220.5 ps   223.8 ps
clk_host  SS      nominal   399     180.8 ps   186.0 ps   201.3 ps   204.0 ps
clk_host  FF      derated   399     115.2 ps   130.6 ps   136.4 ps   138.3 ps
clk_host  FF      nominal   399     121.3 ps   124.4 ps   129.9 ps   131.7 ps
========  ======  ========  ======  =========  =========  =========  =========

The clk_core sinks include the clock pins of the 11 SRAMs, and the
clk_host sinks the lockup latch of section 5.2. The Liberty
views carry the latency of each tree as clock tree path arcs on the
clock pins.

4 Resets
========

Both resets are asynchronous, active low and synchronized inside the
block, each in its own domain and, through a second synchronizer, in
the other domain. All flip-flops except the reset synchronizers are
reset on a clock edge, so both clocks must run while a reset is
asserted. The minimum lengths of the following table hold for each
reset alone and for both together (cdec_slice interface datasheet,
section 3.1, derived in the cdec_slice specification, section 2.2).

==========  ===========================  =======================================
Reset       Minimum length               Covers
==========  ===========================  =======================================
rst_core_n  16 clk_host cycles (32 ns,   synchronizers, gated banks, the reset
            27.2 clk_core cycles)        handshake into clk_host and the FIFO
                                         clear (27.8 ns)
rst_host_n  16 clk_host cycles (32 ns)   synchronizers, gated banks, the reset
                                         handshake into clk_core and the FIFO
                                         clear (29.4 ns)
==========  ===========================  =======================================

At power-up both resets are asserted together for at least this length
with both clocks running, and they may be released in either order.
Either reset may also be asserted alone, at any time, for the same
minimum length. No port accepts a transfer while the logic behind it is
in reset. s_axis_tready is low from the first clk_core edge after
rst_core_n falls until release, and m_axis_tvalid is low from the first
clk_host edge after rst_host_n falls. After release s_axis_tready can
rise in the first clk_core cycle, and m_axis_tvalid stays low in the
first clk_host cycle.

Each reset has the effect on the output of the following table, which
the interface datasheet (section 3.1) states in full.

================  ========================================================
Reset             Output
================  ========================================================
rst_core_n alone  A beat that is already presented stays until it is
                  accepted. An unfinished record packet then ends with an
                  abort beat, and an open slice with a CORE_RESET status
                  beat. Slice numbers restart at 0. Beats presented within
                  six clk_host cycles of the assertion may still transfer
                  before the abort beat.
rst_host_n alone  m_axis_tvalid is low during the reset and in the first
                  cycle after it. One HOST_RESET status beat then follows
                  for each open slice, oldest first, and the next slice
                  starts at its first record. The input side sees the
                  FIFO full for as long as it sees the host reset.
both              Everything returns to its reset value. No abort or
                  status beat is sent, and the output restarts with slice
                  number 0.
================  ========================================================

The reset ports are bounded to the clear pins of their synchronizers by
one clk_core period (1,176 ps), without a hold check, since assertion
is asynchronous and release is resynchronized. In test_mode the reset
ports drive the block's resets directly.

5 Test
======

5.1 Modes
---------

The block is timed in the two modes of the following table. scan_en and
test_mode stay constant within a mode.

=====  =======  =========  ===========  ===========  =========================
Mode   scan_en  test_mode  rst_core_n   rst_host_n   Clocks
=====  =======  =========  ===========  ===========  =========================
func   0        0          functional   functional   850 MHz and 500 MHz
shift  1        1          held at 1    held at 1    both 100 MHz, rising
                                                     edges together
=====  =======  =========  ===========  ===========  =========================

In shift mode every scan flip-flop takes its scan input, test_mode
bypasses the reset synchronizers, and scan_en or test_mode opens every
clock gate. The shift constraints time clk_core and clk_host in phase,
so the tester drives both from one 100 MHz source. The tester budget of
each scan port is given in section 2.2.

5.2 Scan chains
---------------

The block has 16 chains, chain k running from scan_in[k] to
scan_out[k]. Every flip-flop except the two of each reset synchronizer
is a scan flip-flop. Chains 0 to 14 hold clk_core flip-flops only.
Chain 15 holds the 394 clk_host flip-flops first, then a lockup latch
(scan_lockup_latch, a DLLx1), then clk_core flip-flops. Every chain
holds 1,693 or 1,694 flip-flops, within 0.1% of the mean length of
1,693.1, where the specification allows 10%. Each scan port has a
buffer at its pin.

The lockup latch is clocked from the clk_host pin, ahead of every clock
gate, and is transparent while clk_host is low. It holds the last
clk_host bit through the high phase of clk_host, so the first clk_core
flip-flop after it takes the bit of the same shift cycle whichever
clock edge arrives first, for skew between the two trees below half a
shift period. It is placed next to that clk_core flip-flop.

Each scan flip-flop (SDFH) drives the next stage from its inverted
output QN, and the latch does not invert. A chain therefore returns its
pattern inverted at scan_out[k] when its flip-flop count is odd, and
unchanged when it is even. A chain of n flip-flops shows the bit loaded
at scan_in[k] after n shift cycles.

The following table gives each chain's length, its first flip-flop
(head, next to scan_in) and its last (tail, next to scan_out), from the
stitching report (section "Scan chains (domain, length, head, tail)" of
``build/place/scan_chains.txt``). Lengths count flip-flops only, not the
lockup latch.

=====  =======================  ======  ===============================================================  ================================================================  =======
Chain  Domain                   Length  Head                                                             Tail                                                              Inverts
=====  =======================  ======  ===============================================================  ================================================================  =======
0      clk_core                 1,693   u_out_fifo.g_entry[7].entry_data[144]$_SDFF_PP0_                 u_out_fifo.g_entry[1].entry_data[194]$_SDFF_PP0_                  yes
1      clk_core                 1,693   u_out_fifo.g_entry[5].entry_data[193]$_SDFF_PP0_                 u_config.g_copy[1].g_table[1].g_entry[10].entry_q[8]$_SDFF_PP0_   yes
2      clk_core                 1,693   u_config.g_copy[1].g_table[1].g_entry[11].entry_q[8]$_SDFF_PP0_  u_out_fifo.g_entry[3].entry_data[85]$_SDFF_PP0_                   yes
3      clk_core                 1,693   u_out_fifo.g_entry[5].entry_data[91]$_SDFF_PP0_                  u_assembler.out_tdata[122]$_SDFFE_PP0P_                           yes
4      clk_core                 1,693   u_out_fifo.g_entry[2].entry_data[182]$_SDFF_PP0_                 u_config.g_copy[0].g_table[2].g_entry[13].entry_q[12]$_SDFF_PP0_  yes
5      clk_core                 1,693   u_config.g_copy[1].g_table[3].g_entry[1].entry_q[13]$_SDFF_PP0_  g_lane[1].u_series_buf.queue_bytes[1][1]$_SDFFE_PP0P_             yes
6      clk_core                 1,693   g_lane[1].u_series_buf.queue_data[0][4]$_SDFFE_PP0P_             u_config.g_copy[0].g_table[4].g_entry[7].entry_q[1]$_SDFF_PP0_    yes
7      clk_core                 1,693   u_config.g_copy[1].g_table[4].g_entry[7].entry_q[1]$_SDFF_PP0_   u_config.g_copy[0].g_symbol[43].symbol_q[2]$_SDFF_PP0_            yes
8      clk_core                 1,693   u_config.g_copy[0].g_symbol[42].symbol_q[0]$_SDFF_PP0_           u_config.g_copy[0].g_table[1].g_entry[5].entry_q[1]$_SDFF_PP0_    yes
9      clk_core                 1,693   u_config.g_copy[0].g_table[1].g_entry[5].entry_q[0]$_SDFF_PP0_   g_lane[1].u_rans_lane.row_mask[48]$_SDFF_PP0_                     yes
10     clk_core                 1,693   g_lane[1].u_rans_lane.row_mask[45]$_SDFF_PP0_                    g_lane[1].u_series_buf.last_count[0][3][3]$_SDFFE_PP0P_           yes
11     clk_core                 1,693   g_lane[1].u_series_buf.written[1][3][2]$_SDFFE_PP0P_             u_out_fifo.g_entry[0].entry_data[141]$_SDFF_PP0_                  yes
12     clk_core                 1,693   u_out_fifo.g_entry[2].entry_data[141]$_SDFF_PP0_                 g_lane[1].u_rans_lane.stage0[15]$_SDFF_PP0_                       yes
13     clk_core                 1,693   g_lane[1].u_rans_lane.stage0[14]$_SDFF_PP0_                      g_lane[1].u_rans_lane.stage0[85]$_SDFF_PP0_                       yes
14     clk_core                 1,693   g_lane[1].u_rans_lane.order_low[189]$_SDFF_PP0_                  g_lane[1].u_rans_lane.row_valid[25]$_SDFFE_PP0P_                  yes
15     clk_host, then clk_core  1,694   u_out_port.slice_counter[9]$_SDFFE_PP0P_                         u_out_fifo.g_entry[6].entry_data[144]$_SDFF_PP0_                  no
=====  =======================  ======  ===============================================================  ================================================================  =======

Only shift is timed for test. A capture cycle (scan_en at 0 with
test_mode at 1) has no constraints of its own, so capture at speed is
not covered by this hand-off.

6 Power
=======

The supply pins are VDD and VSS, as vertical straps on M9. The following
table gives them (run H, ``view_check.txt``, section "Supply pins", taken
from the LEF view).

=====  ======  =====  =========  =========  ========================
Pin    Straps  Layer  Width      Pitch      First strap centre, x
=====  ======  =====  =========  =========  ========================
VDD    13      M9     1.6 um     21.6 um    6.652 um
VSS    13      M9     1.6 um     21.6 um    4.052 um
=====  ======  =====  =========  =========  ========================

Each strap runs from y = 2.151 um to 199.539 um. Inside the block the
grid has M1 rails, M5 and M6 straps, M7 straps and an M8 and M9 mesh,
and signals use M1 to M7 only. The chip's grid must connect to every
strap, either on M9 in line with it or by vias from the layer above.

The following table gives the power on the workload run of the
testbench at TT (0.7 V) and the static IR drop (run S,
``report.json``, checks ``power`` and ``ir``). The SRAM power is the
figure that their views and the specification state, and the activity
comes from a simulation without cell delays, so glitch power is left
out.

=============================  ====================================================
Figure                         Value
=============================  ====================================================
total power, workload at TT    73.1 mW (estimate)
of it in the SRAMs             55.3 mW (estimate)
clock network                  7.2 mW
sequential cells               6.2 mW
combinational cells            4.4 mW
leakage                        1.6 mW
workload                       29,600 ns, 2,164 nJ (estimate)
static IR drop, VDD            0.74%, 5.17 mV (estimate)
static IR drop, VSS            0.64%, 4.51 mV (estimate)
=============================  ====================================================

The drop is measured from the M9 straps, each rail held ideal at its 13
straps. The chip allows 2% per rail (14 mV of 0.7 V) from its bumps to
each cell. The block keeps 1% (7 mV) per rail as its share, so the
chip's grid from its bumps to the block's straps must stay within the
other 7 mV.

7 Timing at the chip
====================

7.1 Timing of the block
-----------------------

The chip must time the block at the long-life grade of the cdec_slice
specification (section 9), which adds ten years of aging at the slow
corner and tightens the transition limits. The grade's derates are
given in the following table.

=========  =========  ==========  ==========  ==========  ==========
Corner     Cell late  Cell early  SRAM late   SRAM early  Net
=========  =========  ==========  ==========  ==========  ==========
SS         1.11       0.95        1.16        0.90        1.05, 0.95
FF         1.05       0.95        1.10        0.90        1.05, 0.95
=========  =========  ==========  ==========  ==========  ==========

Each timing report reads them through the constraints and writes back
the derates in force, measured on a register, a clock buffer, an SRAM
and a net. The following table gives the worst slack of each report by
path group (run H, ``timing/MODE_CORNER.rpt``, section 5). No path
group has a violating endpoint, so every TNS is 0.

=====  ======  =====  ==========  ==========  ==========  ============
Mode   Corner  Check  clk_core    clk_host    path delay  asynchronous
=====  ======  =====  ==========  ==========  ==========  ============
func   SS      setup  +75.8 ps    +291.4 ps   +220.0 ps   +988.5 ps
func   SS      hold   +19.6 ps    +46.0 ps    no path     no path
func   FF      hold   +11.4 ps    +14.3 ps    no path     no path
shift  SS      setup  +4,933.4    +4,372.8    +474.4 ps   no path
                      ps          ps
shift  SS      hold   +19.6 ps    +46.0 ps    no path     no path
shift  FF      hold   +11.4 ps    +14.3 ps    no path     no path
=====  ======  =====  ==========  ==========  ==========  ============

The "path delay" group holds the crossings and reset ports under their
one-period bounds. In shift mode the worst setup path of each clock
group goes into or out of the lockup latch, which is timed from the
falling edge of clk_host, half a shift period away. Paths that start or
end at an SRAM are estimates. Their worst slack is given in the
following table (run H, the same reports, section 5), and none of them
is the worst of its group.

=====  ======  =====  =============  ================
Mode   Corner  Check  Into an SRAM   Out of an SRAM
=====  ======  =====  =============  ================
func   SS      setup  +176.9 ps      +209.5 ps
func   SS      hold   +91.6 ps       +154.5 ps
func   FF      hold   +13.1 ps       +173.3 ps
=====  ======  =====  =============  ================

These reports time the flow's own final extraction. The sign-off run
extracts the layout again and gave +82.3 ps for setup (func, SS) and
+11.0 ps for hold (FF, both modes) (run S, figures ``setup_slack_ns``
and ``hold_slack_ns``).

7.2 Timing views
----------------

Chip sign-off times the block flat, from its netlist and SPEF under the
grade set-up, in the same way as the chip's cells. The mode SDC views
carry no derates, so each corner's session reads ``grade/grade.tcl``
after them, with SIGNOFF_ROLE set to slow or fast.

The Liberty views serve for implementation. Each is written by
write_timing_model in a session of its own corner, with the grade's
derates in force and without an input driver. The model writer applies
the derates to the checks that it writes and not to its delay arcs, as
a model written in the same session without the derates shows. The
following table gives that comparison (run H, ``liberty_derates.txt``),
where "shift" is the median change of a table value.

==========================  ==========================  =========================
Arc kind                    SS view                     FF view
==========================  ==========================  =========================
setup at inputs             derated, shift +27 to +29   derated, shift +12 ps
                            ps
hold at inputs              derated, shift +33 ps       derated, shift +12 ps
minimum period              derated, +132 ps (1.118     derated, +35 ps (1.057
                            times)                      times)
minimum pulse width         derated, shift +32 to +33   derated, shift +13 to +15
                            ps                          ps
clock to output, late and   unchanged (0 of 37,530      unchanged (0 of 39,507
early                       values)                     values)
clock tree path             unchanged                   unchanged
==========================  ==========================  =========================

The SS view therefore carries the aging derate in its input checks, its
minimum period and its pulse width, but not in its clock-to-output
delays or its clock tree latency. At the chip, time the view under the
chip's own grade set-up for the corner. Its -cell_delay derates then
apply once to the view's delay arcs, and since the grade sets no
-cell_check derate, the checks, which already hold the block's derates,
are not derated again.

8 Hand-off views
================

``make handoff`` builds the views of the following table from the
routed database into ``build/handoff/``, one session for each corner and
mode, and fails when a view is missing, empty or lacks what the table
gives. ``manifest.txt`` lists the sha256 sum of every file and names
the commit and whether the tree had uncommitted changes (in run H,
commit 221b000 with 2 paths changed: the routed and clock pictures in
runs/, which ``make gds`` draws again before the hand-off). Its first three
lines are comments, so ``grep -v '^#' manifest.txt | sha256sum
-c`` checks the folder.

======================  ============================  =============================================
View                    File                          Contents, and the stage it comes from
======================  ============================  =============================================
GDS                     cdec_slice.gds                routed and filled layout merged with the cell
                                                      layouts at the final stage, with the SRAMs
                                                      as empty cells
netlist                 cdec_slice.v                  routed netlist of the final stage, with scan
                                                      chains, clock trees and repair buffers, and
                                                      without filler cells or supply ports
LEF                     cdec_slice.lef                abstract of the final database with the signal
                                                      pins on M4 and M5, VDD and VSS on M9, and
                                                      obstructions over the whole outline on M1 to
                                                      M9
Liberty                 cdec_slice_SS.lib,            timing model of the final database with the
                        cdec_slice_FF.lib             final extraction, one session each, grade
                                                      derates in force (section 7.2)
SPEF                    cdec_slice_SS.spef,           final extraction of the flow, the same in both
                        cdec_slice_FF.spef            files because the kit has one set of
                                                      extraction rules
SDC                     cdec_slice_func.sdc,          each mode's constraints as read on the routed
                        cdec_slice_shift.sdc          block, port budgets against the built trees,
                                                      derates left to the grade set-up
grade set-up            grade/grade.tcl, grade.mk,    derates by corner, transition limits and the
                        grade_setup.py,               clock trunk layers, derived from the kit at
                        liberty_limits.txt            the grade stage, with the script
clock-layer report      clock_layers.txt              non-leaf clock wire by layer at the final
                                                      stage (100.00% of 18,845.2 um on M5 to M7 in
                                                      run H)
stage figures           final_clocks.txt,             the flow's own clock and slack figures at the
                        final_figures.txt             final stage
timing reports          timing/func_SS.rpt,           setup and hold at SS with the aging derate,
                        timing/func_FF.rpt,           hold at FF unaged, in each mode, on the final
                        timing/shift_SS.rpt,          database with the final extraction
                        timing/shift_FF.rpt
derates in the models   liberty_derates.txt           the comparison of section 7.2
view checks             view_check.txt                the checks of each view, with the pin map and
                                                      the port capacitance
======================  ============================  =============================================

9 Limits of the hand-off
========================

The following table lists what this hand-off does not cover, or covers
only by estimate.

==============================  ==============================================
Item                            Status
==============================  ==============================================
sign-off                        SIGNOFF PASS in run S. The testbench lets 4
                                of 30 mutants and 4 of 20 control mutants
                                survive (86.7% and 80.0% caught)
SRAM layout                     none in the kit's abstracts, so DRC and LVS
                                take the SRAMs as their LEF pins
SRAM timing and power           typical-only views, so every figure on an
                                SRAM path, the power and the IR drop are
                                estimates
capture and at-speed test       no capture mode is timed, and no test patterns
                                or fault coverage are part of the hand-off
typical corner                  timed in run S, but no TT Liberty view is
                                handed off
timing models                   write_timing_model leaves out exceptions with
                                -through or -to, so a view can be tighter than
                                the block, and its delay arcs carry no derate
extraction                      the reports and views use the flow's
                                extraction, and sign-off's own differs by a
                                few ps
DRC                             the deck ran on 122 of the die's 609 windows
                                (run S)
LVS                             ASAP7 has no LVS deck, so metal and vias were
                                traced to the cell pins and no device was
                                extracted (run S)
antennas                        the kit has no antenna rules (run S)
IR drop                         static only, with ideal supplies at the M9
                                straps, and no dynamic drop or current
                                density limit is checked
equivalence                     the routed netlist is proven equal with
                                scan_en and test_mode at 0 only, so the
                                scan_out ports are not compared, and 21 of
                                83,677 compare points against the RTL rest
                                on 64 random runs of 20,000 cycles instead
                                of a proof (run S)
==============================  ==============================================

10 Release 1.1
==============

Release 1.1 adds the slice's base count to the status beat (interface
datasheet, section 5.4) by an ECO on the routed database of release
1.0. The chip team updates what the following table lists. Everything
else (ports, pins and their order, outline, supplies, the port budgets
of each mode, the grade set-up, beat order and handshakes) stays as in
release 1.0, and the frozen check of the 1.1 sign-off run shows that ports,
pins, pin order and outline are unchanged.

======================  =========================================================
Item                    Change for release 1.1
======================  =========================================================
driver and host model   status beat bytes 12 to 15 hold ``bases``, the sum of RL
                        over the records that bytes 2 to 3 count; 0 on raw and
                        PROTOCOL beats; release 1.0 sends 0 there
views                   GDS, netlist, LEF, Liberty per corner, SPEF per corner
                        and the timing reports come from ``build/eco/handoff/``
                        (``make eco-handoff``); the LEF's pins equal release
                        1.0's
scan                    200 flops more; the chains hold 1,693 to 1,723 flops,
                        and several begin with a new flop, so the test patterns
                        and chain lists are generated again from the 1.1
                        netlist and ``build/eco/layout/scan_chains.txt``
constraints             the same budgets from the same SDC source; the
                        hand-off SDC of each mode names as -reference_pin the
                        register at the mean clock arrival of the 1.1 tree
                        (clk_core: u_config.g_copy[0].g_symbol[38].symbol_q[2];
                        clk_host: u_out_port.m_axis_tdata[39]), not release
                        1.0's, so the 1.1 files replace the 1.0 ones
timing and power        the figures of sections 3, 6 and 7 for release 1.1 are
                        those of the ECO's sign-off run (``runs/eco_1_1.rst``)
======================  =========================================================

11 Speed grade 938
==================

The 938 grade is the release 1.1 function closed at a clk_core period
of 1.066 ns (938.1 MHz), for a memory controller that runs LPDDR5X at
7,500 MT/s on the same 32-bit channel (cdec_slice specification,
section 13). Ports, pins and their order, outline, supplies, the grade
set-up, beat order and handshakes stay as in release 1.1. The layout is
a separate implementation, so its cells, chains and tree differ from
release 1.1's.

The following table gives the clock and reset figures of the grade
beside those of release 1.1. The measured figures of the grade come
from the own checks of its build (run 26, ``runs/grade_938.rst``).

===================================  ==========================  ==========================
Figure                               Release 1.1                 938 grade
===================================  ==========================  ==========================
clk_core period, func                1.176 ns (850.3 MHz)        1.066 ns (938.1 MHz)
clk_host period                      2.000 ns (500 MHz)          2.000 ns (500 MHz)
shift mode, both clocks              10 ns (100 MHz)             10 ns (100 MHz)
setup uncertainty, clk_core          35 ps                       35 ps
s_axis_* outside, max / min          530 / 0 ps                  530 / 0 ps
s_axis_* inside the block            611 ps                      501 ps
m_axis_* outside, max / min          1,000 / 0 ps                1,000 / 0 ps
crossing and reset port bound        1,176 ps                    1,066 ps
reset minimum length                 16 clk_host cycles (32 ns)  16 clk_host cycles (32 ns)
the same in clk_core cycles          28 (32.9 ns)                31 (33.0 ns)
clk_core insertion, SS derated       321.5 ps                    313.3 ps
clk_core skew, SS                    35.3 ps                     23.3 ps
clk_host insertion, SS derated       225.4 ps                    215.4 ps
clk_host skew, SS                    19.9 ps                     19.8 ps
===================================  ==========================  ==========================

The chip team updates what the following table lists for the grade.

======================  =========================================================
Item                    Change for the 938 grade
======================  =========================================================
clock                   clk_core at 1.066 ns; the chip's tree balances the memory
                        controller against the grade's insertion delay
reset                   a reset counted in clk_core cycles is held for 31
views                   GDS, netlist, LEF, Liberty per corner, SPEF per corner,
                        the SDC of each mode and the aged timing reports come
                        from ``build/g938/handoff/`` (``make g938-handoff``),
                        with a manifest that names the commit
constraints             ``constraints/cdec_slice_938_func.sdc`` and
                        ``_shift.sdc``; the hand-off SDC of each mode names as
                        -reference_pin the register at the mean clock arrival
                        of the grade's tree
scan                    16 chains of 1,705 to 1,706 flops; the test patterns
                        and chain lists are generated from the grade's netlist
                        and ``build/g938/place/scan_chains.txt``
======================  =========================================================

12 Release 2.0
==============

Release 2.0 implements the release 1.1 function afresh at 850 MHz on
the same outline, macro places, pin plan and power grid, with the 200
registers of release 1.1 behind clock gates and with spare cells for a
later metal-only fix (cdec_slice specification, section 14). Ports,
pins and their order, supplies, the grade set-up, beat order and
handshakes stay as in release 1.1. The layout is a new implementation,
so its cells, chains and tree differ from release 1.1's.

The chip team updates what the following table lists for release 2.0.

======================  =========================================================
Item                    Change for release 2.0
======================  =========================================================
function                as release 1.1 at the ports; the release 1.1 bench
                        passes on it unchanged
views                   GDS, netlist, LEF, Liberty per corner, SPEF per corner,
                        the SDC of each mode and the aged timing reports come
                        from ``build/r2/handoff/`` (``make r2-handoff``), with a
                        manifest that names the commit
constraints             the release 1.1 constraints; the hand-off SDC of each
                        mode names as -reference_pin the register at the mean
                        clock arrival of the release 2.0 tree
scan                    16 chains of 1,705 to 1,706 flops of the design; the 212
                        spare flops are in no chain. The test patterns and chain
                        lists are generated from the release 2.0 netlist and
                        ``build/r2/place/scan_chains.txt``
spare cells             106 groups of 17 cells (1,802 cells, 230.3 um2) at the
                        places of section 12.1, fixed, don't-touch, inputs tied
                        low and outputs open
======================  =========================================================

12.1 Spare map
--------------

Each group holds the mix of the specification's section 14.3, abutted in
one row from the lower-left corner given here in the listed order:
spare_gG_inv1_1 and _2, inv2_1 and _2, nand2_1 and _2, nor2_1 and _2,
aoi22_1, oai22_1, xor2_1, buf_1, sdff_1 and _2, icg_1, tielo_1 and
tiehi_1. Its input net is spare_gG_tie_low. Groups 1 to 86 stand on the
17.28 um grid, and groups 87 to 106 at the centres of the grid squares
over the assembler, the input parser and the configuration unit. The
following table is the spare map of the release 2.0 build, and
``doc/spare_map.csv`` holds the same map with every cell's name, which
the spare check of ``make r2-own-checks`` compares with the final DEF.

.. include:: spare_map_table.rst

12.2 Metal-only fixes
---------------------

A later fix on release 2.0 may change only the routing layers and vias
from V1 to M7 (specification, section 14.6). Every base layer up to M1
and the power layers M8 and M9 stay as they are, so the GDS layers of
the base and the power grid must be equal by a layer XOR to release
2.0's. A fix picks its cells from the nearest groups of the map. A new
gate cuts a spare's inputs from its tie net and wires them to the
logic. A new register takes a spare scan flip-flop with its clock from a leaf
net of its domain that is free-running or open in every cycle in which
it loads, its reset folded into its D logic and its place in a chain of
its own clock domain, and a new clock gate takes the group's ICG with
its test enable from scan_en or test_mode. The fixed layout is then
timed, checked and signed off as a new release, with new chain lists and
views.

13 Release 2.1
==============

Release 2.1 sends the decode cause in byte 5 of a DECODE status beat
(interface datasheet, section 5.4) and is otherwise release 2.0. It is a
metal-only fix on release 2.0's routed layout with release 2.0's spare
cells (cdec_slice specification, section 15): every cell, place and
base layer of release 2.0 stays, and only the masks of section 13.1
change. The chip team updates what the following table lists for
release 2.1.

======================  =========================================================
Item                    Change for release 2.1
======================  =========================================================
function                byte 5 of a DECODE status beat holds the cause 1 to 4;
                        every other byte and beat as release 2.0
views                   GDS, netlist, LEF, Liberty per corner, SPEF per corner,
                        the SDC of each mode and the aged timing reports come
                        from ``build/r21/handoff/`` (``make r21-handoff``), with
                        a manifest that names the commit
masks                   the ten of section 13.1; all other masks are release
                        2.0's
scan                    chains 4 and 6 each gain spare flip-flops (section
                        13.3); the test patterns and chain lists are generated
                        again from the release 2.1 netlist and
                        ``build/r21/layout/scan_chains.txt``
spare cells             29 of release 2.0's spares carry the fix (section
                        13.2); the rest stay tied and unclocked
======================  =========================================================

13.1 Changed masks
------------------

The mask comparison (``make r21-mask-compare``) XORs release 2.0's GDS
with release 2.1's layer by layer. The masks M2, M3, M4, M5 and M6 and
the vias V1, V2, V3, V4 and V5 differ, and every other layer is the
same, V0 and M1 included. The fix's nets are routed on M2 to M4 with
V1 to V3. Four existing nets that the fix taps (net30288, a copy of
mq_valid, net22977, a copy of the assembler's reset, net20429, the
scan enable of status_code, and _088293_, the inverted status load)
had part of their wire on M5 or M6 in release 2.0. They are routed
again on M2 to M4, so that wire goes, and M5, M6, V4 and V5 change
with it. No other net's wiring moved.

13.2 Used spares
----------------

The following table gives each spare that the fix uses, with its
function and the net that it drives. ``r21/spare_use.csv`` holds every
pin and net, and the spare check of ``make r21-own-checks`` compares it
with the final DEF.

==================  =========  ==================================  ================
Spare               Cell       Function                            Output net
==================  =========  ==================================  ================
spare_g39_aoi22_1   AOI22x1    bit 1 next value                    cause_next1
spare_g39_buf_1     BUFx2      scan link, bit 1 to bit 2           cause_chain1
spare_g39_inv1_2    INVx1      bit 1 held, inverted                cause_hold_n1
spare_g39_nand2_1   NAND2x1    cause value, bit 0, inverted        cause_value_n0
spare_g39_nand2_2   NAND2x1    cause value, bit 1, inverted        cause_value_n1
spare_g39_nor2_1    NOR2x1     state[1], out of reset              cause_state1_run
spare_g39_nor2_2    NOR2x1     bit 1 held                          cause_hold1
spare_g39_oai22_1   OAI22x1    out_tdata[41] next value            cause_out1
spare_g39_sdff_1    SDFHx1     decode_cause[1]                     cause_qn1
spare_g103_aoi22_1  AOI22x1    bit 0 next value                    cause_next0
spare_g103_buf_1    BUFx2      status_code write enable            cause_write
spare_g103_inv2_1   INVx2      the same, inverted                  cause_write_n
spare_g103_inv2_2   INVx2      cause bit 0                         cause_q0
spare_g103_nand2_1  NAND2x1    bit 0 held, inverted                cause_hold_n0
spare_g103_nand2_2  NAND2x1    cause value, bit 2, inverted        cause_value_n2
spare_g103_nor2_1   NOR2x1     state[2], out of reset              cause_state2_run
spare_g103_nor2_2   NOR2x1     arith_failed and state[0]           cause_arith_state0
spare_g103_sdff_1   SDFHx1     decode_cause[0]                     cause_qn0
spare_g104_aoi22_1  AOI22x1    bit 2 next value                    cause_next2
spare_g104_buf_1    BUFx2      status load, inverted               cause_load_n
spare_g104_inv1_1   INVx1      bit 2 held, inverted                cause_hold_n2
spare_g104_inv1_2   INVx1      status load                         cause_load
spare_g104_nand2_1  NAND2x1    status load and bit 0, inverted     cause_select_n0
spare_g104_nand2_2  NAND2x1    out_tdata[40] next value            cause_out0
spare_g104_nor2_2   NOR2x1     bit 2 held                          cause_hold2
spare_g104_oai22_1  OAI22x1    out_tdata[42] next value            cause_out2
spare_g104_sdff_2   SDFHx1     decode_cause[2]                     cause_qn2
spare_g105_nand2_1  NAND2x1    no arithmetic cause in S_HEADER     cause_not_arith
spare_g105_nor2_1   NOR2x1     mq_valid and mq_have both low       cause_mq_idle
==================  =========  ==================================  ================

13.3 Spare map and chains
-------------------------

The spare map of section 12.1 holds for release 2.1, less the cells of
section 13.2: groups 39, 103 and 104 keep 8 free cells each and group
105 keeps 15 (its XOR2, buffer, the two scan flip-flops and the clock
gate among them). Every free spare keeps its inputs on its group's tie
net.

The fix's flip-flops join two clk_core chains, as the following table
gives. The new links are timed in shift mode at the fast corner.

=====  ======================  ======  ==========================================================
Chain  Domain                  Length  Change
=====  ======================  ======  ==========================================================
4      clk_core                1,706   spare_g103_sdff_1 (decode_cause[0]) ahead of
                                       status_code[0]; the chain no longer inverts
6      clk_core                1,707   spare_g39_sdff_1 and spare_g104_sdff_2 (decode_cause[1]
                                       and [2]) between position_q[6] and position_q[3] of
                                       u_assembler.g_position[3], the link through
                                       spare_g39_buf_1; the chain still inverts
=====  ======================  ======  ==========================================================
