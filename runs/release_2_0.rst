.. ======================================================================
.. release_2_0.rst: build and sign-off of release 2.0
.. ======================================================================

####################################
Release 2.0: fresh build with spares
####################################

Release 2.0 builds the release 1.1 function afresh at 850 MHz, with its
own RTL patch (``r2/rtl.patch``) on top of ``eco/rtl.patch`` and with
spare cell groups inserted after global placement (cdec_slice
specification, section 14). It uses the release's constraints and the
released outline, macro places, pin plan and power grid, and its flow
settings (``flow/config_r2.mk``) include the release's and add only the
spare insertion and the input port buffer hook. ``make r2-*`` runs the
release's recipes in ``build/r2``, and ``signoff/cdec_slice_r2.toml``
judges it against the locked limits. Runs 27 to 33 of the run table
belong to it.

.. image:: cdec_slice_r2_spares.png
   :width: 560
   :alt: routed layout of release 2.0 with the spare cells marked

1 RTL patch
===========

The patch moves the 200 registers of release 1.1 behind clock gates:
the RL of each record end and the bases sent behind one new gate
(u_sent_gate), each open-slice entry's base count behind that entry's
gate, and the RL registers and the output stage's base count behind the
output registers' gates. The following table compares the synthesized
netlists of the patched sources.

=================================  ==================  ==================
Figure                             Release 1.1 RTL     Release 2.0 RTL
=================================  ==================  ==================
cells                              86,718              86,912
cell area, um2                     28,339.3            28,343.6
clock gates                        500                 501
flops on a free-running clock      3,806               3,606
of the 200 new flops, gated        0                   200
=================================  ==================  ==================

On the patched RTL the release 1.1 bench passed unchanged (16 of 16
runs, 228 cycles per record), coverage gave 98.4% of lines and 96.5% of
branches, mutants 26 of 30 and 16 of 20 (the survivors of release 1.1,
none in the patched lines), and the four-state reset run passed on RTL
and netlist (``signoff run --only lock,design,bench``, ``coverage`` and
``mutants`` on the release 2.0 configuration, before run 27). Run 28
repeats each of them in the whole sign-off run.

2 Spare insertion
=================

``flow/spares.tcl`` runs after the scan stitch in the global placement
stage. It reads the rows, sites, macros, halos, blockages and fixed
cells from the database, lays the grid of 64 rows (17.28 um) from half
a pitch inside the core's lower-left corner, and places each group of
17 cells in one row on the site grid within 2 um and one row of its
point, FIXED and don't-touch, with every input on the group's tie-low
net. The following lines are its summary in run 28 (the same in run
27).

::

   Spare cells (grid pitch 17.280 um, origin 10.692 10.800 um)
     grid points                176  (16 columns, 11 rows)
     grid groups                 86
     skipped, no row             82
     skipped, blocked             8
     dense squares               27  (u_assembler, u_in_parser, u_config over half of the placed area)
     dense groups                20
     dense, no row                5
     dense, blocked               2
   Spare cells: 106 groups, 1802 cells, 230.28 um2, 1.13% of 20339 um2 of placed cells

The share of 1.13% is of the cell area after global placement. Against
the 22,302 um2 of placed cells in the final DEF it is 1.03%. A unit's
share of a grid square counts its named registers and the gates that
drive them, traced back one level at a time; 5,510 gates reach no named
cell and count only in the square's total. The repair left the 106
tie-low nets alone, and the tree builder took no spare.

3 Run 27: first build
=====================

The first build went to GDS in 5 min 22 s. The flow's final report
gave +46.9 ps of setup at SS and +8.9 ps of hold at FF. The sign-off
run of slack, electrical, clocks, equivalence and structure on it gave
these figures:

===============================  ==========================
Check                            Run 27
===============================  ==========================
setup, func SS (aged)            +58.4 ps
setup, shift SS                  +253.1 ps
hold, func FF                    +9.9 ps
clock transition at clock pins   33.8 ps at the worst
clock skew (sign-off)            36.8 ps
equiv, structure, clocks         pass (6, 7 and 16 items)
electrical                       fail: port_buffers
===============================  ==========================

