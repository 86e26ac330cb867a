.. ======================================================================
.. scan_balance.rst: scan chains balanced through a lockup latch
.. ======================================================================

##############################################
Scan chains balanced through a lockup latch
##############################################

The frozen layout (run 16) stitched 16 chains of one clock domain each.
The clk_host domain holds 394 scan flops and clk_core 26,695, so chain
15 held 394 flops against 1,779 to 1,780 in each other chain, and the
10% balance rule of the specification could not be met. Commit ea11f66
changed the stitching: the clk_host flops head chain 15, a lockup latch
on clk_host (DLLx1, transparent while clk_host is low) follows them, and
the chain continues into clk_core flops. Every chain takes an equal
share of the 27,089 scan flops. Neither the RTL nor the synthesized
netlist changed (the netlist was byte for byte that of run 16). This is
run 17 of the run table, ``make gds`` from synthesis in the working
tree that was then committed as ea11f66, which took 4 min 15 s on four
threads.

1 Chains
========

The following table gives the stitching report (``Scan chains`` in the
global placement log) before and after.

============================ ====================== ======================
Figure                       Run 16                 Run 17
============================ ====================== ======================
chains 0 to 14               1,779 to 1,780 flops,  1,693 flops each,
                             clk_core               clk_core
chain 15                     394 flops, clk_host    1,694 flops: 394
                                                    clk_host, the latch,
                                                    1,300 clk_core
worst chain against the mean 76.7% short            0.1% long
lockup latches               0                      1
============================ ====================== ======================

The latch is placed on the first clk_core flop of chain 15, which lies
in the south-west, near the clk_host root. Its clock is the clk_host
port net, ahead of every clock gate, so the tree builder made it a sink
of the clk_host tree, and it is the earliest clk_host sink (115.2 ps
at the fast corner with derates in ``final_clocks.txt``). The clk_host
skew at the slow corner without derates rose from 14.0 to 23.2 ps, well
inside the 80 ps of the specification.

2 Timing across the latch
=========================

In shift mode both clocks run in phase at 10 ns, so sign-off times the
link as two paths. The following table gives them from the shift-mode
setup reports of ``signoff run --only
structure,crossings,sdc,constrained,exceptions,slack,clocks,electrical``
on this layout (``timing/shift/CORNER/setup.rpt``).

================================================ ========= =========
Path                                             SS slack  FF slack
================================================ ========= =========
last clk_host flop to the latch (clk_host)       4,388 ps  4,692 ps
latch to the first clk_core flop (clk_core)      7,359 ps  7,685 ps
================================================ ========= =========

In func mode scan_en is 0, so no flop selects the latch's output, and
the constraints give the link a bound of one clk_core period with hold
void. Its slack against that bound was 1,100.7 ps at SS (an OpenROAD
session on the final DEF and SPEF). Note that OpenROAD alone leaves the
shift-mode paths of gated registers untimed, because it passes no edge
through a clock gate whose test enable is held at 1; the figures of
the table are sign-off's, which times them.

3 Checks
========

That sign-off run passed all eight of its checks. structure passed with
the latch listed under the allowed latches. crossings passed with no
new entry: it notes that scan paths are not searched in shift mode, and
the func-mode link did not show as a crossing. slack passed all 39
items: setup +82.3 ps (func, SS), hold +11.0 ps (FF), shift setup
+486.1 ps. The own checks gave the following.

============================== =============================================
Check                          Result
============================== =============================================
floorplan and scan targets     0 failures; chain balance 1,693 to 1,694,
(``make check-floorplan``)     mean 1,693.1, chain 15 0.1% off
same, on                       FAIL: chain 0 11.0% off the mean (at most
``tests/scan_balance/``        10%), the only failure
``chains_off_11pct.txt``
scan shift, placed netlist     16 chains, 1,950 edges, 0 mismatches; chain
                               15 non-inverting (1,694 flops)
scan shift, final netlist      16 chains, 1,950 edges, 0 mismatches
equivalence, placed netlist    equal to the RTL in 19 s, with the latch
                               (scan_en and test_mode at 0)
aging derate                   FAIL on the net arc, 1.047 against 1.050
============================== =============================================

The aging derate check measured its net arc on the first register's
output net, which on this layout was under 1 ps long, so the ratio
showed the rounding of the arrivals. The check now takes the longest
register-to-load net of the first 500 clk_core registers (commit
6312341) and passes in both modes (cells 1.125, SRAMs 1.160, nets
1.050 late). With the aging taken out of the grade set-up
(``tests/layout_targets/no_aging.sed``) it still fails, on the cell and
SRAM arcs.
