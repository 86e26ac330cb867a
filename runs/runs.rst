.. ======================================================================
.. runs.rst: table of the layout runs
.. ======================================================================

##############
Layout runs
##############

Each run that decided something has a record in this folder. The
following table gives the flow's figures of each. Slacks are in ps:
WNS and TNS at the slow corner with the grade's derates, hold as the
worse of both corners. Area is that of the cells and macros in um2.
A dash marks a figure that the stage does not give.

Before the clock trees, the synthesis and placement runs of the trial
netlist decided the RTL changes; their figures are in the following
table (slack in ps at the slow corner with derates, ideal clocks).

======================================== ======== ======== ======== =============
Run                                      Cells    WNS      TNS      Record
======================================== ======== ======== ======== =============
first synthesis, first placement         81,408   -313     --       this table
reset to s_axis_tready and m_axis_tvalid 85,557   -25.3    -64.8    this table
made flop outputs, placed
lanes started early, part-select fix,    85,138   -0.5     -0.5     ``lane_stages.rst``
placed (CI flow)
======================================== ======== ======== ======== =============

The first placement missed by 313 ps on the path from rst_host_n
through the reset synchronizer's clear and an AND gate to m_axis_tvalid;
making both stream handshake outputs plain flops removed it.

=== =================================== ============ ====== ==== ===== ======== ===== ========
Run Change                              Stage        WNS    TNS  Hold  Overflow DRC   Area
=== =================================== ============ ====== ==== ===== ======== ===== ========
1   SRAMs on nearest leaf net, RVT tree clock trees  +34.6  0    +9.7  --       --    36,290
    (``cts_sram_clocks.rst``)
2   SLVT tree, copy of a leaf buffer    clock trees  +35.8  0    +8.9  --       --    35,890
    per SRAM
3   copy of the leaf with the nearest   clock trees  +21.3  0    +10.0 --       --    --
    input driver
4   nearest leaf upsized to BUFx24      clock trees  +29.1  0    +7.1  --       --    --
5   driver per SRAM before the tree     clock trees  +36.3  0    +9.9  --       --    35,693
6   run 5, globally routed              global route +33.8  0    +10.0 0        --    --
7   clock gate copies                   global route +84.0  0    +10.3 0        --    --
8   slew aim 50 ps, repair after hold   global route +36.1  0    +10.1 0        --    --
9   slew aim 45 ps                      global route +74.5  0    +10.3 0        --    36,097
10  run 9, detailed route               routed       --     --   --    0        0     --
    (``clock_trunk_layers.rst``)
11  clock trunks held to M5 to M7       routed       --     --   --    0        0     --
12  filler cells, GDS, hand-off views   final        +81.6  0    +7.2  0        0     36,097
    (``first_gds.rst``)
13  clean rebuild and whole sign-off    sign-off     +87.9  0    -61.1 0        0     36,097
    (``signoff_full.rst``)
14  scan port buffers, shift hold       sign-off of  +39.6  0    +10.1 0        0     36,165
    repair (``scan_shift_hold.rst``)    slack,
                                        electrical,
                                        clocks
15  nets into clock gates held to M5    sign-off of  +39.5  0    +10.1 0        0     36,165
    to M7 (``clock_trunk_layers.rst``)  slack,
                                        electrical,
                                        routing
16  RTL read-out by fixed slices,       sign-off     +46.5  0    +11.4 0        0     36,332
    frozen outline, clean rebuild and
    whole sign-off
    (``signoff_frozen.rst``)
17  clk_host flops head chain 15        sign-off of  +82.3  0    +11.0 0        --    36,628
    through a lockup latch              slack,
    (``scan_balance.rst``)              electrical,
                                        clocks
18  pages case in the bench; clean      sign-off     +82.3  0    +11.0 0        0     36,628
    rebuild and whole sign-off,
    SIGNOFF PASS
    (``signoff_closing.rst``)
19  ECO 1.1, cones reusing released     final (ECO)  +75.4  0    +6.6  --       0     --
    nets (commit d46df1a,
    ``eco_1_1.rst``)
