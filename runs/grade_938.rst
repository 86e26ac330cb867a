.. ======================================================================
.. grade_938.rst: closure and sign-off of the 938 grade
.. ======================================================================

##############################
938 grade: closure at 1.066 ns
##############################

The 938 grade builds the release 1.1 function (the RTL with
``eco/rtl.patch`` applied, as ``make eco`` writes it) at a clk_core
period of 1.066 ns in func mode, on the released outline, macro places
and pin plan (cdec_slice specification, section 13). It has its own
constraints (``constraints/cdec_slice_938_*.sdc``), flow settings
(``flow/config_938.mk``), hook (``flow/cts_post_938.tcl``), design
description (``designs/cdec_slice_938.json``), sign-off configuration
(``signoff/cdec_slice_938.toml``) and build folder (``build/g938``), and
``make g938-*`` runs the release's recipes on them. Runs 23 to 26 of
the run table belong to it.

.. image:: cdec_slice_938_routed.png
   :width: 480
   :alt: routed layout of the 938 grade

1 Starting point
================

Release 1.1's worst path at 850 MHz ran from the open-slice walk into
an entry's 12-bit bases adder, at +37.7 ps in sign-off and +21.2 ps in
the flow's report. With 110 ps less period that path would miss by 72
to 89 ps if its cells stayed where the ECO had put them (review finding
S1). The plan named three path classes to watch: the assembler's
entry-sum adders, the series-buffer window logic and the lane table
read. The grade is synthesized and placed afresh at 1.066 ns, so the
trial placement decides what needs work.

2 Run 23: trial at 1.066 ns
===========================

Synthesis of the patched RTL against the grade's constraints gave
87,036 cells and 28,370 um2 (release 1.1's synthesis at 1.176 ns gave
86,718). The synthesis report's worst slack, -329 ps, is the fan-out of
the configuration reset before any buffering, which placement repairs.

The following table gives setup at SS (aged) by path class on the
placed design (``make g938-path-classes``: placement parasitics, ideal
clocks). Each failing endpoint counts once, in the class of its worst
path.

==============  =========  =========  ========  ==========================================================
Class           WNS (ps)   TNS (ps)   Failing   Worst path
==============  =========  =========  ========  ==========================================================
entry sums      met        0          0
table read      met        0          0
series window   met        0          0
other lane      -59.9      -250.4     16        g_lane[1].u_rans_lane.take_init to renorm_count[2]
other           -11.8      -18.7      2         u_huffman.build_length[3] to length_count[0][2]
all             -59.9      -269.1     18
==============  =========  =========  ========  ==========================================================

None of the three planned classes failed. Placed afresh, the entry-sum
adders sit beside the assembler's walk instead of in the ECO's leftover
gaps. The 18 failing endpoints are the lanes' renormalization counters
and two Huffman table registers, which the repair after the tree closed
in its first sizing pass (-102.5 ps to +8.8 ps, ``4_1_cts.log``).

The same run went on through the tree, global route, detailed route and
GDS in about five minutes. The following table gives the flow's
figures of each stage.

============  ============  =========  ===========  ===========
Stage         Setup, SS     TNS        Hold, SS     Hold, FF
============  ============  =========  ===========  ===========
clock trees   +24.8 ps      0          +15.4 ps     +10.0 ps
global route  +21.2 ps      0          +16.6 ps     +10.1 ps
final         +24.5 ps      0          +14.6 ps     +7.4 ps
============  ============  =========  ===========  ===========

Global route ended with no overflow. A sign-off run of the slack and
electrical checks on this layout passed slack (setup +36.7 ps at SS,
hold +10.5 ps at FF) and failed one electrical item::

  fail port_buffers: 36 ports meet logic with no buffer or pad between:
       s_axis_tdata[122], s_axis_tdata[129], s_axis_tdata[133], ...

Placement had put a BUFx3 on each of these stream inputs. The repair
after the tree rebuilds logic cones up to the ports, and at the grade's
input budget of 501 ps it took 36 of these buffers into the logic that
they fed, so the ports met AND gates directly. Release 1.0's repair had
not done so at 611 ps.

