.. ======================================================================
.. first_gds.rst: first layout from placement to GDS
.. ======================================================================

#################################
First layout to GDS
#################################

The layout was taken from the placed database through the clock trees,
global and detailed routing, filler cells and the GDS merge, with the
hand-off views written from the final database. The RTL is the
committed one, with 85,138 cells and 27,097 registers after synthesis.
A clean rebuild gave the same figures.

1 Judgement before detailed routing
===================================

Detailed routing started only once global routing ended without
overflow and the flow's timing met. The first routes overflowed on
9,980 gcell edges; six rounds of rerouting cleared them, and the
tightest area used 103% of what detailed routing can fill, on 0.1% of
the die. Usage per layer stayed under 30%.

::

  [INFO GRT-9011] Tightest area (168.7, 53.6) (171.0, 55.9) um: 103% of what detailed routing can fill; 0.1% of the die is above 100%.
  Total          6764312       1571686           23.23%             2 /  1 /  9

The layout picture (``runs/cdec_slice_routed.png``) shows the densest
wiring in the lane channels west of each table column, where the
768-bit rows leave the tables, and in the south band between the
centre units and the assembler.

2 Figures by stage
==================

The following table gives the flow's own figures. Slacks are in ps,
at the slow corner with the grade's derates for setup and the worse of
both corners for hold. Placement is timed with ideal clocks, the clock
trees and global routes with estimated wires, and the final layout
with extracted parasitics.

============= ======= ===== ======= ========== ====== ================== ========
Stage         WNS     TNS   Hold    Overflow   DRC    Area um2 (util.)   Run time
============= ======= ===== ======= ========== ====== ================== ========
placement     +1.5    0     --      --         --     34,480 (63%)       43 s
clock trees   +41.3   0     +9.2    --         --     35,836 (66%)       59 s
global route  +74.5   0     +10.3   0          --     36,097 (66%)       22 s
detail route  --      --    --      0          0      --                 19 s
final         +81.6   0     +7.2    --         0      36,097 (66%)       27 s
============= ======= ===== ======= ========== ====== ================== ========

The area counts the macros (14,521 um2) on a core of 54,622 um2. The
whole rebuild from RTL to GDS and hand-off views took 8 minutes on 4
threads. Of the 145,252 cells of the final netlist, 6,376 (4.4%) are
SLVT.

3 Clock trees
=============

The following table gives the insertion delay (latest arrival at a
sink) and the skew (spread of the arrivals) of the final layout, over
all register, clock gate copy and SRAM clock pins, in ps. Nominal means
without the grade's derates; derated takes the late derate for the
latest and the early derate for the earliest arrival.

======== ====== ===================== ========== ==========================
Clock    Corner Nominal latency       Nominal    Derated latency
                                      skew
======== ====== ===================== ========== ==========================
clk_core slow   276.2 to 317.2        41.0       262.4 to 348.6
clk_core fast   174.6 to 202.9        28.3       165.9 to 221.8
clk_host slow   180.7 to 195.9        15.2       171.6 to 213.8
clk_host fast   118.6 to 131.0        12.4       112.7 to 142.3
======== ====== ===================== ========== ==========================

Both clocks meet 350 ps and 80 ps, but clk_core's derated insertion
delay at the slow corner leaves only 1.4 ps. No clock pin exceeds
60 ps; the worst has 5.4 ps to spare. All of the non-leaf clock wire
outside pin access lies on M5 to M7 (``runs/clock_trunk_layers.rst``).

4 Scan chains
=============

The chains were stitched by placement order after global placement.

======== ======= ============== ===============
Domain   Chains  Flops a chain  Spread
======== ======= ============== ===============
clk_core 15      1,779 to 1,780 0.06%
clk_host 1       394            --
======== ======= ============== ===============

The clk_host domain has 394 scan flops, so the spread over all 16
chains is 77.9% of the longest, against the 10% of the plan. No chain
ends on any of the 373 flops that the stitch script takes for possible
first stages of a crossing, which include the eight first stages of the
FIFO pointer synchronizers. The reset synchronizers' flops are not
scan flops and stay out of the chains.

5 Open items
============

- The flow times both corners in one session with the slow corner's
  derates, so its hold figures at the fast corner are pessimistic.
- The SRAM timing rests on their typical-only Liberty views, so every
  figure on an SRAM path is an estimate.
- No density fill was added: the platform has no fill rules for ASAP7.
  Only filler cells fill the rows.
