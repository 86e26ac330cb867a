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

These notes describe release 3.0, the one configuration that the tree
builds. It holds the base count of release 1.1, the clock gates and
spare cells of release 2.0 and the decode cause of release 2.1. It was
laid out afresh on the outline, macro places, pin regions and power
grid of release 2.0, so each pin keeps its edge and region, while its
place within the region is this layout's own (section 2.1). The block's
whole sign-off run on the build that these notes describe passed
(SIGNOFF PASS), and section 9 gives the limits of this hand-off.

1.1 Sources of the figures
--------------------------

Every figure in these notes comes from one of the runs in the following
table, both made on one build (run 41) in a clean clone of commit
e6053fb. Each table below names its run and the file that holds its
figures, so that a new build refreshes the table from the same file.

=====  ============================================  ==========================
Run    Command and build                             Files
=====  ============================================  ==========================
H      ``make handoff`` on the build of run 41, in   ``build/handoff/``
       a clean clone of commit e6053fb
S      ``make signoff-run`` on the same build,       ``build/signoff_full/``
       which runs ``signoff run                      ``report.json``
       signoff/cdec_slice.toml -j 4 --record``
       (verdict SIGNOFF PASS, 28 checks passed)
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

=====  =============  ====  =====  ========================
Edge   Port group     Pins  Layer  Position (um)
=====  =============  ====  =====  ========================
west   s_axis_tdata   256   M4     72.588 to 97.068
west   s_axis_tkeep   32    M4     97.164 to 100.140
west   s_axis_tlast   1     M4     100.236
west   s_axis_tready  1     M4     100.332
west   s_axis_tuser   4     M4     100.428 (bit 0), 128.844
                                   to 129.036 (bits 3 to 1)
west   s_axis_tvalid  1     M4     100.524
south  clk_core       1     M5     5.676
south  clk_host       1     M5     5.772
south  rst_core_n     1     M5     5.868
south  rst_host_n     1     M5     5.964
south  scan_in        16    M5     8.076 to 9.516
south  scan_en        1     M5     20.652
south  test_mode      1     M5     69.804
south  scan_out       16    M5     74.508 to 75.948
east   m_axis_tdata   256   M4     4.044 to 28.524
east   m_axis_tkeep   32    M4     28.620 to 31.596
east   m_axis_tlast   1     M4     31.692
east   m_axis_tready  1     M4     31.788
east   m_axis_tuser   8     M4     31.884 to 32.556
east   m_axis_tvalid  1     M4     32.652
=====  =============  ====  =====  ========================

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
lie within 10.15 ps of that mean at every corner (run S, figure
``port_skew_ns``, at a scan port register in shift mode), and within
7.85 ps in func mode (run S, check ``clocks``).

========  ========  ========  ========
Clock     SS        TT        FF
========  ========  ========  ========
clk_core  297.0 ps  219.3 ps  181.3 ps
clk_host  190.9 ps  145.2 ps  123.4 ps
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
clk_core       input      1     1.211
clk_host       input      1     2.565
rst_core_n     input      1     0.852
rst_host_n     input      1     2.208
s_axis_tdata   input      256   0.736 to 7.007
s_axis_tkeep   input      32    1.206 to 6.106
s_axis_tlast   input      1     3.947
s_axis_tuser   input      4     0.009 to 4.760
s_axis_tvalid  input      1     5.790
m_axis_tready  input      1     5.902
scan_en        input      1     0.759
test_mode      input      1     0.803
scan_in        input      16    0.734 to 1.010
s_axis_tready  output     1     1.335
m_axis_tdata   output     256   0.241 to 3.965
m_axis_tkeep   output     32    0.266 to 2.315
m_axis_tlast   output     1     0.542
m_axis_tuser   output     8     0.418 to 1.073
m_axis_tvalid  output     1     0.690
scan_out       output     16    0.184 to 0.381
=============  =========  ====  ===============

3 Clocks
========

clk_core is the memory controller's fabric clock divided by eight. The
chip delivers this divided clock to clk_core, and the memory controller
launches and captures s_axis on it, because the input stream crosses no
clock domain. clk_host is asynchronous to clk_core, and the block
crosses between them inside, through its output FIFO and its reset
views. Both clock pins sit at the west end of the south edge, next to
the card's clock generator.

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
clk_core  SS      derated   26,901  252.0 ps   307.4 ps   323.2 ps   338.8 ps
clk_core  SS      nominal   26,901  265.3 ps   279.9 ps   294.3 ps   308.4 ps
clk_core  FF      derated   26,901  157.1 ps   181.9 ps   192.0 ps   203.5 ps
clk_core  FF      nominal   26,901  165.4 ps   173.3 ps   182.9 ps   193.8 ps
clk_host  SS      derated   418     160.1 ps   189.3 ps   203.0 ps   209.1 ps
clk_host  SS      nominal   418     168.5 ps   173.6 ps   185.7 ps   191.3 ps
clk_host  FF      derated   418     103.2 ps   118.7 ps   127.1 ps   131.3 ps
clk_host  FF      nominal   418     108.6 ps   113.1 ps   121.0 ps   125.1 ps
========  ======  ========  ======  =========  =========  =========  =========