3 Run 24: input port buffers kept
=================================

The grade's clock-tree hook (``flow/cts_post_938.tcl``) marks the
buffer on each input port as don't-touch and then runs the release's
hook unchanged. 184 buffers stood on the inputs when the tree was
built, and all of them stayed. The other 29 stream inputs end on a
single inverter, as in release 1.0, which the check accepts. Nothing
else changed, so the run restarted from the tree. The following table compares the two runs.

===============================  ============  ============
Figure                           Run 23        Run 24
===============================  ============  ============
flow setup, SS, final            +24.5 ps      +29.6 ps
flow hold, FF, final             +7.4 ps       +7.8 ps
sign-off setup, func SS          +36.7 ps      +35.7 ps
sign-off hold, FF                +10.5 ps      +10.1 ps
ports meeting logic directly     36            0
design area (flow)               36,608 um2    36,592 um2
===============================  ============  ============

The electrical check then passed all 13 items. The worst setup path in
sign-off is in the arithmetic unit's divider, from
u_arith.remainder[1] to u_arith.remainder[11], both behind the
divider's cloned clock gates; the planned classes and the reset port's
bounded paths (+136.5 ps) have more room. On the routed layout with the
flow's extraction every class of the table in section 2 meets.

The own checks on this layout gave the following figures
(``make g938-layout-targets``).

================================  ==================================
Check                             Result
================================  ==================================
clock insertion, SS derated       clk_core 313.3 ps, clk_host 215.4 ps
clock skew, SS                    clk_core 23.3 ps, clk_host 19.8 ps
non-leaf clock wire on M5 to M7   100.00% of 11,955 um
SLVT share                        4.0% of 144,935 instances
starting utilization              52.5% (final 66.7%)
aging derate at SS                1.110 cells, 1.160 macros,
                                  1.050 nets
scan chains                       16, 1,705 to 1,706 flops
================================  ==================================

The aging derate check first read 1.108 on this layout and failed. Its
register arc ended on the output of another register, the one that its
net search had picked last, so it mixed two clock paths; on release
1.0's layout the same fault read 1.125 and passed. The arc now ends on
its own register's output (commit 71772ac), and the check reads 1.110
on the grade.

Three attempts were not needed: the first trial met every path class
after repair, and the second only kept the port buffers. The grade used
4.0% SLVT, no useful skew, no placement bounds and no macro move.

4 Run 25: released builds unchanged
===================================

