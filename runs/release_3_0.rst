.. ======================================================================
.. release_3_0.rst: record of the release 3.0 runs
.. ======================================================================

####################
Release 3.0 runs
####################

Release 3.0 takes the functions of releases 1.1, 2.0 and 2.1 into the
RTL itself and repairs four faults of all earlier releases. It is laid
out afresh on their outline, macro places, pin plan and power grid, with
the spare cells of release 2.0. This record covers runs 38 to 46.

1 Faults and repairs
====================

**One lane.** With LANES = 1 every decodable slice ended DECODE with
cause 3 (SERIES) and no record. The branch for a missing second lane
tied the qualities window to an empty, failing series, and the lane 1
table packet was taken and finished at once. The single lane now serves
both channels in turn, bases then qualities, into a qualities series
buffer of its own, and the lane 1 table packet waits until the bases
block has ended (specification, section 3.3). A bases block of 2,043,
2,046 or 2,047 symbols, which needs 17 of the 16 pages before any record
can start, is sent raw with code BLOCK. The two-lane netlist is the same
file before and after this repair.

**Cut rows.** A lane wrote a rANS table row at its third beat whatever
that beat's tkeep, so a row cut after 65 to 95 of its 96 bytes replaced
a complete row of the same context with zeros in its missing bytes.
The parser now passes the third beat's full flag (tbl_full) to the
lanes, and a row is written only from a full third beat.

**Peer resets.** Each domain saw the other domain's reset through a
synchronizer that only released synchronously, so the view asserted at
any point of the receiving clock's cycle, into logic that keeps
running. With 0.3 ns between two users of one view, the assembler's
hold counter took a host reset one edge before its state register and
the slice in progress got no HOST_RESET beat (case A); with 0.4 ns
between the FIFO's write and read sides, the output stage loaded a word
that the core reset had just cleared (case B). Each view is now two
flip-flops on the receiving clock that sample the source domain's
synchronized reset (cdec_reset_view), the FIFO's words are never
cleared, and each pointer returns to zero only while its reader is
held, through two hold flags (specification, section 2.2). The minimum
reset length stays at 16 clk_host cycles; the chains now take 19.8 ns,
and a recovery time of 20 ns after a release follows from the flags.

**Exceptions.** The hold exception on the FIFO words, the crossing
entries "other" and "qualified" and the reason of the reset port bounds
rested on facts that the core reset made untrue. After the repair each
has a scope, a ``to`` list where the format takes one, and a reason
that holds for every crossing it takes.

2 Runs
======

The following table gives the runs of this record.

===  ==============================================  =====================================================
Run  Command and build                               Result
===  ==============================================  =====================================================
38   ``make r2``, ``make r21`` and ``signoff run     release 2.1's 'tool:' row tried again with sign-off
     signoff/cdec_slice_r21.toml --only frozen`` in  1.6d: OPEN, frozen 12 of 13, layer/M1 still counts
     a clean clone of commit 81b8911                 the 53 new VIA12; final DEFs equal run 37's (r2
                                                     67a3afff, r21 af7d32c6); 514 s build, 182 s check
39   ``make gds`` in a clean clone of commit         the sources of release 2.1 from rtl/ with the spare
     7d450c4                                         cells, before the repairs: 277 s, setup +34.7 ps,
                                                     hold +23.0 ps (SS) and +7.9 ps (FF), 105 spare groups
40   ``make gds`` in a clean clone of commit         the repaired RTL: 253 s, setup +41.1 ps, hold +25.8
     9075275, then ``--only crossings`` and others   and +8.3 ps; crossings FAIL 3 of 7 with the old
                                                     entries, then PASS 11 of 11 with the new ones
41   ``make signoff-run`` in a clean clone of        SIGNOFF PASS, 28 passed, 5,190 s after a 271 s build;
     commit e6053fb, then ``make own-checks``        own checks pass but the spare check, which held
                                                     release 2.0's group counts (section 4)
42   ``make signoff`` in a clean clone of commit     release run SIGNOFF FAIL on mutants alone (25 of
     5c53373                                         30 at the release bars), record 16 of 16, own
                                                     checks pass; DEF and GDS equal run 41's