The clk_core sinks include the clock pins of the 11 SRAMs, and the
clk_host sinks the lockup latch of section 5.2. The Liberty
views carry the latency of each tree as clock tree path arcs on the
clock pins.

4 Resets
========

Both resets are asynchronous and active low. Each is asserted at once
and released through a two-stage synchronizer in its own domain. Each
domain sees the other domain's reset through a reset view, two
flip-flops on its own clock, so that the view asserts and releases on
that clock. No reset clears the words of the output FIFO. Its pointers
return to zero through two hold flags that cross between the domains.
Every other flip-flop takes its reset on a clock edge, so both clocks
must run while a reset is asserted. The behaviour at the ports is
stated in the cdec_slice interface datasheet (section 3), and the times
are derived in the cdec_slice specification (section 2.2).

The chip must keep to the reset times of the following table.

========================  ====================================================
Rule                      Time
========================  ====================================================
minimum length            16 clk_host cycles (32 ns) for each reset alone and
                          for both together, or 28 cycles for a source that
                          counts clk_core cycles
recovery time             10 clk_host cycles (20 ns) after either reset is
                          released, in which neither reset may be asserted
minimum length in         12 cycles of each clock
test_mode
========================  ====================================================

At power-up both resets are asserted together for at least the minimum
length with both clocks running. Resets that overlap are free, and
either reset may be asserted alone at any time outside the recovery
time. The views of the following table carry each reset into the other
domain. A view sees the assertion at the second or third edge of its own
clock after the port falls, and the release at most 9.5 ns after the
port rises.

===============  ========  ==========  ============================================
View             Clock     Reset port  Users
===============  ========  ==========  ============================================
host_reset_core  clk_core  rst_host_n  assembler, output FIFO write side
core_reset_host  clk_host  rst_core_n  output FIFO read side, output port
rst_out_fifo     clk_core  rst_core_n  output FIFO write side
===============  ========  ==========  ============================================

No port accepts a transfer while the logic behind it is in reset. What
the host sees after each reset is given in the following table, in
short. The interface datasheet (section 3.1) states it in full.

================  ========================================================
Reset             At the ports
================  ========================================================
rst_core_n alone  s_axis_tready is low from the first clk_core edge after
                  the assertion and rises at the third clk_core edge after
                  the release. A beat that is already presented stays
                  until it is accepted. An unfinished record packet then
                  ends with an abort beat, and an open slice with a
                  CORE_RESET status beat. Beats that the output stage
                  takes from the FIFO up to the second or third clk_host
                  edge after the assertion may still transfer before the
                  abort beat. Slice numbers restart at 0.
rst_host_n alone  m_axis_tvalid is low from the first clk_host edge after
                  the assertion until the first cycle after the release,
                  and m_axis_tready must be low while rst_host_n is low.
                  One HOST_RESET status beat then follows for each open
                  slice, oldest first, and the next slice starts at its
                  first record. An abort beat or CORE_RESET beat that a
                  core reset left waiting is dropped.
both              Everything returns to its reset value. No abort or
                  status beat is sent.
================  ========================================================

Each reset port is bounded by one clk_core period (1,176 ps) to the
clear pins of its own synchronizer and on to the registers that it
resets, without a hold check, since assertion is asynchronous and
release is resynchronized. The views and the hold flags are bounded by
the same period into the first stage of their synchronizers. In
test_mode the reset ports drive the resets and the views directly,
without the synchronizers.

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
is a scan flip-flop, including those of the reset views, the hold flags
and their synchronizers, and the chains hold all 27,303 of them. Chains
0 to 14 hold clk_core flip-flops only. Chain 15 holds the 415 clk_host
flip-flops first, then a lockup latch (scan_lockup_latch, a DLLx1),
then clk_core flip-flops. Every chain holds 1,706 or 1,707 flip-flops,
within 0.1% of the mean length of 1,706.4, where the specification
allows 10%. Each scan port has a buffer at its pin.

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
``build/place/scan_chains.txt`` in the build of run 41, with the
report's escape characters left out). Lengths count flip-flops only,
not the lockup latch.

