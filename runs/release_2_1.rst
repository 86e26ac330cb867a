.. ======================================================================
.. release_2_1.rst: metal-only fix and sign-off of release 2.1
.. ======================================================================

#############################################
Release 2.1: decode cause as a metal-only fix
#############################################

Release 2.1 sends the check that ended a DECODE slice in byte 5 of its
status beat (cdec_slice interface datasheet, section 5.4). It is made as
a metal-only fix on release 2.0's routed layout, with release 2.0's
spare cells and with every base layer kept (cdec_slice specification,
section 15). ``make r21`` patches release 2.0's final netlist and DEF,
proves the patch, routes the fix's nets with every other net's wiring
held and splices them into release 2.0's DEF; ``signoff/cdec_slice_r21.toml``
judges the result against the locked limits and a [frozen] table that
starts from release 2.0's final DEF. Run 34 of the run table belongs to
it.

.. image:: cdec_slice_r21_fix.png
   :width: 560
   :alt: fix region of release 2.1 with the used spares and the new wires marked

1 RTL, model and bench
======================

``r21/rtl.patch`` adds decode_cause, three flip-flops in the assembler
that are written whenever status_code is written (with the cause in the
four DECODE writes, 0 at the slice take and in the trailing state's OK
write) and reset with it, and sends them in byte 5 of the slice's own
status beat. ``r21/model.patch`` gives the reference model the same
cause and adds the causes case, 61 slices that end by each check and by
none, which the patched generator writes into the copy's
``tests/cases``. ``r21/bench.patch`` checks byte 5 and bytes 6 and 7 on
every status beat and adds +test=causes, which resets the host and the
core at DECODE status beats. On the patched sources, before run 34:

=============================================  ==================================================
Check                                          Result
=============================================  ==================================================
bench (``--only lock,design,bench``)           16 of 16 runs, 228 cycles per record
+test=causes (simulator, ``make r21-causes``)  BENCH PASS, status beats of causes 0 to 4:
                                               50, 7, 2, 4, 2
coverage                                       98.4% of lines, 96.5% of branches
mutants                                        26 of 30 over all modules, 16 of 20 in control
                                               logic, no mutant drawn in the new lines
planted faults (``tests/decode_cause``)        four, each failing +test=errors or
                                               +test=causes
=============================================  ==================================================

The release 1.0 model test lists the case folders of ``tests/cases``, so
the causes case is written by the patched generator into the copy, as
release 1.1's bases case is, and is not committed. Sign-off's bench
check runs the extra runs of ``[[extra_bench]]`` only under coverage and
mutants, so CI runs +test=causes on the simulator as a step of its own.

2 Netlist patch and its layout
==============================

The fix is written as gates on release 2.0's final netlist
(``r21/fix.txt``). It taps the status_code write enable and next value,
the state register, mq_valid, mq_have, arith_failed, the reset, the
status load and the next values of out_tdata[40..42], so that no cone is
rebuilt (finding D1). Each cause bit is a mux of the cause value and the
held bit, both ANDed with the reset's complement ahead of an AOI22, so
that the status_code write enable reaches the flip-flop through one
buffer and one gate. ``scripts/spare_fix.py`` maps each gate onto the
nearest free spare of its kind and writes ``r21/spare_use.csv``; the map
must give every gate of the description with its pins and nets.

