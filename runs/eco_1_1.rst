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

2 The patch
===========

``eco/rtl.patch`` changes two modules. In the assembler, ``record_rl``
takes RL when the record's header loads into the output register, and
``bases_sent`` adds it when the record's last beat is pushed, exactly
where ``records_sent`` counts the record. Each push of a record end
also writes its RL into ``beat_rl``, one slot for each of the eight
FIFO places, so that the abort walk of a host reset subtracts the RL
of every lost record end where it subtracts the record. Each open-slice
entry copies the sum from its status beat (``bases_q``). The status
beat, the resent HOST_RESET beats and the abort beat carry the sum in
bits 96 to 107. In the output stage, ``record_rl`` takes RL from the
header beat read from the FIFO, and ``slice_bases`` adds it when the
record's last beat is loaded, so that the CORE_RESET beat sums the
records that it counts. Every new bank is an enabled register on the
free-running clock; the entry sums were first written behind the
entry's clock gate, which put 96 sinks on its cloned gates, and the
routed leaves then reached 82 ps of transition.

``eco/model.patch`` and ``eco/bench.patch`` add the field to the model
and check it on every status beat of every run, with the cases of
``tb/README.rst`` (as patched): a sum of exactly 2,048, RL 100 then 40
with tready held low, DECODE slices with records sent, every raw code
and PROTOCOL, a host reset inside a record with the status beat in the
FIFO, and core resets inside a record. Each case fails on the release
1.0 RTL, except the raw and PROTOCOL beats, whose correct value of 0 is
what release 1.0 sends; a copy of the patched RTL that does not clear
the sum on raw slices fails seven runs on them.

3 The ECO stage
===============

``make eco`` ran the seven steps on the released routed database. The
following table gives each step and what it did in the build of commit
d46df1a.

======================= ==================================================
Step                    Result
======================= ==================================================
synthesis of the patch  86,718 cells (release 1.0: 86,078) and 27,297
                        registers; 200 new registers and 24 changed
                        (bits 96 to 107 of the two output registers)
cones and dead gates    1,264 gates copied from the patched netlist, 74
                        released nets reused, 117 gates removed, 224
                        register inputs connected
placement               1,464 new cells by 30 relaxation passes, then
                        legalized with every start cell locked; mean
                        6.1 um from the target, worst 34.3 um; 0 start
                        cells moved
clock                   200 new sinks on 21 free-running leaves, 6 leaf
                        drivers resized in place, 3 leaf buffers added
                        where a leaf had no room; no clock gate
scan chains             16 chains of 1,693 to 1,737 flops (mean 1,705.6,
                        1.8% at most from it); clk_host flops only ahead
                        of the lockup latch in chain 15
repair and route        1,369 repair cells (setup, hold and slew, on new
                        logic only), a last round of 52 buffers on the
                        extracted wires, 3,817 nets routed again, 0
                        wiring faults, 0 router violations
fill and finish         fill in the gaps of the new cells (103,454 fill
                        cells of the release kept in place), final
                        report, GDS merge
======================= ==================================================

4 Estimate against result
=========================

The following table sets the estimate of section 1 against the frozen
check's figures of the sign-off run of the ECO configuration on the
same layout.


================ ========== =============================================
Figure           Estimate   Sign-off frozen check (goals at twice)
================ ========== =============================================
cells_added      1,750      3,112 (at most 3,500)
cells_removed    120        117 (at most 240)
cells_moved      0          0
nets_rerouted    3,500      4,924 (at most 7,000)
cells_resized    --         6
================ ========== =============================================

These figures come from ``signoff run --only`` on the ECO build of the
development tree before commit d46df1a (same placement and clock steps,
cones with reuse of released nets). The repair cells make cells_added
1.8 times the estimate, which allowed 250 for repair and needed about
1,400.

5 Sign-off and what is open
===========================

``make signoff`` in a clean clone of commit ed28087 rebuilt release 1.0
and ended SIGNOFF PASS for ``cdec_slice`` (28 passed, 6 not
applicable), with every own check passing. The ECO build of commit
d46df1a passed frozen (7 of 7), slack, electrical, clocks, lvs,
crossings, bench and coverage in its whole run, and failed equiv: 210
registers (the 200 new ones and the 24 changed ones less those whose
cones held no reused net) differed from the patched synthesis. The
cone copy had reused 74 released nets by structure, and the layout's
repair had rewired the drivers of 52 of them. Commit 738a374 copies
the cones back to registers, ports and macros only (1,381 gates); its
whole run was started and had not ended when the session stopped, so
release 1.1 is not signed off and ``signoff/pending`` lists it. The
release run with ``--release`` was not made.