=====  =======================  ======  ================================================================  ===============================================================  =======
Chain  Domain                   Length  Head                                                              Tail                                                             Inverts
=====  =======================  ======  ================================================================  ===============================================================  =======
0      clk_core                 1,706   u_config.g_copy[1].g_table[7].g_entry[12].entry_q[17]$_SDFF_PP0_  u_out_fifo.g_entry[3].entry_data[304]$_DFF_P_                    no
1      clk_core                 1,706   u_out_fifo.g_entry[3].entry_data[307]$_DFF_P_                     u_config.g_copy[0].g_table[7].g_entry[14].entry_q[2]$_SDFF_PP0_  no
2      clk_core                 1,707   u_config.g_copy[0].g_table[7].g_entry[15].entry_q[2]$_SDFF_PP0_   u_config.g_copy[0].g_table[6].g_entry[0].entry_q[14]$_SDFF_PP0_  yes
3      clk_core                 1,706   u_config.g_copy[0].g_table[6].g_entry[0].entry_q[6]$_SDFF_PP0_    u_out_fifo.g_entry[7].entry_data[280]$_DFF_P_                    no
4      clk_core                 1,707   u_out_fifo.g_entry[0].entry_data[339]$_DFF_P_                     u_config.g_copy[1].g_table[1].g_entry[7].entry_q[9]$_SDFF_PP0_   yes
5      clk_core                 1,706   u_config.g_copy[0].g_table[0].g_entry[3].entry_q[12]$_SDFF_PP0_   u_config.g_copy[0].g_table[4].g_entry[1].entry_q[16]$_SDFF_PP0_  no
6      clk_core                 1,707   u_config.g_copy[1].g_table[4].g_entry[1].entry_q[16]$_SDFF_PP0_   g_lane[0].u_series_buf.size[0][2]$_DFFE_PP_                      yes
7      clk_core                 1,706   g_lane[0].u_series_buf.size[1][9]$_DFFE_PP_                       u_bbuf_arbiter.g_client[0].window[59]$_SDFFE_PP0P_               no
8      clk_core                 1,706   u_bbuf_arbiter.g_client[0].window[57]$_SDFFE_PP0P_                u_bbuf_arbiter.g_client[0].g_slot[0].word_q[85]$_SDFF_PP0_       no
9      clk_core                 1,707   u_in_parser.main_data[174]$_DFF_P_                                g_lane[1].u_rans_lane.row[566]$_SDFF_PP0_                        yes
10     clk_core                 1,706   g_lane[1].u_rans_lane.row[517]$_SDFF_PP0_                         u_config.g_copy[1].g_symbol[30].symbol_q[3]$_SDFF_PP0_           no
11     clk_core                 1,707   u_config.g_copy[1].g_symbol[30].symbol_q[5]$_SDFF_PP0_            u_arith.symbol[1]$_DFFE_PP_                                      yes
12     clk_core                 1,706   u_arith.odd_group[2][3]$_DFF_P_                                   u_in_parser.bw_data[68]$_DFF_P_                                  no
13     clk_core                 1,707   u_in_parser.bw_data[59]$_DFF_P_                                   g_lane[0].u_rans_lane.order_high[57]$_SDFF_PP0_                  yes
14     clk_core                 1,706   g_lane[0].u_rans_lane.stage0[85]$_SDFF_PP0_                       g_lane[1].u_rans_lane.row_valid[46]$_SDFFE_PP0P_                 no
15     clk_host, then clk_core  1,707   u_core_reset_host_sync.reset_stage1$_DFF_P_                       u_config.g_copy[1].g_table[7].g_entry[10].entry_q[7]$_SDFF_PP0_  yes
=====  =======================  ======  ================================================================  ===============================================================  =======

The scan shift simulation of the own checks on the routed netlist of
that build passed through every chain, with the lengths and inversions
of the table.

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
total power, workload at TT    73.6 mW (estimate)
of it in the SRAMs             55.5 mW (estimate)
clock network                  7.1 mW
sequential cells               6.6 mW
combinational cells            4.4 mW
leakage                        1.6 mW
workload                       29,600 ns, 2,179 nJ (estimate)
static IR drop, VDD            0.82%, 5.74 mV (estimate)
static IR drop, VSS            0.60%, 4.23 mV (estimate)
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
func   SS      setup  +41.1 ps    +309.0 ps   +246.4 ps   +926.9 ps
func   SS      hold   +25.8 ps    +36.4 ps    no path     no path
func   FF      hold   +10.6 ps    +12.4 ps    no path     no path
shift  SS      setup  +4,942.3    +4,536.8    +424.9 ps   no path
                      ps          ps
shift  SS      hold   +25.8 ps    +36.4 ps    no path     no path
shift  FF      hold   +10.6 ps    +12.4 ps    no path     no path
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
func   SS      setup  +144.4 ps      +257.2 ps
func   SS      hold   +92.6 ps       +153.2 ps
func   FF      hold   +13.8 ps       +172.8 ps
=====  ======  =====  =============  ================