Earlier drafts of the fix were routed in trial builds before run 34.
The first, with the mux as AOI22, inverter and NOR2 and the spares
chosen by distance alone, missed setup by 41.7 ps on the path from the
status_code write enable through the loaded x1 inverter of its
complement, and left 37 pins over the 75 ps transition limit (up to
130 ps on the flip-flops' QN nets, which reached three groups). The
following drafts moved the reset ahead of the mux, buffered the write
enable and the status load, and took the output bits' next values
through one gate. What was left were the QN nets of the flip-flops,
whose loads lay in two or three groups, and the tap on the weak
next-value driver of out_tdata[41]. The fix was therefore laid out by
hand as three slices, one cause bit to a group: bit 0 in group 103
beside status_code, bits 1 and 2 in groups 39 and 104 beside
out_tdata[41..42]. Bit 0 joins chain 4 beside status_code, bits 1 and 2
join chain 6 beside the output register with a spare buffer on their
one-pitch link, and the second B input of each output OAI22 stays on
its tie net. The last draft before run 34 left one pin at 75.7 ps,
which that tie fixed. The estimate of the specification (section 15.5)
was written from the final description before run 34.

3 Run 34: build and proof before routing
========================================

``make r21`` at commit 69f2167 built the fix in ``build/r21``. The
patched netlist and the patched, unrouted DEF were proved before any
routing, in two steps:

==============================================  ===============================  ==========
Proof                                           Result                           Time
==============================================  ===============================  ==========
patched RTL's synthesis against the patched     proved equal                     about 1 min
RTL, by the equivalence check
patched DEF against that synthesis, by          27,300 registers' next states,   96 s
sign-off's equivalence check                    299 outputs proved equal
the same with a planted fault (bit 1 taken      SIGNOFF FAIL, equiv failed       about 2 min
from state[0] inverted,
``tests/r21_fix``)
==============================================  ===============================  ==========

A proof of the final netlist against the RTL in one step by the
equivalence check ended without an answer after 20 minutes, for release
2.0's final netlist as well as for the patched one, with about 11,500
registers left without a partner (tools notes).

``scripts/def_fix.py`` then wrote a scratch DEF for the router: the 56
changed nets without wiring, and the wiring of every other net within
10 um of them, 146,925 shapes in a window of 47.6 by 40.0 um, as one
special net. The router routed the 56 nets on M2 to M4 and the splice
put their wiring back into release 2.0's DEF. The full DEF then had 0
wiring faults and 0 router violations; the same check found 18 wiring
faults and 25 violations with the bit 0 flip-flop's M3 wires cut
(``tests/r21_fix/wire_cut.sed``). A comparison of the two DEFs found
every one of the 151,657 other nets with the same connections and the
same wiring.

The flow's final report of the fixed layout gave the figures of release
2.0's: setup WNS +27.5 ps at SS, hold +16.2 ps at SS and +9.1 ps at FF,
clk_core insertion 254.3 to 344.5 ps with the derates, and no pin over
the transition or capacitance limits.

4 Masks
=======

``make r21-mask-compare`` XORs release 2.0's GDS with release 2.1's
layer by layer (572 s). The following lines are from its report
(``build/r21/checks/mask_compare.txt``); every layer not listed is the
same, V0 and M1 included.

.. code-block:: text

   mask         layer  purpose                   shapes     area um2  result
   M2           20/0   drawing                     1115       1.9463  changed
   V1           21/0   drawing                      196       0.0635  changed
   V2           25/0   drawing                      428       0.1387  changed
   M3           30/0   drawing                     1057       5.0509  changed
   V3           35/0   drawing                      284       0.1227  changed
   M4           40/0   drawing                      421       4.8115  changed
   V4           45/0   drawing                       10       0.0058  changed
   M5           50/0   drawing                       20       0.4033  changed
   V5           55/0   drawing                        2       0.0015  changed
   M6           60/0   drawing                        3       0.2948  changed
   mask_compare: masks changed: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6
   mask_compare: PASS

M2 to M4 and V1 to V3 carry the fix's nets. M5, M6, V4 and V5 change
because four tapped nets (net30288, net22977, net20429 and _088293_)
had part of their wire there in release 2.0 and are routed again on M2
to M4. The comparison was seen to fail on release 2.0's GDS with one
cell moved by a site (``make mask-compare-fault``).

5 Run 34: sign-off
==================

``signoff run signoff/cdec_slice_r21.toml --record`` on the build of
commit 69f2167 ran for 84 minutes on four jobs, beside the build's own
checks, and wrote release 2.1's figures to ``runs/signoff.csv``. The
summary line and the frozen check's lines of its log:

.. code-block:: text

   FAIL  frozen       12 of 13 items passed, 366 s
           fail layer/M1: 53 changes: _026816_ (VIA12 new at 172.557 36.675), _062090_ (VIA12 new at 170.721 38.115), _088293_ (VIA12 new at 174.609 53.811), _089761_ (VIA12 new at 171.801 40.887), _089799_ (VIA12 new at 171.909 53.775) and 48 more
           note: clock_tree: frozen.except allows 3 changes
   SIGNOFF FAIL cdec_slice_r21 (not signed off): 28 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults, record
   figures: bench_record_cycles=228 synth_cells=86462 die_area_um2=56654 core_area_um2=54622 cell_area_um2=22302 wire_length_um=9.0581e+05 power_mw=73.195 period_ns=1.176 setup_slack_ns=0.034941 hold_slack_ns=0.010334 timed_endpoints=1.1696e+05 exceptions=23 excepted_endpoints=10013 max_delays_ns=1.176

Every other check passed: setup +34.9 ps at SS (the Huffman unit's
match to select, as in release 2.0), hold +10.3 ps at FF in both modes,
shift setup +413.0 ps, no pin over the transition (worst 67.3 ps,
scan_out[4]) or capacitance limits, clock transition 35.8 ps, port
skew within its bounds, static IR drop 0.85% on VDD and 0.55% on VSS
(estimates), DRC and LVS clean, equivalence of the final netlist with
the patched RTL's synthesis and of the RTL with the final netlist, the
bench (16 of 16), coverage (98.5% of lines, 96.8% of branches), mutants
(26 of 30, 16 of 20) and the goals: cells_added, cells_removed,
cells_moved and cells_resized 0, nets_rerouted 56 against at most 112.

The frozen item layer/M1 counts each new V1 via (VIA12) as a change of
M1, because the via has an M1 enclosure. Every connection of the fix to
a spare's pin, and to the pins of the tapped nets that it routes again,
is such a via. The mask comparison of section 4 finds the M1 and V0
masks of the GDS unchanged, so the enclosures lie within the pins. The
item therefore stands as a 'tool:' row of ``signoff/pending``, with the
mask comparison in its place, and release 2.1 is not signed off.

The own checks of the build (``make r21-own-checks``) passed: floorplan
targets (with the three chained spare flip-flops counted), clock
insertion 340.0 ps and skew 34.8 ps on clk_core and 224.7 and 19.6 ps
on clk_host at SS, non-leaf clock wire 100.00% on M5 to M7, SLVT 3.0%,
starting utilization 52.5%, 27,292 scan flops in 16 chains with 209
spare flip-flops apart and every chain shifted without a mismatch
(chain 4: 1,706 flops, no longer inverting; chain 6: 1,707, inverting),
no unknown output in the four-state reset runs, the spare check with 29
used spares and 95 pins as the map says, and the mask comparison.

A rebuild of commit 4d6c58d (``make r21`` after the script changes of
the following commits) gave the same routed scratch DEF, spliced DEF and
final DEF by checksum (final DEF af7d32c6...). Its hand-off
(``make r21-handoff``) passed its view check, with a manifest naming
that commit.

6 Run 35: release run
=====================

``signoff run signoff/cdec_slice_r21.toml --release`` on the build of
commit 4d6c58d, whose final DEF equals run 34's, ran for 92 minutes and
ended as follows:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL cdec_slice_r21 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

Every figure lay within its bar of run 34's record (16 of 16), and
every check passed but the frozen item layer/M1 of section 5. A release
run accepts no pending row, so release 2.1 stays not signed off while
that item stands.

7 Runs 36 and 37: frozen check again, whole sign-off run
=========================================================

Run 36 judged run 35's build again with ``signoff run
signoff/cdec_slice_r21.toml --only frozen`` (sign-off 1.6d, 156 s), to
see whether the frozen item layer/M1 still counts the new V1 vias. It
does, with the same 53 changes:

.. code-block:: text

   OPEN  frozen       12 of 13 items passed, 156 s
           fail layer/M1: 53 changes: _026816_ (VIA12 new at 172.557 36.675), _062090_ (VIA12 new at 170.721 38.115), _088293_ (VIA12 new at 174.609 53.811), _089761_ (VIA12 new at 171.801 40.887), _089799_ (VIA12 new at 171.909 53.775) and 48 more [open: tool: ...]

Run 37 is the whole ``make signoff`` of finding D5 in a clean clone of
commit 9de6879 with an empty HOME: the builds of all five
configurations with their hand-offs, then five release runs in two
slots, each followed by its build's own checks. It started at 07:06
UTC and ended after 19,165 s (5 h 19 min), within six hours. The
builds took 1,445 s (24 min); the slots then ran as follows (start after the builds; release run; own
checks):

====  =============  ===============  ================  =============  =================================
Slot  Configuration  Start            Release run       Own checks     Result
====  =============  ===============  ================  =============  =================================
A     release 1.0    0 s              4,136 s (69 min)  401 s          SIGNOFF PASS, 29 passed
B     1.1 ECO        2,705 s          4,410 s (74 min)  435 s          SIGNOFF PASS, 30 passed
A     938 grade      5,408 s          4,726 s (79 min)  509 s          SIGNOFF PASS, 29 passed
B     release 2.0    8,120 s          4,996 s (83 min)  510 s          SIGNOFF PASS, 29 passed
A     release 2.1    10,823 s         5,590 s (93 min)  1,307 s        SIGNOFF FAIL, 29 passed
====  =============  ===============  ================  =============  =================================

The used memory of the machine, sampled every 15 s, peaked at 38,638 MB
with the release 2.0 and 2.1 runs side by side, below the recipe's
limit of 40,000 MB. The final DEFs of release 1.0, the ECO, the grade
and release 2.0 equal run 32's by checksum (44b7b945..., b306a097...,
937897d2..., 67a3afff...), and ``scripts/gds_xor.py`` found every one of
the 42 layers of their GDS equal to run 32's (109 to 120 s a pair, run
during the first slot). Release 2.1's final DEF equals runs 34 and 35's
(af7d32c6...), and its GDS equals theirs by the same XOR. The ECO's
release run passed its frozen check.

