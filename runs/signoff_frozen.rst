.. ======================================================================
.. signoff_frozen.rst: whole sign-off runs on the frozen outline
.. ======================================================================

#########################################
Whole sign-off runs on the frozen outline
#########################################

Two whole sign-off runs followed the RTL change of commit 2c0212c and
the fixed outline of commit 37c5578. Each ran ``make signoff`` in a
clean clone with an empty build folder: every stage from synthesis to
GDS and the hand-off views, then ``signoff run`` with ``--record`` on
four jobs. The layout is run 16 of the run table.

1 Run of commit 8edd425
=======================

The flow took 4 min 44 s from synthesis to the hand-off views. The
first sign-off start was stopped after 16 minutes, because its clone
lay where the locked limits could not be compared (lock N/A); the
sign-off run was then started again on the same build and took
4,565 s (1 h 16 min). Its memory was not sampled to the end, so its
peak is not recorded; the run of section 2 gives it.

The verdict was SIGNOFF FAIL: 27 checks passed, mutants stayed open
on its pending row, and record failed only because the pending row
that waited for the run's figures had nothing left to cover ("nothing
fails under the pending row cdec_slice:record: remove the row"). The
run wrote the figures of ``runs/signoff.csv``, committed in d110186,
and the row was removed in the same commit.

1.1 Figures
-----------

The following table gives the run's figures.

========================== ==============================================
Figure                     Value
========================== ==============================================
setup slack                +46.5 ps (func, SS); shift +452.0 ps
hold slack                 +11.4 ps (FF, both modes); SS +23.8, TT +16.7
bench_record_cycles        228
synthesized cells          86,067 (84,948 logic cells, 27,097 registers)
placed instances           149,655
die area                   56,654 um2 (280.828 x 201.738 um)
core area                  54,622 um2
cell area                  22,080 um2
wire length                914,406 um, 1,335,822 vias
power                      74.1 mW at TT on the workload run (55.3 mW
                           of it in the SRAMs, by their stated power)
static IR drop             0.79% (5.54 mV)
clock skew, port skew      22.8 ps, 6.0 ps (the clocks check)
line and branch coverage   98.3%, 96.3%
mutants                    25 of 30 over all modules (bar 26), 15 of 20
                           in control logic (bar 14)
DRC                        0 violations (the deck on 122 of 609 windows)
crossings                  8,608, each with an entry
========================== ==============================================

1.2 Worst paths
---------------

The worst setup path in func mode at SS runs through the arithmetic
unit's divider::

  Startpoint: u_arith.divisor[0]$_SDFFE_PP0P_
  Endpoint: u_arith.remainder[30]$_SDFF_PP0_
                                          1.3479   data arrival time
                                -0.0350   1.3968   clock uncertainty
                                -0.0282   1.3944   library setup time
                                          0.0465   slack (MET)

The worst path in the path delay group is the asynchronous reset port
under its one-period set_max_delay, at +97.7 ps (rst_core_n to
u_assembler.records_sent[15]). The worst hold path at FF, in both
modes::

  Startpoint: g_lane[1].u_series_buf.queue_bytes[1][2]$_SDFFE_PP0P_
  Endpoint: g_lane[1].u_series_buf.queue_data[1][17]$_SDFFE_PP0P_
                                          0.1999   data arrival time
                                 0.0070   0.1885   library hold time
                                          0.0114   slack (MET)

1.3 Failing lines
-----------------

The report's lines for the two items that did not pass::

  OPEN  mutants      1 of 2 items passed, 4545 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (3 others
          proved equivalent)
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row
          cdec_slice:record: remove the row

The five surviving mutants over all modules are 1, 9, 11, 21 and 28 of
the draw; the testbench description gives the reason for each.

1.4 Own checks on the same build
--------------------------------

``make layout-targets``, ``make scan-shift`` and ``make reset-x`` ran
on the same build folder. Their results are in the following table.

============================= ============================================
Check                         Result
============================= ============================================
clk_core, SS derated          insertion 313.5 ps, skew 26.5 ps, 26,710
                              sinks with 11 macro clock pins
clk_host, SS derated          insertion 227.9 ps, skew 5.5 ps, 398 sinks
clk_core, clk_host at FF      196.5 / 18.4 ps and 142.1 / 9.6 ps
non-leaf clock wire on M5-M7  100.00% of 20,403.5 um (592 nets, 6,218.7 um
                              of them into clock gates)
SLVT share                    4.6% (6,918 of 149,655 instances)
utilization                   52.3% at the start, 66.5% final
aging derate at SS            1.11 cells, 1.16 macros, 1.05 nets (both
                              modes)
scan shift simulation         16 chains, 2,036 edges, 0 mismatches
four-state simulation         0 unknown on the RTL and the netlist
============================= ============================================

The layout flow's final report gave setup WNS +41.1 ps at the slow
corner and +337.6 ps at the fast one, hold +23.7 and +8.6 ps, and a
worst clock transition of 53.3 ps (limit 60 ps).

2 Run of commit 324d04b
=======================

This run repeats the one of section 1 on the commit that holds its
figures and no longer holds the record row. It measures the run time
and the peak memory of the whole run.

The run took 4,520 s (1 h 15 min) from the first stage to the verdict:
4 min 6 s for the flow from synthesis to the hand-off views and
4,274 s for the sign-off run. The slowest checks were the mutants
(done 4,168 s into the sign-off run), the DRC deck (3,664 s) and the
netlist simulations (3,212 s). Memory was sampled every 10 s: the peak
was 22.4 GB used on the machine, of which the run's own processes held
21.5 GB (the sum of their resident sizes), 693 s after the start. No
other job ran beside it.

The verdict was SIGNOFF OPEN: 27 checks passed, mutants stayed open on
its pending row, and frozen, antenna, rebuilt, levels, faults and
record had nothing to judge (record: the 14 figures were written with
``--record`` and not compared). The figures, the worst paths and the
mutant survivors are those of section 1, figure for figure, and
``runs/signoff.csv`` and the layout pictures came out unchanged.