These reports time the flow's own final extraction. The sign-off run
extracts the layout again and gave +50.9 ps for setup (func, SS) and
+9.9 ps for hold (FF, both modes) (run S, figures ``setup_slack_ns``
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
setup at inputs             derated, shift +30.1 to     derated, shift +12.4 to
                            +31.5 ps                    +12.5 ps
hold at inputs              derated, shift +34.4 to     derated, shift +12.1 to
                            +34.9 ps                    +12.2 ps
minimum period              derated, +118.1 ps (1.110   derated, +30.9 ps (1.051
                            times)                      times)
minimum pulse width         derated, shift +28.3 to     derated, shift +12.5 to
                            +33.2 ps                    +14.5 ps
clock to output, late and   unchanged (0 of 39,746      unchanged (0 of 45,689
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
commit e6053fb with 2 paths changed: the spare map and its table in
doc/, which ``make spare-map`` writes again from the build's
placement). Its first three
lines are comments, so ``grep -v '^#' manifest.txt | sha256sum
-c`` checks the folder.

======================  ============================  ==============================================
View                    File                          Contents, and the stage it comes from
======================  ============================  ==============================================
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
                                                      stage (100.00% of 14,911.7 um on M5 to M7 in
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
======================  ============================  ==============================================

9 Limits of the hand-off
========================

The following table lists what this hand-off does not cover, or covers
only by estimate.

==============================  ==============================================
Item                            Status
==============================  ==============================================
sign-off                        SIGNOFF PASS in run S, with 28 checks
                                passed. The testbench lets 4 of 30 mutants
                                and 4 of 20 control mutants survive (86.7%
                                and 80.0% caught)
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
                                extraction. Sign-off's own gave 9.8 ps more
                                setup slack and 0.7 ps less hold slack
                                (section 7.1)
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
                                scan_out ports are not compared, and 23 of
                                84,307 compare points against the RTL rest
                                on 64 random runs of 20,000 cycles instead
                                of a proof (run S)
one-lane build                  the RTL's one-lane option (LANES = 1) is not
                                laid out, and every view is of the two-lane
                                build
==============================  ==============================================

10 Spare cells
==============

The layout carries 108 groups of 17 spare cells for a later metal-only
fix (cdec_slice specification, section 14). Each group holds the mix of
the specification's section 14.1, abutted in one row from the
lower-left corner given in the map, in this order: spare_gG_inv1_1 and
_2, inv2_1 and _2, nand2_1 and _2, nor2_1 and _2, aoi22_1, oai22_1,
xor2_1, buf_1, sdff_1 and _2, icg_1, tielo_1 and tiehi_1. Every input
is tied to the group's net spare_gG_tie_low, and every output is open,
so the spares switch nothing and belong to no clock tree or scan chain.
Groups 1 to 86 stand on the 17.28 um grid, and groups 87 to 108 at the
centres of the grid squares over the assembler, the input parser and
the configuration unit.

10.1 Spare map
--------------

The following table is the spare map of the build of run 41.
``doc/spare_map.csv`` holds the same map with every cell's name, copied
by ``make spare-map`` from the placement of that build. The spare
check of the own checks compares it with the final DEF. On the build of
run 41 it found every group where the map puts it, with its inputs on
the tie net, its outputs open and no spare in a chain, with 108
groups (86 on the grid, 22 over the control units) and 234.62 um2 of
spare cells, as the specification (section 14) gives.

.. include:: spare_map_table.rst

10.2 Metal-only fixes
---------------------

A fix on this layout may change only the signal routing layers and
their vias, from V1 to M7 (cdec_slice specification, section 14.4).
Every base layer up to M1 and the power layers M8 and M9 stay as they
are, so the GDS layers of the base and the power grid must be equal to
this release's by a layer XOR. A fix picks its cells from the nearest
groups of the map. A new gate cuts a spare's inputs from its tie net
and wires them to the logic. A new register takes a spare scan
flip-flop, with its clock from a leaf net of its own domain, its reset
folded into its D logic and its place in a chain of that domain. A new
clock gate takes the group's ICG with its test enable from scan_en or
test_mode. The fixed layout is then timed, checked and signed off as a
new release, with new chain lists and views.

11 Earlier releases
===================

The views of releases 1.0, 1.1, 2.0 and 2.1 and of the 938 grade are no
longer built from this tree. They are built at commit 81b8911, where
``make handoff`` gives release 1.0's and ``make eco-handoff``,
``make r2-handoff``, ``make r21-handoff`` and ``make g938-handoff`` give
those of release 1.1, release 2.0, release 2.1 and the 938 grade, each
with a manifest that names the commit. The integration notes at that
commit describe them.
