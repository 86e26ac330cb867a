.. ======================================================================
.. eco_1_1.rst: release 1.1 base count ECO, estimate and result
.. ======================================================================

###################################
Release 1.1 ECO: the slice's bases
###################################

Release 1.1 adds the bases field to status beat bytes 12 to 15 (interface
datasheet, section 5.4) as a functional ECO on the routed database of
release 1.0. The RTL change is ``eco/rtl.patch``. This record holds the
estimate, written before the first ECO run, and then the result.

1 Estimate
==========

The estimate comes from the RTL patch and from the netlist comparison of
``scripts/eco_patch.py`` on a synthesis of the patched RTL (dev build,
before any ECO placement or routing). The following table gives the new
and changed registers.

=============================== ======== ========== ==========================
Register                        Clock    Flops      Role
=============================== ======== ========== ==========================
u_assembler.bases_sent          clk_core 12         sum of the slice in work
u_assembler.record_rl           clk_core 8          RL latched at header load
u_assembler.beat_rl             clk_core 64         RL of each record end in
                                                    the FIFO, 8 slots
u_assembler.g_open[*].bases_q   clk_core 96         sum of each open-slice
                                                    entry, 8 entries
u_out_port.record_rl            clk_host 8          RL of the record in
                                                    progress
u_out_port.slice_bases          clk_host 12         sum for CORE_RESET
u_assembler.out_tdata[107:96]   clk_core 12 changed new D cones
u_out_port.m_axis_tdata[107:96] clk_host 12 changed new D cones
=============================== ======== ========== ==========================

That is 180 new clk_core flops and 20 new clk_host flops, inside the
plan's 150 to 250 and 20 to 30. No new clock gate is needed: the entry
sums load behind their entry's existing gate, and the other new banks
are enabled flops on the free-running clocks, as the FIFO beat kinds
next to them are.

The following table gives the estimate of the frozen check's figures.

================ ========== =============================================
Figure           Estimate   Basis
================ ========== =============================================
cells_added      1,750      1,285 copied gates and 200 flops, and about
                            250 repair buffers (hold on the new chain
                            links and D paths, slew on the wider nets)
cells_removed    120        117 gates of the changed registers' old D
                            cones and their hold buffers, left without
                            loads; fill cells are not counted
cells_moved      0          every start cell is locked
nets_rerouted    3,500      1,530 new nets, 523 existing nets that the
                            new cones read, about 100 inputs of removed
                            gates, 200 scan links, 40 clock and scan
                            enable leaves, 250 repair nets, and about 850
                            neighbours that detailed routing moves
================ ========== =============================================

The ECO configuration sets goals at twice each estimate (3,500 cells
added, 240 removed, 7,000 nets rerouted) and cells_moved at 0.