The grade changed shared files: the Makefile (constraint prefix, flow
settings and sign-off configuration as variables with the released
values, the grade's goals, the three-level ``make signoff``), the
four-state reset bench (a period plusarg whose default is 1.176 ns),
the hand-off check (the name of the committed constraints) and the
aging derate check. Release 1.0 and the ECO were rebuilt in a clean
clone of commit f1c041e and compared with run 21 (review findings S2
and S3).

==========================  ================================================================  ==========
Comparison                  Result                                                            Verdict
==========================  ================================================================  ==========
release 1.0 final DEF       b96659873b8fe8a0d08b8e96fcd2e48c91b5a1df108a6ce84c8ed15d33a1db11  equal
release 1.1 (ECO) final     2a202a36f1c3f016787665ad7d66ae9fe9c1575fbb3a8964b1fd84d97b8d99f8  equal
DEF
release 1.0 GDS, layer XOR  no shape on any layer                                             equal
release 1.1 GDS, layer XOR  no shape on any layer                                             equal
ECO frozen check            7 of 7 items passed                                               pass
==========================  ================================================================  ==========

The XOR is ``scripts/gds_xor.py``. On release 1.0's GDS against release
1.1's it reports 22 differing layers and exits 1. The build took 545 s
and the whole comparison 1,026 s. Run 26 rebuilt both releases again
from commit a402d16, after the last shared-file change, and gave the
same two DEF checksums.

5 Run 26: whole sign-off of all three
=====================================

Run 26 was ``make signoff`` in a clean clone of commit a402d16
(``/usr/bin/time`` not used; start and end from the recipe). It rebuilt
all three builds in about 15 minutes; the final DEFs of releases 1.0
and 1.1 equal run 21's by checksum, and the grade's equals run 24's
(90fc6994...). The following table gives the sign-off runs.

============================  ===========================  ============================
Run                           Verdict                      Figures
============================  ===========================  ============================
release 1.0                   SIGNOFF PASS, 28 passed      setup +82.3 ps, hold +11.0 ps
release 1.1 (ECO)             SIGNOFF PASS, 29 passed      setup +37.7 ps, hold +6.2 ps,
                                                           frozen 7 of 7, goals 6 of 6
grade, in the recipe          refused at once              ``--record`` beside
                                                           ``--release``
grade, by hand, --record      SIGNOFF PASS, 28 passed      setup +35.7 ps, hold +10.1
                                                           ps, 78.0 mW, IR 0.90%,
                                                           mutants 26/30 and 16/20,
                                                           5,013 s
grade, by hand, --release     SIGNOFF PASS, 29 passed      record 16 of 16, 4,895 s
============================  ===========================  ============================

The recipe's line for the grade ran ``signoff run ... --release
--record``, which sign-off refuses::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The grade's two runs were then started by hand in the same clone and
build, the second 55 minutes after the first, and commit 9228701 puts
them into ``make signoff`` in that order. Every own check of all three
builds passed in the recipe (floorplan and scan targets, clock
targets, clock layers, area targets, aging derate, scan shift with 0
mismatches on all 16 chains, four-state reset at the build's clock).

Used memory, sampled every 15 s, reached 35,750 MB while release 1.0's
run and the ECO's ran side by side and peaked at 37,870 MB while the
grade's run and the ECO's did, below the 40 GB limit. A second sampler
over the whole session, the grade's release run included, read at most
37,868 MB. The recipe took
10,285 s (2 h 51 min) and the grade's release run ended at about
4 h 30 min from the start.

The aged timing report of the grade's hand-off (``func_SS.rpt``, flow
extraction) gives::

  setup  clk_core           29.6          0.0          0  u_arith.remainder[11]$_SDFF_PP0_/D
  setup  clk_host          235.0          0.0          0  u_out_port.m_axis_tdata[134]$_SDFF_PP0_/D
  setup  path delay        130.3          0.0          0  u_assembler.bases_sent[11]$_SDFFE_PP0P_/D
  hold   clk_core           23.5          0.0          0  u_in_parser.skid_data[210]$_SDFF_PP0_/D

and ``func_FF.rpt`` gives hold +10.3 ps on clk_core at
g_lane[0].u_rans_lane.e1_carry[4].

6 Free-running registers of release 1.1
========================================

The grade builds ``eco/rtl.patch`` as it stands, and synthesis infers
no clock gates, so the 200 registers that release 1.1 added (the
open-slice entries' base counts, the bases sent, and the RL registers
of the assembler and the output stage) load on the free-running
clk_core in the grade too, against the requirement of clock gating
throughout (review finding N1). Release 2.0 puts them behind gates
with a patch of its own, which the grade does not take. Their cost was
measured only at 850 MHz: release 2.0 draws 73.19 mW against release
1.1's 73.48 mW, with 6.96 against 7.36 mW of clock power (run 28,
``release_2_0.rst``). Scaled by 1,176 / 1,066 that is about 0.3 to
0.45 mW of the grade's 78.0 mW. This is an estimate, because no grade
was built with the gates.

7 Not done
==========

A whole ``make signoff`` of commit 9228701, with the grade's two runs
in the recipe, was not run; the recipe now runs one release run of
each of four configurations (README, section 7.5). Run 29 rebuilt the
grade with run 26's DEF checksum and an empty GDS XOR against it. Capture at speed has no
constraints of its own in any build. The SRAM figures rest on
typical-only views and are estimates.
