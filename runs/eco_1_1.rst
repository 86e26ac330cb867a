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
c337541, the build that the whole run of section 5 judged.

======================= ==================================================
Step                    Result
======================= ==================================================
synthesis of the patch  86,718 cells (release 1.0: 86,078) and 27,297
                        registers; 200 new registers and 24 changed
                        (bits 96 to 107 of the two output registers)
cones and dead gates    1,381 gates copied from the patched netlist back
                        to registers, ports and macros (no released net
                        reused), 117 gates removed, 224 register inputs
                        connected
placement               1,581 new cells (200 flops) by 30 relaxation
                        passes, then legalized with every start cell
                        locked; mean 5.2 um from the target, worst
                        30.4 um; 0 start cells moved
clock                   200 new sinks on 22 free-running leaves, 9 leaf
                        drivers resized in place, 1 leaf buffer added
                        where a leaf had no room; no clock gate
scan chains             16 chains of 1,693 to 1,723 flops (mean 1,705.6,
                        1.0% at most from it); clk_host flops only ahead
                        of the lockup latch in chain 15
repair and route        1,351 repair cells (setup, hold and slew, on new
                        logic only) on global routes; after the route,
                        19 loads moved beside weak drivers and their 585
                        nets routed and extracted again, then a last
                        round of 62 buffers on the extracted wires; 3,932
                        nets routed again, 0 wiring faults, 0 router
                        violations
fill and finish         fill in the gaps of the new cells (103,280 of
                        105,423 fill cells with the release's name, cell
                        and place), final report, GDS merge
======================= ==================================================

The flow's final report of this build gives +21.2 ps of setup at SS and
+4.1 ps of hold at FF (the worse of both corners: +19.6 ps at SS), and
the 26 changed clock leaves reach at most 54.5 ps of transition on the
extracted wires (limit 60 ps).

The build of commit 738a374 had ended at -188.5 ps of setup at SS: its
last repair round read the old wires of the 19 moved loads, which were
not yet routed again, and put chains of up to eight buffers on 12-bit
adder carries whose wires no longer existed. Commit c337541 routes and
extracts those nets before that round.

The following picture shows the ECO region of that build
(``flow/picture_eco.tcl``, copied by ``make record-pictures``). The
1,569 cells of the edit list that remain in the layout are marked in
green (12 copied gates were taken out again by repair); repair cells
are not marked. They lie in a box from 17.6 to 220.2 um in x and up to
93.3 um in y, most of them below two table SRAMs of the rANS lanes.

.. image:: cdec_slice_eco_region.png
   :width: 640
   :alt: ECO region of release 1.1 with the new cells marked

4 Timing at the changed endpoints
=================================

``make eco-endpoints`` gives the worst slack of each bank of changed and
new registers, in func mode on each layout's final extraction: setup at
SS and hold at FF, with the grade's derates. The following table gives
the worst of each group, before (release 1.0) and after (release 1.1),
from the development build of commit c337541, whose layout equals that
of run 21 (same DEF checksum).

=================================== ====== ============== ==============
Endpoints                           Flops  Setup, SS      Hold, FF
                                           before / after before / after
=================================== ====== ============== ==============
u_assembler.out_tdata[96..107]      12     +343.7 /       +37.6 /
                                           +149.0         +54.3
u_out_port.m_axis_tdata[96..107]    12     +365.1 /       +99.0 /
                                           +255.6         +57.6
u_assembler.bases_sent              12     -- / +28.6     -- / +60.0
u_assembler.record_rl               8      -- / +522.2    -- / +39.0
u_assembler.beat_rl                 64     -- / +370.3    -- / +28.0
u_assembler.g_open[*].bases_q       96     -- / +21.2     -- / +31.4
u_out_port.record_rl                8      -- / +200.6    -- / +49.7
u_out_port.slice_bases              12     -- / +211.2    -- / +60.0
=================================== ====== ============== ==============