20  ECO 1.1, cones copied back to       final (ECO)  -188.5 --   +3.5  --       0     --
    registers only (commit 738a374);
    TNS -2,967.8 ps
21  moved cells routed before the last  sign-off of  +37.7  0    +6.2  0        0     36,958
    ECO repair (commit c337541); clean  the ECO
    rebuild of both releases and whole
    sign-off of both
22  run 21's build at commit 77d7906    sign-off of  +37.7  0    +6.2  0        0     36,958
    (1.1 bench), release run of the     the ECO
    ECO configuration
23  938 grade, trial at 1.066 ns:       placement    -59.9  -269 --    --       --    --
    synthesis and placement of the
    1.1 RTL (``grade_938.rst``)
23  the same, to GDS                    final        +24.5  0    +7.4  0        0     36,608
23  the same, slack and electrical      sign-off of  +36.7  0    +10.5 0        --    36,608
    checks; 36 ports without buffer     slack,
                                        electrical
24  938 grade, input port buffers kept  final        +29.6  0    +7.8  0        0     36,592
24  the same, slack and electrical      sign-off of  +35.7  0    +10.1 0        --    36,592
    checks                              slack,
                                        electrical
25  releases 1.0 and 1.1 rebuilt at     frozen check --     --   --    --       --    --
    commit f1c041e: DEFs equal to run   of the ECO
    21's, GDS XOR empty
26  clean rebuild of all three, whole   sign-off     +35.7  0    +10.1 0        0     36,592
    sign-off (commit a402d16); grade
    runs by hand, SIGNOFF PASS and
    release PASS
27  release 2.0, first build with       final        +46.9  0    +8.9  0        0     --
    its RTL patch and 106 spare groups
    (``release_2_0.rst``)
27  the same, slack, electrical,        sign-off of  +58.4  0    +9.9  0        --    --
    clocks, equiv, structure; 8 ports   slack and
    without buffer                      others
28  release 2.0, input port buffers     final        +27.5  0    +9.1  0        0     36,737
    kept
28  the same, whole sign-off run with   sign-off     +34.9  0    +10.3 0        0     36,737
    --record (commit 6b05836),
    SIGNOFF PASS
28  the same build, release run,        release of   +34.9  0    +10.3 0        0     36,737
    SIGNOFF PASS, record 16 of 16       2.0
29  releases 1.0, 1.1 and the grade     frozen check --     --   --    --       --    --
    rebuilt at commit ef9cddc: DEFs     of the ECO
    equal to run 26's, GDS XOR empty
30  CI of commit ada9c21 with release   placement    --     --   --    --       --    --
    2.0's steps: 10 passed, 0 failed
31  make signoff rehearsal (commit      sign-off     --     --   --    --       --    --
    b1f53bb): 1.0 and ECO release runs  (stopped)
    SIGNOFF PASS, own checks pass;
    stopped in the grade's and 2.0's
32  make signoff in a clean clone of    sign-off of  +34.9  0    +10.3 0        0     36,737
    commit d78e428: four release runs   2.0
    SIGNOFF PASS, own checks pass,
    4 h 32 min, peak 35.4 GB
33  release 2.0's RTL against release   RTL          --     --   --    --       --    --
    1.1's by module (commit 90221ec):
    4 proofs pass, 15 files the same
34  release 2.1, metal-only fix on      final        +27.5  0    +9.1  0        0     36,737
    release 2.0's spares, build of
    commit 69f2167
    (``release_2_1.rst``)
34  the same, sign-off with --record:   sign-off     +34.9  0    +10.3 0        0     36,737
    28 passed, frozen fails on layer
    M1 only (tool row)
35  the same build, release run         release of   +34.9  0    +10.3 0        0     36,737
    (commit 4d6c58d): 29 passed,        2.1
    record 16 of 16, frozen layer M1
    fails
36  the same build, frozen check again  frozen of    --     --   --    --       --    --
    (sign-off 1.6d, ``--only
    frozen``): layer M1 fails, 53
    changes
37  whole ``make signoff`` of five      release of   +34.9  0    +10.3 0        0     36,737
    configurations, clean clone of      all five
    commit 9de6879: four SIGNOFF PASS,
    release 2.1 fails on frozen layer
    M1 only; DEFs and GDS equal run
    32's