43   ``signoff run --only                            PASS; mutants 26 of 30 and 16 of 20 by the
     lock,design,bench,coverage,mutants`` at         design file's runs alone (section 5)
     commit 00f7d74
44   ``make signoff`` in a clean clone of commit     release run SIGNOFF PASS, 29 passed; own checks
     12b867e                                         pass; DEF and GDS equal run 41's (section 6)
45   ``signoff run signoff/cdec_slice_r21.toml       release 2.1's 'tool:' row tried again on run 38's
     --only frozen`` on run 38's build               build with sign-off 1.6d: OPEN, frozen 12 of 13,
                                                     layer/M1 still counts the 53 new VIA12; 179 s
46   ``make signoff`` in a clean clone of commit     release run SIGNOFF PASS, 29 passed, mutants 26 of
     92c75e8                                         30 and 17 of 20; own checks pass; DEF and GDS
                                                     equal run 41's (section 6)
===  ==============================================  =====================================================

3 Sign-off of run 41
====================

The sign-off run with ``--record`` on the build of commit e6053fb ended
as follows (``build/signoff_full.log``):

.. code-block:: text

    PASS  design       14 of 14 items passed, 55 s
    PASS  equiv        6 of 6 items passed, 303 s
    PASS  crossings    11 of 11 items passed, 342 s
    PASS  slack        39 of 39 items passed, 1252 s
    PASS  bench        16 of 16 items passed, 1268 s
    PASS  coverage     3 of 3 items passed, 1988 s
    PASS  rtl          7 of 7 items passed, 2017 s
    PASS  gatesim      24 of 24 items passed, 4211 s
    PASS  drc          3 of 3 items passed, 4647 s
    PASS  mutants      2 of 2 items passed, 5167 s
    SIGNOFF PASS cdec_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The crossing entries that run 40 first failed on were the two reset
entries, which still named the peer synchronizers' clear flip-flops,
the read pointer's synchronizer, whose clear is now the write side's
hold flag (``gated_by``), and 431 crossings with no entry: the host
reset synchronizer's output at the data pins of the output stage and
the FIFO read side, and the four new synchronizer paths. The new
entries list them by name, and the two "other" entries name their
registers in ``to`` lists. The check prints those two as not verified.