The changed output bits keep at least 149 ps of setup. The worst new
endpoints are the entry sums and the slice's sum, whose D cones hold a
12-bit adder or subtractor behind the walk's RL select. In sign-off's
run 21 the worst setup path of the whole layout is one of them,
u_assembler.walk_position[0] to u_assembler.g_open[6].bases_q[9], at
+37.7 ps (func, SS), and the worst hold path is a scan link from
u_assembler.g_open[0].counter_q[22] to u_arith.records[13], at +6.2 ps
(FF).

5 Chains and frozen check
=========================

The ECO stitches the 200 new flops into the chains of their domain by
placement. The chains hold 1,693 to 1,723 flops (mean 1,705.6, 1.0% at
most from it; release 1.0: 1,693 and 1,694), and the own scan shift
check of run 21 shifted through all 16 with 0 mismatches. The
following table gives each chain.

===== ================= ====== =====
Chain Domain            Flops  Heads
                               a new
                               flop
===== ================= ====== =====
0     clk_core          1,694  yes
1     clk_core          1,723  yes
2     clk_core          1,719  no
3     clk_core          1,702  yes
4     clk_core          1,720  yes
5     clk_core          1,708  no
6     clk_core          1,700  yes
7     clk_core          1,693  no
8     clk_core          1,701  yes
9     clk_core          1,693  no
10    clk_core          1,702  yes
11    clk_core          1,701  yes
12    clk_core          1,706  yes
13    clk_core          1,701  yes
14    clk_core          1,703  yes
15    clk_host+clk_core 1,723  no
===== ================= ====== =====