::

   FAIL  electrical   12 of 13 items passed, 685 s
           fail port_buffers: 8 ports meet logic with no buffer or pad between:
           s_axis_tdata[157], s_axis_tdata[159], s_axis_tdata[175], s_axis_tdata[183], s_axis_tdata[192] and 3 more

The repair after the tree had taken the buffers of 8 stream inputs into
the logic behind them, as in the 938 grade's first trial (run 23).
Release 2.0 now takes the grade's hook, which keeps the input port
buffers through repair. The gated sinks stayed well within the 60 ps
clock transition limit, where the ECO's first tree had reached 82 ps.

Two own checks failed on the first build. The scan shift check counted
the 212 spare flops among the scan flops (27,501 against 27,289 in
chains), and now counts them apart. The spare check compared the build
with a map written from a build of release 1.1's sources, and the map
was written again from this build (106 groups instead of 105). The
clock check passed with 345.0 ps of clk_core insertion and 38.0 ps of
skew at SS.

4 Run 28: input port buffers kept
=================================

The hook changed the clock tree stage and the stages after it. The
placement stage ran again as well, because the text of its settings
section had changed by one ruler line, and gave the same spare summary.
The hook kept the
buffers of 200 inputs. The flow's final report gave +27.5 ps of setup
at SS and +9.1 ps of hold at FF, and the detailed route ended with no
violation.

The sign-off run with ``--record`` on this build (commit 6b05836, six
jobs, alone on the machine) took 73 min. Mutants were 26 of 30 and 16 of 20 (86.7% and 80.0%, the
survivors of release 1.1), coverage 98.4% of lines and 96.5% of
branches. Its log ends:

::

   PASS  electrical   13 of 13 items passed, 748 s
   PASS  slack        39 of 39 items passed, 758 s
   PASS  clocks       16 of 16 items passed, 1914 s
   PASS  gatesim      24 of 24 items passed, 3394 s
   PASS  drc          3 of 3 items passed, 3650 s
   PASS  mutants      2 of 2 items passed, 4152 s
   figures: bench_record_cycles=228 synth_cells=86901 cell_area_um2=22302 power_mw=73.189
            period_ns=1.176 setup_slack_ns=0.034941 hold_slack_ns=0.010334
   SIGNOFF PASS cdec_slice_r2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

At placement, before the tree and its repair, the path classes of the
938 grade's trial (``make r2-path-classes``, ideal clocks) gave the
following figures. The entry-sum adders, placed afresh with their unit,
met, and the 5 failing endpoints closed in the repair after the tree.

::

   class             wns_ps       tns_ps   failing  worst_path
   entry_sum            met          0.0         0
   table_read           met          0.0         0
   series_window        met          0.0         0
   lane_other         -81.3       -103.2         3  g_lane[0].u_rans_lane.g_pack[2].count[2]$_SDFF_PP0_/QN -> g_lane[0].u_rans_lane.c_sym[6]$_SDFF_PP0_/D
   assembler            met          0.0         0
   other              -11.4        -16.2         2  u_arith.dividend[31]$_SDFF_PP0_/QN -> u_arith.remainder[31]$_SDFF_PP0_/D

