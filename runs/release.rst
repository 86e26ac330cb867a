.. ======================================================================
.. release.rst: release 1.0, judged with the release bars
.. ======================================================================

###########
Release 1.0
###########

Release 1.0 is commit ede009b. Its design files equal those of commit
221b000, whose closing run (run 18, ``signoff_closing.rst``) built the
layout and ended SIGNOFF PASS, and it adds that run's figures in
``runs/signoff.csv`` and its pictures. The release run judged the same
build once more with the release bars, in the clone of that run after
it was brought to commit ede009b:

.. code-block:: text

   signoff run signoff/cdec_slice.toml -j 4 --release --out build/signoff_release

The verdict was **SIGNOFF PASS**, with the release bars in force: 29
checks passed, and frozen, antenna, rebuilt, levels and faults had
nothing to judge. The following lines are from the run's log.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 4549 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cdec_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

At a release the mutant check counts the design's own bench alone,
without the extra test-mode run, and it caught 26 of 30 over all
modules (86.7%, bar 85%) and 16 of 20 in control logic (80.0%, bar
70%), as in run 18. The record check compared the run's figures with
``runs/signoff.csv`` and found all 16 within 2%: every figure equalled
run 18's (setup +82.3 ps, hold +11.0 ps, 73.1 mW, 86,067 cells). The
run took 4,549 s on four jobs, the mutant check being the longest, and
nothing else ran on the machine meanwhile.

Nothing is open: ``signoff/pending`` holds no row. The SRAM figures
(timing, power and IR drop) rest on the typical-only SRAM views and
remain estimates, as ``doc/integration.rst``, section 9, lists with the
other limits of the hand-off.