The summary lines of the five release runs:

.. code-block:: text

   SIGNOFF PASS cdec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cdec_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cdec_slice_938: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cdec_slice_r2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL cdec_slice_r21 (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults
   sign-off memory: peak 38638 MB used, limit 40000 MB
   sign-off total time: 19165 s

Every own check of the five builds passed, release 2.1's with the mask
comparison (masks changed: M2 V1 V2 M3 V3 M4 V4 M5 V5 M6, as in
section 4) and the spare check. Release 2.1's own checks took 1,307 s,
674 s of them in the mask comparison. Release 2.1's release run failed
only the frozen item layer/M1, so ``make signoff`` exits with a failure
and release 2.1 stays not signed off.

8 Integration and open items
============================

CI in a clean clone with an empty HOME, with release 2.1's patches,
bench and extra run among its steps, gave 14 passed, 0 failed in 940 s
(commit cfe8f3b) and again in 846 s (commit 91779cd). ``signoff lock``
passes.

Open:

- The frozen item layer/M1 ('tool:' row of ``signoff/pending``). Any
  fix on spares reaches their M1 pins through new V1 vias, so this item
  can not pass for a metal-only fix as the check counts it; the mask
  comparison stands in for it.
- The whole ``make signoff`` of the five configurations (run 37,
  section 7) ends with a failure, since release 2.1's release run fails
  the frozen item layer/M1.
- The proof of the final netlist against the RTL goes in two steps (the
  patched RTL against its synthesis, that synthesis against the patched
  netlist).
- The causes case is written by the patched generator into the copy of
  the sources, not committed, because the release 1.0 model test lists
  the case folders.
- The open items of release 2.0 stand for release 2.1.