38  release 2.1's frozen check again    frozen of    --     --   --    --       --    --
    in a clean clone of commit          2.1
    81b8911 (sign-off 1.6d): layer M1
    fails, 53 changes; DEFs equal run
    37's (``release_3_0.rst``)
39  release 3.0 sources before the      final        +34.7  0    +7.9  0        --    36,832
    repairs, spare cells, clean clone
    of commit 7d450c4
40  repaired RTL, clean clone of        final        +41.1  0    +8.3  0        --    36,641
    commit 9075275; crossings check
    fails 3 of 7, then passes with the
    new entries
41  release 3.0, whole sign-off run     sign-off     +50.9  0    +9.9  0        0     36,641
    with --record, clean clone of
    commit e6053fb, SIGNOFF PASS
42  make signoff in a clean clone of    release      +50.9  0    +9.9  0        0     36,641
    commit 5c53373: release run fails
    on mutants alone (25 of 30), own
    checks pass; DEF and GDS equal
    run 41's
43  bench of commit 00f7d74: design,    bench and    --     --   --    --       --    --
    bench, coverage and mutants pass,   mutants
    26 of 30 by the design file's runs
44  make signoff in a clean clone of    release      +50.9  0    +9.9  0        0     36,641
    commit 12b867e: release run
    SIGNOFF PASS, own checks pass; DEF
    and GDS equal run 41's
45  release 2.1's frozen check again    frozen of    --     --   --    --       --    --
    on run 38's build (sign-off 1.6d):  2.1
    layer M1 fails, 53 changes
46  make signoff in a clean clone of    release      +50.9  0    +9.9  0        0     36,641
    commit 92c75e8: release run
    SIGNOFF PASS, mutants 17 of 20 in
    control logic, own checks pass;
    DEF and GDS equal run 41's
=== =================================== ============ ====== ==== ===== ======== ===== ========

Runs 2 to 4 missed the 60 ps clock slew limit at up to 22 clock pins,
and run 8 at one; the others met it. The slacks of runs 13 to 18 are
sign-off's, the worst of every mode and corner (runs 17 and 18 gave
the same layout); the flow's own figures of runs 14, 15, 16 and 17 were +25.6, +25.9, +41.1 and +75.8 ps for
setup and +8.1, +8.8, +8.6 and +9.2 ps for hold.

Runs 38 to 46 are release 3.0 (``release_3_0.rst``), except runs 38
and 45, which tried release 2.1's frozen check again. The figures of runs 39 and
40 are the flow's final report; those of runs 41, 42, 44 and 46 are sign-off's,
the worst of every mode and corner, with the flow's design area.

Runs 27 to 33 are release 2.0 (``release_2_0.rst``). The final
figures of runs 27 and 28 are the flow's report, with its design area;
the sign-off ones are the worst of every mode and corner. Run 27's
design area was not kept.

Runs 23 to 26 are the 938 grade; run 26's figures are the grade's (``grade_938.rst``). Run 23's placement
figures are by path class with ideal clocks; its final figures and run
24's are the flow's, and the sign-off ones the worst of every mode and
corner in the slack check.

Runs 19 to 22 are the release 1.1 ECO on the routed database of run
18's layout. The figures of runs 19 and 20 are the flow's final report
of the ECO build (run 19's area was not kept); those of runs 21 and 22
are sign-off's, the worst of every mode and corner, with the flow's
design area. Run 19 failed equivalence (210 registers), because the
layout's repair had rewired the drivers of released nets that the cone
copy reused. Run 20 failed setup in the flow's report, because the ECO's
last repair round read stale wires of cells that it had just moved
(``eco_1_1.rst``, section 3); its equivalence and frozen checks passed
(``signoff run --only frozen,equiv``). Run 21 rebuilt release 1.0 with
the figures of run 18 and SIGNOFF PASS, and the ECO configuration
passed every check but mutants (25 of 30, bar 26). Run 22 judged the
same build with the bench of commit 77d7906 and the release bars, and
ended SIGNOFF PASS (mutants 26 of 30).