The worst setup path at SS runs in the Huffman unit from
u_huffman.match[2] to u_huffman.select[15] (+34.9 ps), then the series
buffer's window from written to win_avail (+48.9 ps). The entry-sum
adders of release 1.1, whose path was release 1.1's worst (+37.7 ps),
are no longer among the worst paths. The aged timing reports of the
hand-off (``make r2-handoff``, the flow's extraction) give the
following summary for func mode at SS:

::

   check  group               WNS          TNS  violating  worst endpoint
   setup  clk_core           27.5          0.0          0  u_huffman.select[15]$_SDFF_PP0_/D
   setup  clk_host          312.6          0.0          0  u_out_port.m_axis_tdata[104]$_SDFF_PP0_/D
   setup  asynchronous      839.4          0.0          0  u_host_reset_core_sync.release_stage2$_DFF_PN0_/RESETN
   setup  path delay        159.8          0.0          0  u_assembler.g_open[5].counter_q[12]$_SDFFE_PP0P_/D
   hold   clk_core           16.2          0.0          0  u_config.g_copy[0].g_table[6].g_entry[7].entry_q[12]$_SDFF_PP0_/SI

The following table sets release 2.0 against release 1.1 figure by
figure. Release 1.1's sign-off figures are those of run 26's rebuild of
the ECO, whose DEF equals run 21's.

===============================  ===================  ===================
Figure                           Release 1.1          Release 2.0 (run 28)
===============================  ===================  ===================
setup, func SS (aged)            +37.7 ps             +34.9 ps
setup, shift SS                  +231.4 ps            +413.0 ps
hold, FF                         +6.2 ps              +10.3 ps
clk_core insertion / skew (own)  321.5 / 35.3 ps      340.0 / 34.8 ps
clk_host insertion / skew (own)  225.4 / 19.9 ps      224.7 / 19.6 ps
worst clock pin transition       39.8 ps              33.7 ps
SLVT share (own)                 5.6%                 3.0%
power, workload                  73.48 mW             73.19 mW
of it clock power                7.36 mW              6.96 mW
leakage                          1.60 mW              1.54 mW
IR drop                          0.74%                0.85%
placed instances                 162,056              149,794 (1,802 spares)
cell area                        22,523 um2           22,302 um2 (230 spare)
wire length                      953,320 um           905,393 um
synthesized cells                86,707               86,901
===============================  ===================  ===================

The release run on the same build, ``signoff run
signoff/cdec_slice_r2.toml --release`` (six jobs, with the first runs
of a rehearsal of ``make signoff`` beside it for its last half hour),
ended ``SIGNOFF PASS cdec_slice_r2: 29 passed`` with the record check
at 16 of 16 items.

Every own check of the build passed (``make r2-own-checks``): the
floorplan and scan targets (16 chains of 1,705 to 1,706 flops, 27,289
scan flops in chains), the clock targets (clk_core 340.0 ps and 34.8 ps
at SS, clk_host 224.7 ps and 19.6 ps; 100.00% of 15,280.3 um of
non-leaf clock wire on M5 to M7), the area targets (SLVT 3.0%, starting
utilization 52.5%), the aging derate (1.110 late on registers, 1.160 on
the SRAMs), the scan shift through all 16 chains with the 212 spare
flops counted apart, the four-state reset run on RTL and netlist at
1.176 ns, and the spare check. The spare check was then run on a copy
of the DEF with group 12 moved up one row and a spare output connected
to its tie net, and failed:

::

   FAIL  groups where the map says, FIXED, names and masters of the mix: 17 misses, such as spare_g12_inv1_1 stands at (196.722, 11.070) N, the map says (196.722, 10.800) N
   FAIL  spare outputs unconnected: 1 connected, such as spare_g5_nand2_1/Y on spare_g5_tie_low
   FAIL  tie-low nets driven by their group's tie-low cell alone: 1 misses, such as spare_g5_tie_low has drivers [('spare_g5_nand2_1', 'Y'), ('spare_g5_tielo_1', 'L')] and 0 pins of other cells
   check_spares: 3 failures

5 Run 29: released builds unchanged
===================================

A clean clone of commit ef9cddc rebuilt release 1.0, the 1.1 ECO and
the 938 grade (``make gds``, ``make eco``, ``make g938``) in 965 s. The
final DEFs equal run 26's by checksum, ``scripts/gds_xor.py`` found no
difference on any layer of each GDS against run 26's, and the ECO's
frozen check passed.

=============  ==========================  ===========  ============
Build          DEF sha256 (run 26 = 29)    GDS XOR      frozen
=============  ==========================  ===========  ============
release 1.0    b9665987...                 empty        --
1.1 ECO        2a202a36...                 empty        7 of 7
938 grade      90fc6994...                 empty        --
=============  ==========================  ===========  ============

6 Run 30: integration
=====================

CI of commit ada9c21 in a clean clone with an empty HOME ran the
release 2.0 bench on its patched RTL, its flow through placement with
the spares, its early sign-off run and the equivalence of its placed
netlist beside the other steps, and ended "10 passed, 0 failed" in
838 s, with a sign-off run beside it on the machine. The CI of commit
8a97b4a ended the same in 788 s.

The CI of commit 97a6981 had failed its release 1.0 layout step. The
three layouts side by side raced on the grade set-up's stamp
(``mv: cannot stat 'build/stamps/grade.hash.new'``), so stamps are now
written through files of the calling shell's own, with the same hash,
and the grade's and release 2.0's goals take the set-up from the make
that calls them. Before that, the CI of commit 01a1f35 failed release
2.0's layout step, because the constraint check counted the 212 spare
flops' clock pins as unclocked registers. The check now lets those
pins alone stand, and a placed database with one assembler flop's
clock cut still fails it (2 failures).

7 Run 31: rehearsal of the whole run, stopped
=============================================

``make signoff`` ran in a clean clone of commit b1f53bb (build inputs
equal to the head's) and was stopped by hand 2 h 50 min in, when
release 2.0's run had just started in the second slot, so that the
work could land within the session. Until 18:25 the release run of
section 4 and, until 18:41, the CI of commit 8a97b4a ran beside it. What
it reached is given in the following table.

=================================  ==========================================
Step                               Outcome
=================================  ==========================================
builds and hand-offs of all four   1,555 s; final DEFs of release 1.0, the
                                   ECO and the grade equal to run 26's, and
                                   release 2.0's equal to run 28's
                                   (85c707d6...) by checksum
slot A, release 1.0                started at +0 s, SIGNOFF PASS (29 passed)
                                   in 5,208 s; own checks passed in 447 s
slot B, 1.1 ECO                    started at +2,706 s, SIGNOFF PASS (30
                                   passed, frozen included) in 5,264 s; own
                                   checks passed in 610 s
slot A, 938 grade                  started at +5,655 s, 23 checks passed when
                                   stopped
slot B, release 2.0                started at +8,580 s, stopped at once
used memory                        peak 37,845 MB, with release 1.0's and the
                                   ECO's runs side by side
=================================  ==========================================

The slots kept their order and stagger, and each build's own checks ran
as its run ended. The grade's and release 2.0's runs of the recipe were
not completed, so this is no whole run.

8 Run 32: whole sign-off run
============================

``make signoff`` in a clean clone of commit d78e428, with an empty HOME
and ``build`` a new folder, ran from 20:48 to 01:20 (16,333 s, exit 0).
It rebuilt the four configurations with their hand-offs in 1,446 s and
then ran ``scripts/signoff_slots.sh``: one release run of each against
its committed record, in two slots on four jobs each, and each build's
own checks as its run ended. The following table gives its times
(``build/signoff_times.txt``) and results.

====  =============  ==================  =================  =============  =================
Slot  Configuration  Start after the     Release run        Own checks     Result, checks
                     builds                                                passed
====  =============  ==================  =================  =============  =================
A     release 1.0    0 min (0 s)         93 min (5,566 s)   9 min (523 s)  SIGNOFF PASS, 29
B     1.1 ECO        45 min (2,706 s)    91 min (5,468 s)   9 min (526 s)  SIGNOFF PASS, 30
A     938 grade      101 min (6,089 s)   90 min (5,401 s)   8 min (501 s)  SIGNOFF PASS, 29
B     release 2.0    147 min (8,790 s)   93 min (5,598 s)   8 min (499 s)  SIGNOFF PASS, 29
====  =============  ==================  =================  =============  =================

The summary that the recipe printed (excerpt of its log):

.. code-block:: text

   SIGNOFF PASS cdec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cdec_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cdec_slice_938: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cdec_slice_r2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   sign-off memory: peak 35369 MB used, limit 40000 MB
   sign-off total time: 16333 s

Each release run passed its record check (16 of 16) with the figures of
the committed record: release 2.0 setup +34.9 ps, hold +10.3 ps, 73.19
mW, 86,901 synthesized cells, as in run 28. The ECO's frozen check
passed (7 of 7, 398 s). Release 2.0's own checks gave the figures of
run 28 again: clk_core insertion 340.0 ps and skew 34.8 ps, clk_host
224.7 and 19.6 ps, non-leaf clock wire 100.00% on M5 to M7, SLVT 3.0%,
starting utilization 52.5%, 27,289 scan flops in 16 chains with 212
spare flops apart and 0 mismatches in the scan shift, no unknown output
in the four-state reset runs, and the spare check with 0 failures (106
groups, 86 grid and 20 dense).

The final DEFs of the build equal the earlier runs' by sha256:
release 1.0 b9665987..., the ECO 2a202a36..., the grade 90fc6994...
(run 26) and release 2.0 85c707d6... (run 28). ``scripts/gds_xor.py``
found no difference on any layer between each released GDS and run
26's (about 145 s each), run on the build after the whole run.

The used memory peaked at 35,369 MB at 22:26, with the release 1.0 and
ECO runs side by side; the grade's and release 2.0's starts peaked at
34,407 MB. During the run's first 90 minutes the equivalence trials of
run 33 ran beside it (four threads for 14 minutes, then jobs of up to
10 minutes on two threads). The runs took 90 to 93 minutes each, against 82 to 85 in run
26 and 73 for release 2.0 alone in run 28.

9 Run 33: RTL equivalence with release 1.1
==========================================

``make r2-rtl-equiv`` at commit 90221ec proves release 2.0's RTL equal
to release 1.1's module by module. The release 2.0 patch changes two
modules, cdec_assembler and cdec_out_port. Each is synthesized alone
from release 2.0's RTL, and its netlist is proved equal to release
1.1's RTL of the module, with each library clock gate read as the
enable of its flip-flops, and to release 2.0's own RTL, with the gates
as cells. Both proofs let each power-up state of the netlist act as
some power-up state of the reference, with an x of the
reference allowed any value, since both modules hold x constants. The
other 15 RTL files, the top among them, must be the same byte for byte.
One netlist of each module is thus proved equal to both RTLs.

The verdicts of run 33 (``build/r2/checks/rtl_equiv.log``):

======================  ======================================  ==========================
Module                  Reference RTL                           Verdict
======================  ======================================  ==========================
cdec_assembler          release 1.1's, clock gates as enables   proved equal, 8 s
cdec_assembler          release 2.0's, clock gates as cells     proved equal, 3 s
cdec_out_port           release 1.1's, clock gates as enables   proved equal, 2 s
cdec_out_port           release 2.0's, clock gates as cells     proved equal, 1 s
the other 15 RTL files  byte for byte                           the same
======================  ======================================  ==========================

The check was seen to fail on three bad inputs: a reset value of 1 for
the output port's base count (``tests/rtl_equiv/slice_bases_reset.sed``,
a difference found in 4 s), the slice take left out of the enable of
the assembler's new gate (``sent_gate_no_take.sed``, a difference found
after 276 s, with that gate named as the suspect), and a line added to
cdec_config.sv in a copy of release 2.0's RTL (a file outside the two
modules, which the file comparison failed).

``make ci`` runs the check after release 2.0's bench. The CI of commit
2eda858 in a clean clone with an empty HOME ended "11 passed, 0
failed" in 784 s, after the whole run of run 32 had ended.

A proof of the whole block, release 2.0's placed netlist against
release 1.1's RTL with the clock gates as enables, ended without an
answer after 14 minutes (no relation found between the registers, 417
of them left unpaired), which is why the check goes module by
module. What the module proofs leave out: the gated clocks are read as
enables, so a glitch on a gated clock is not judged by them (the gates
are the kit's clock gate cells); the modules' x constants are taken as
any value.

10 Not run and open
===================

- The RTL equivalence with release 1.1 (run 33) is proved module by
  module for the two changed modules, with the clock gates read as
  enables; a proof of the whole block ended without an answer.
- clk_core insertion of 340.0 ps is 10 ps inside its limit.
- 3,611 flops of every release load on the free-running clock
  (specification, section 10); release 2.0 gates only the 200
  registers of release 1.1.
- The spare check takes the chain list's first and last flops only, so
  it shows by their pins that no spare is in a chain.
- SRAM timing and power rest on typical-only views and are estimates.
