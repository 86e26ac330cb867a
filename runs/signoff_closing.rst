.. ======================================================================
.. signoff_closing.rst: closing whole sign-off run, SIGNOFF PASS
.. ======================================================================

########################################
Closing whole sign-off run: SIGNOFF PASS
########################################

The closing run built commit 221b000 with ``make signoff`` in a clean
clone whose build folder started empty: every stage from synthesis to
GDS, the hand-off views and timing reports, the whole ``signoff run``
with ``--record`` on four jobs, and then the project's own checks. It
followed the lockup-latch scan chains (run 17, ``scan_balance.rst``)
and the bench's pages case, which took the mutant check over its bar.
This is run 18 of the run table.

The verdict was **SIGNOFF PASS**: 28 checks passed, and frozen,
antenna, rebuilt, levels, faults and record had nothing to judge
(record wrote the 14 figures of ``runs/signoff.csv``, committed in
ede009b). Every own check passed as well.

1 Time and memory
=================

The following table gives the time of each part, from the start of
``make signoff``.

=============================== ==========
Part                            Time
=============================== ==========
synthesis to GDS                3 min 46 s
hand-off views and reports      1 min
sign-off run                    4,256 s (1 h 11 min)
own checks                      6 min 52 s
total                           1 h 22 min 34 s
=============================== ==========

The mutant check was the longest (4,256 s, running beside the others).
The run's processes held at most 24.3 GB together (resident memory
summed every 15 s), and the machine at most 24.1 GB used. A clean-clone
run of continuous integration shared the machine for the first 9
minutes of the run.

2 Figures
=========

The following table gives the main figures against those of run 16
(commit 324d04b, ``signoff_frozen.rst``, section 2).

========================== ======================== ========================
Figure                     Run 16                   Run 18
========================== ======================== ========================
verdict                    SIGNOFF OPEN (mutants)   SIGNOFF PASS
setup slack                +46.5 ps (func, SS)      +82.3 ps (func, SS)
hold slack                 +11.4 ps (FF)            +11.0 ps (FF)
shift setup slack          +452.0 ps                +486.1 ps
bench_record_cycles        228                      228
synthesized cells          86,067                   86,067
placed instances           149,655                  159,190
cell area                  22,080 um2               22,194 um2
wire length                914,406 um               909,706 um
power (TT, workload)       74.1 mW                  73.1 mW (55.3 of it in
                                                    the SRAMs, estimate)
static IR drop             0.79%                    0.74% (5.17 mV)
clock skew, port skew      22.8 ps, 6.0 ps          29.7 ps, 15.3 ps
line and branch coverage   98.3%, 96.3%             98.4%, 96.5%
mutants, all modules       25 of 30 (bar 26)        26 of 30 (86.7%)
mutants, control logic     16 of 20 (bar 14)        16 of 20 (80.0%)
exceptions                 21                       23
DRC, router violations     0, 0                     0, 0
crossings                  8,608                    8,609, each listed
scan chains                15 x 1,779-1,780, 394    15 x 1,693, 1,694
========================== ======================== ========================

The two new exceptions are the lockup latch's bound of one clk_core
period in func mode and its void hold. The mutant check notes that
both of its figures count the design's own bench alone, which is what
binds at a release: the test-mode run, an extra bench, catches none of
the 26. The survivors are mutants 1, 9, 11 and 28 over all modules and
97, 102, 103 and 110 in control logic (``tb/README.rst``, section 6).

3 Worst paths
=============

Setup at SS in func mode, +82.3 ps, runs from
g_lane[0].u_series_buf.queue_bytes[1][0] to
g_lane[1].u_series_buf.win_avail[11] on clk_core. Hold at FF, +11.0 ps,
runs from g_lane[1].u_series_buf.queue_count[2] to
u_bbuf_arbiter.g_client[4].window[62]. In shift mode the worst setup
path, +486.1 ps at SS, runs from u_out_fifo.g_entry[5].entry_data[306]
to u_out_port.slice_records[11]. The reset port's bounded path
(rst_core_n to u_assembler.g_open[0].counter_q[13]) has +235.2 ps.

4 Own checks
============

The following table gives the own checks of ``make own-checks`` on the
same build (``build/own_checks.log``).

=============================== =============================================
Check                           Result
=============================== =============================================
floorplan and scan targets      0 failures, 16 chains of 1,693 and 1,694
clock insertion, clk_core (SS)  318.2 ps, skew 32.1 ps, PASS (at most 350
                                and 80 ps); FF 189.8 ps, skew 20.7 ps
clock insertion, clk_host (SS)  219.6 ps, skew 18.2 ps, PASS; FF 133.8 ps,
                                skew 6.4 ps
non-leaf clock wire on M5-M7    100.00% of 18,845.2 um, PASS
SLVT share                      5.4% of 159,190 instances, PASS
starting utilization            52.3%, PASS
aging derate                    cells 1.125, SRAMs 1.160, nets 1.050 late
                                in both modes, PASS
scan shift, final netlist       16 chains, 1,950 edges, 0 mismatches
four-state reset run            RTL and netlist, no unknown control output
=============================== =============================================

The stitching report of this build equals that of run 17 line for line.
Nothing failed and nothing was skipped. The SRAM timing and power rest
on the SRAMs' typical-only views, so every figure on an SRAM path is an
estimate.
