.. ======================================================================
.. cts_sram_clocks.rst: SRAM clock pins on the register tree
.. ======================================================================

#######################################
Clock trees: SRAM clocks and tree cells
#######################################

The eleven SRAM clock pins must be clocked with the registers around
them, so that the SRAM paths see no skew of their own. Each pin has a
load of 25 fF, about fifty register clock pins. The runs below were
made on the same placed database, and all figures are from the
placement estimate at the slow corner without derates, in ps.

1 Pins hung on leaf nets after the tree
=======================================

The first runs took the SRAM clock pins off the clock net before the
tree was built and put each one afterwards on a leaf net of the
register tree. Hung directly on the nearest ungated leaf net, the pin
slowed that leaf down (run 1).

::

  10   33.64  183.68   90.05 1629.74 ^ clkbuf_leaf_313_clk_core/Y (BUFx3_ASAP7_75t_R)
              144.11   21.37 1651.11 ^ g_lane[0].u_rans_lane.u_table2.u_ram/clk (fakeram7_64x256)

A copy of the leaf buffer beside each pin, driven from the leaf
buffer's input, brought the pin's slew down but loaded the net above
with up to 48 um of wire (runs 2 and 3). Upsizing the nearest leaf
buffer to BUFx24 left wires of up to 48 um on the leaf (run 4). Most
registers beside the SRAMs sit behind clock gates, so the nearest
ungated leaf is often far away.

2 A driver per SRAM before the tree
===================================

The fix puts a BUFx12f beside each SRAM clock pin before the tree is
built, on the clock net. The tree builder balances through the
design's own buffers, so it delivers the edge at each SRAM pin with the
registers (``flow/cts_pre.tcl``).

The following table compares the runs. Slew misses count clock pins
over the grade's 60 ps.

=== ====================================== =============== ====== ========== ============
Run SRAM clock pins                        clk_core        Skew   Slew       Hold buffers
                                           latency                misses
=== ====================================== =============== ====== ========== ============
1   on nearest leaf net (RVT tree)         380 to 504      124    SRAM 148   10,789
2   own copy of a leaf buffer              247 to 304      58     11         not taken
3   copy of the leaf with the nearest      247 to 309      62     11         not taken
    input driver
4   nearest leaf, buffer upsized           247 to 333      86     22         not taken
5   own driver before the tree             285 to 323      37     0          3,826
=== ====================================== =============== ====== ========== ============

Run 5 also cut the hold buffers, because the SRAM inputs, which need
50 ps of hold, no longer see their clock late. The SRAM pins now lie
between 291 and 311 ps, within the registers' spread.

3 Tree cells
============

Run 1 built the tree of the library's default RVT buffers, 9 to 12
levels deep, with 383 to 414 ps of latency by the tree builder's own
report. The flow's buffer list of SLVT buffers (``CTS_BUF_LIST``) gave
242 to 278 ps for the same tree (run 2), for 1,300 of about 145,000
cells. Copies of the clock gates beside their registers
(``-clone_clock_gates``) took two levels out of the gated branches,
which set the depth of the whole tree; 1,071 copies were made and the
clock buffers fell from 1,309 to 588.

4 Open items
============

The runs judged the SRAM clocks by the placement estimate and by
the figures after routing (``runs/first_gds.rst``). The tree was not
compared with a tree that takes the SRAM pins as its own sinks, which
is the builder's default.