The frozen check of run 21 gave the following lines (the sign-off
run's report, shortened).

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 329 s
         ports        0 changes
         pins         0 changes
         pin_order    0 changes
         outline      0 changes
         placement    0 changes
         clock_tree   0 changes
         listed       0 frozen.except names that match no change
         note: placement: frozen.except allows 117 changes
         note: clock_tree: frozen.except allows 210 changes

The except list of ``signoff/cdec_slice_eco.toml`` holds the 117
removed gates, the 9 resized leaf drivers, the added leaf buffer and
the six banks of new flops, with the reason of each.

6 Estimate against result
=========================

The following table sets the estimate of section 1 against the frozen
check's figures of run 21 and the goals of the ECO configuration.

================ ========== ============= ==============================
Figure           Estimate   Run 21        Goal (twice the estimate)
================ ========== ============= ==============================
cells_added      1,750      2,983         at most 3,500: met
cells_removed    120        117           at most 240: met
cells_moved      0          0             0: met
nets_rerouted    3,500      4,648         at most 7,000: met
cells_resized    --         9             no goal
flops            200        200           --
================ ========== ============= ==============================

cells_added is 1.7 times the estimate: the estimate allowed 250 repair
cells, and the ECO stage added 1,351 on global routes and 62 after the
route, for slew and setup on the new adders' nets and hold on the new
chain links. The 1,381 copied gates (estimate 1,285), the 200 flops and
the leaf buffer make up the rest, less the repair cells that later
rounds took out again. nets_rerouted follows the repair nets.

7 Sign-off and what is open
===========================

Run 21 is ``make signoff`` in a clean clone of commit c337541, with
``build/`` a link to an empty cache folder. It rebuilt release 1.0 and
the ECO and ran both sign-off runs side by side on four jobs each, then
the own checks of both builds. The following table gives the time of
each part, from the start of ``make signoff``.

=================================== =====================
Part                                Time
=================================== =====================
release 1.0 to GDS                  4 min 0 s
release 1.0 hand-off                1 min 8 s
ECO stage (seven steps) to GDS      3 min 2 s
ECO hand-off                        1 min 9 s
sign-off run of release 1.0         1 h 21 min 40 s
sign-off run of the ECO (started    1 h 24 min 25 s
20 minutes after release 1.0's)
own checks, release 1.0             8 min 45 s
own checks, release 1.1             8 min 50 s
total                               2 h 11 min 48 s
=================================== =====================

The machine held at most 44.1 GB used of its 47 GB (sampled every
15 s), between 30 and 40 minutes into the run, when both sign-off runs
were in their first checks.

Release 1.0 ended **SIGNOFF PASS** (28 passed; frozen, antenna,
rebuilt, levels, faults and record not applicable), with the figures
of run 18: setup +82.3 ps, hold +11.0 ps, 73.1 mW, 86,067 cells.

The ECO configuration passed 28 checks and failed one. The following
lines are from the run's log, in its order, with the other passing
checks left out.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 329 s
   PASS  slack        39 of 39 items passed, 940 s
   PASS  equiv        6 of 6 items passed, 1334 s
   PASS  bench        16 of 16 items passed, 1561 s
   FAIL  mutants      1 of 2 items passed, 5064 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL cdec_slice_eco (not signed off): 28 passed; failed: mutants;
         not applicable: antenna, rebuilt, levels, faults, record

Every own check of both builds passed: floorplan and scan targets,
layout targets (clock insertion and skew of section 4, clock layers,
SLVT share, aging derates), scan shift through all 16 chains with 0
mismatches, and the four-state reset run on the RTL and the netlist.
The hand-off manifests of both builds name commit c337541 and a clean
tree, and ``git status`` of the clone was empty after the run except
for ``runs/signoff.csv``, into which the run wrote its figures.

Survivor 2 of the 1.1 draw, the load condition of open-slice entry 1's
base count held at 1, showed that the counters case's host resets met
only four of the eight entries. Commit 77d7906 changes only the 1.1
bench (``eco/bench.patch``; the bench's notes, section 6.1, give the
case and the probe). ``signoff run signoff/cdec_slice_eco.toml --only
lock,design,bench,coverage,mutants -j 6`` on that commit then caught
26 of 30 over all modules (3 more proved equivalent, 86.7%) and 16 of
20 in control logic (630 s), with survivors 1, 9, 11 and 29.

Run 22 is the release run of the ECO configuration on run 21's build,
in the same clone brought to commit 94b0621 (the bench of commit
77d7906 and run 21's figures in ``runs/signoff.csv``). ``make eco``
then applied the new bench patch and rebuilt nothing else: the ECO
layout kept its DEF checksum. The run was:

.. code-block:: text

   signoff run signoff/cdec_slice_eco.toml -j 4 --release --out build/signoff_eco_release

It took 5,580 s on four jobs (a mutant check of the development tree
and a clean-clone run of continuous integration shared the machine in
its first 18 minutes), and ended
**SIGNOFF PASS** with the release bars in force. The following lines
are from its log, shortened.

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 425 s
   PASS  gatesim      24 of 24 items passed, 4638 s
   PASS  drc          3 of 3 items passed, 5068 s
   PASS  mutants      2 of 2 items passed, 5557 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cdec_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The mutant check caught 26 of 30 over all modules (86.7%, bar 85%, 3
more proved equivalent) and 16 of 20 in control logic (80.0%, bar 70%),
by the design's own bench alone; the survivors over all modules are 1,
9, 11 and 29 (the bench's notes, section 6.1). Coverage by that bench
was 98.3% of lines and 96.3% of branches. The record check compared the
run's figures with run 21's in ``runs/signoff.csv`` and found all
within 2%; every one was equal (setup +37.7 ps, hold +6.2 ps, 73.5 mW,
86,707 cells).

What is closed and what is open:

- Closed: release 1.0 rebuilt and signed off again (run 21); release
  1.1 signed off by the release run of the ECO configuration (run 22)
  on the build of run 21; every own check of both builds passed; the
  frozen check kept ports, pins, pin order, outline, placement and
  clock tree with the listed exceptions; the goals on cells added,
  removed and moved and on nets rerouted are met.
- Not run: a second whole ``make signoff`` from a clean clone of
  commit 77d7906 or later. Between run 21's commit and run 22's, only
  the 1.1 bench patch, records and documents changed, and run 22 ran
  every check of the ECO configuration again on that build.
- Weakness: control survivor 93 of the 1.1 draw (an RL slot written
  whenever the output register holds a record beat) has no case; the
  bench's notes, section 6.1, give why and when it would show.
- Weakness: the ECO lowered setup slack from +82.3 to +37.7 ps and
  hold slack from +11.0 to +6.2 ps; both are sign-off's worst of every
  mode and corner and meet the limit of 0.
- The two sign-off runs of ``make signoff`` side by side took 44.1 GB
  of the machine's 47 GB at their peak.