The following table sets release 3.0 beside release 2.0 (run 28, the
record run of release 2.0's build). "Own" figures come from ``make
own-checks`` on each build.

=================================  =======================  =======================
Figure                             Release 2.0 (run 28)     Release 3.0 (run 41)
=================================  =======================  =======================
Setup, func SS / shift SS          +34.9 / +413.0 ps        +50.9 / +432.0 ps
Hold, FF                           +10.3 ps                 +9.9 ps
Worst clock pin transition         33.7 ps                  34.3 ps
clk_core insertion / skew (own)    340.0 / 34.8 ps          331.5 / 31.6 ps
clk_host insertion / skew (own)    224.7 / 19.6 ps          208.9 / 15.0 ps
Non-leaf clock wire on M5-M7       100.00% of 15,280.3 um   100.00% of 14,911.7 um
Synthesized cells / registers      86,901 / 27,297          87,788 / 27,307
Spare groups / cells               106 / 1,802              108 / 1,836
Starting utilization (own)         52.5%                    52.6%
SLVT share of cells (own)          3.0%                     4.6%
Power, workload (estimate)         73.19 mW                 73.63 mW
Static IR drop (estimate)          0.85%                    0.82%
Line / branch coverage             98.4% / 96.5%            98.5% / 96.8%
Mutants, all / control             26 of 30 / 16 of 20      26 of 30 / 16 of 20
Exceptions / excepted endpoints    23 / 10,013              25 / 3,837
=================================  =======================  =======================

Release 3.0 has 10 more flip-flops than release 2.0. Three hold
release 2.1's decode cause. The repairs add seven: the six of the three
reset views, the two hold flags, the four of their synchronizers and
the three of the host reset counter, less the four asynchronous
flip-flops of the old peer synchronizers and the four of the old reset
hold counter. These and the repaired FIFO account for most of the 887
more cells. The excepted
endpoints fell from 10,013 to 3,837, since no reset reaches the FIFO
words any more and the reset ports' bounds end at far fewer registers.

4 Own checks of run 41
======================

On run 41's build every own check passed but one: the spare check held
the group counts of release 2.0 (106 groups, 20 of them over the
control units) as constants, and the placement of release 3.0 gives 22
squares where the control units hold more than half the cell area, by
the same rule. The check then read:

.. code-block:: text

    FAIL  groups 108 (86 grid, 22 dense; specification 106, 86 and 20)
    FAIL  spare area 234.62 um2 (specification 230.23), 1.06% of 22206 um2 of placed cells (specification 1.0 +- 0.5%)

The specification's counts (section 14) and the check's constants were
written again for this layout (commit 5c53373), the spare map was
written again from the build (commit fdabce2), and the check then
passed on the same build. The other own checks gave:

.. code-block:: text

    clk_core   26901     11      331.5      299.8     31.6       84.6  PASS
    clk_host     418      0      208.9      193.9     15.0       46.7  PASS
    Trunk layers M5 to M7: 100.00% of 14911.7 um of non-leaf clock wire (target 100%), pin access within 0.50 um left out  PASS
    SLVT share: 6910 of 149519 cell instances, 4.6% (limit 28%), taps, fillers and decaps left out  PASS
    Starting utilization: 52.6% of the core (target 52%, within 1.5)  PASS
    ok    scan chain balance: 1706 to 1707 flops, mean 1706.4, chain 2 0.0% off (at most 10%)
    scan_shift: 1963 edges, 0 mismatches
    reset_x: PASS

5 Whole sign-off run 42
=======================

Run 42 is ``make signoff`` in a clean clone of commit 5c53373 with an
empty HOME: a clean build to GDS with the hand-off (337 s), the release
run against the committed record, and the own checks. Its final DEF
equals run 41's (51f43270...), and its GDS equals run 41's by an empty
XOR on all 42 layers (``scripts/gds_xor.py``, 151 s). The used memory
peaked at 25,853 MB, and the whole run took 5,938 s. Every own check
passed, the spare check included. The release run failed one check:

.. code-block:: text

    FAIL  mutants      1 of 2 items passed, 5164 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
            note: survivor 11 (all): rtl/cdec_reset_sync.sv:28: '!rst_n' stuck at 0 in 'test_mode ? !rst_n : !release_stage2', in the logic of u_core_reset_sync.rst
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL cdec_slice (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

At a release only the twelve runs of the design file count. Mutant 11
holds the core reset's bypass inactive in test mode, and only the extra
run +test=test_mode caught it, so run 41, which counted the extra runs,
caught 26 of 30 and run 42 caught 25. The both_reset run now ends with
a core reset in test mode and checks that s_axis_tready is low through
it (commit 00f7d74). On a copy of the RTL with the mutant that run
fails with "s_axis_tready high during rst_core_n in test mode" on seeds
1 and 2, and the RTL passes on seeds 1 to 4. Run 43, ``signoff run
--only lock,design,bench,coverage,mutants`` on that commit, passed all
five checks, with mutant 11 caught by test=both_reset, and reported 26
of 30 over all modules and 16 of 20 in control logic (86.7% and 80.0%)
by the design file's runs alone, which is what binds at a release.
The release run of a later commit, run 44, is in section 6.

6 Release runs 44 and 46
========================

Run 44 is ``make signoff`` in a clean clone of commit 12b867e, which
holds the both_reset change, with an empty HOME. Its final DEF equals
run 41's (51f43270...), and its GDS equals run 41's by an empty XOR on
all 42 layers (``scripts/gds_xor.py``). The release run ended as
follows (``build/signoff_release.log``):

.. code-block:: text

    PASS  gatesim      24 of 24 items passed, 3884 s
    PASS  drc          3 of 3 items passed, 4338 s
    PASS  mutants      2 of 2 items passed, 4858 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cdec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal run 41's, but for branch coverage of 96.7% in place
of 96.8%, because a release run counts the design file's runs alone
(98.5% of lines in both). The mutant check caught 26 of 30 over all
modules and 16 of 20 in control logic with the design file's runs
alone, and left the survivors of run 41 but for 11: 1, 9, 15 and 29
over all modules, 98, 103, 104 and 111 in control logic. Every own check passed. The whole run took 5,584 s, and the used
memory peaked at 28,090 MB.

Survivors 15, 103, 104 and 111 were then probed on copies of the RTL
with the one instance changed (the testbench document, section 6.2).
Mutant 104, lane 1's early start inverted, sends the same beats but
slows the workload run from 228 to 238 cycles a record, above the goal
of 236. The workload run now fails above the goal (commit 92c75e8),
which catches mutant 104 on seeds 1 to 4. The other three, and 98,
have traced reasons why no run within the specification shows them at
the ports. Run 46 is ``make signoff`` in a clean clone of that commit.

Run 46 rebuilt the same DEF (51f43270...) and a GDS whose XOR with
run 41's is empty on all 42 layers, and its release run ended as
follows:

.. code-block:: text

    PASS  gatesim      24 of 24 items passed, 4135 s
    PASS  drc          3 of 3 items passed, 4390 s
    PASS  mutants      2 of 2 items passed, 4898 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS cdec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The following table sets the mutant results of the release runs side
by side. Each counts only the design file's runs.

==============================  ================  ================  ================
Figure                          Run 42            Run 44            Run 46
==============================  ================  ================  ================
Commit                          5c53373           12b867e           92c75e8
Mutants over all modules        25 of 30          26 of 30          26 of 30
Mutants in control logic        16 of 20          16 of 20          17 of 20
Newly caught (run)              --                11 (both_reset)   104 (workload)
Lines / branches covered        98.4 / 96.4%      98.5 / 96.7%      98.5 / 96.7%
Release run                     FAIL              PASS              PASS
==============================  ================  ================  ================

Every own check passed again. The whole run took 5,632 s, and the used
memory peaked at 24,077 MB. Release 3.0 is signed off at the release
bars by run 46.

7 Tests of the repairs
======================

Each repair has a test that failed on the RTL before it (commit
7162e01) and passes after it. The runs were made on the project's
simulator.

=========================================  ===================================  ============================
Test                                       Before the repair                    After
=========================================  ===================================  ============================
+test=errors (cuts case)                   wrong quality byte at beat 6 of      pass
                                           slice entry 0; the two slices whose
                                           only row is cut send a sixth record
                                           in place of DECODE
core_sweep +spread (views late at each     fails on seeds 2, 3 and 4 of 4       pass on seeds 1 to 4
user port, probes bound into the design)   (beat with tkeep 0, case B)
host_sweep and host_reset +spread=phase    fail on 8 and 7 of 8 seeds (no       pass on seeds 1 to 4
(uses inside the users late, on copies of  HOST_RESET beat for the open slice,
their RTL)                                 case A)
one-lane runs (basic, workload, errors,    every slice DECODE, cause 3          pass; 427 cycles per record
one_lane) against the model                                                     in the workload
=========================================  ===================================  ============================

The port-level spread does not expose case A, which needs two
registers inside one user to take one assertion at different edges;
the copies written by ``tests/reset_spread/spread_views.py`` do. The
probes that reach inside the design (FIFO occupancy, spread forces,
the one-lane count) run only in ``make bench-runs``, because sign-off's
bench must reach the design through its ports alone. The first
integration of the spread forces inside the bench failed sign-off's
design check on that rule (CI of commit 461e2fb, function step), which
moved them into bound probes.

8 Not run or open
=================

- Survivors 1, 9, 15 and 29 over all modules and 98, 103 and 111 in
  control logic have no case. Each has a reason traced in the RTL (the
  testbench document, section 6), and survivor 98 was not probed on a
  copy of the RTL.
- The one-lane build is not laid out; its figures are the bench's.
- The +spread runs need a simulator that forces an input port apart
  from its net, so they run on the project's simulator only; the
  +spread=phase copies force nothing and run in Verilator as well.
- The recovery time of 20 ns is a rule on the integrator, because the
  hold flags are levels; a request and acknowledge handshake would
  remove it.
- Release 2.1 stays not signed off (run 38). Its configuration is no
  longer built from this tree, and its pending row went with it.
