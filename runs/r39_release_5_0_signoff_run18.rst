==============================================================
r39: Release 5.0 with the third mend, sign-off run 18
==============================================================

Sign-off run 18
===============

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
0a6e811 with ``build/`` a new empty folder and the lock beside the
checkout, in 89 minutes on cores 0 to 7 (8 threads for the layouts, -j 4
for the command; the command itself took 78 minutes), beside release 3.0's
runs on cores 7 to 14 and, at low priority, the rebuild of run 14's layout
(r38). It built release 4.0 byte for byte (20c00ed5) and release 5.0's
layout of the third mend with its ECO stage (final DEF md5 514fe3ff), and
ended in SIGNOFF PASS:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 330 s
   PASS  electrical   13 of 13 items passed, 1549 s
   PASS  slack        36 of 36 items passed, 1552 s
   PASS  power        5 of 5 items passed, 2423 s
   PASS  coverage     3 of 3 items passed, 2500 s
   PASS  bench        17 of 17 items passed, 2677 s
   PASS  ir           2 of 2 items passed, 2794 s
   PASS  gatesim      24 of 24 items passed, 3528 s
   PASS  drc          3 of 3 items passed, 3682 s
   PASS  mutants      2 of 2 items passed, 4072 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS bcc_wm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The other checks (placement, grid, size, design, structure, crossings,
lvs, equiv, parasitics, corners, macros, exceptions, constrained, clocks,
sdc, routing, rtl) passed. The record was not compared while recording;
the run wrote its 21 ``bcc_wm`` figures to ``runs/signoff.csv``. The
later commits add the Interface Specification's wording, release 3.0's ECO
stage, ``make idle-tree``, the documents and the records, and none of them
runs in release 5.0's layout.

.. table:: Release 5.0 before and after the third mend

   ==============================  ==================  ==================
   Figure                          Run 16 (a210297)    Run 18 (0a6e811)
   ==============================  ==================  ==================
   Setup slack, SS                 +6.4 ps             +5.4 ps (cw_data[187])
   Hold slack, FF                  +3.3 ps             +2.3 ps (cw_data[220])
   Shift hold, FF                  +5.6 ps             +6.0 ps
   Power                           32.14 mW            31.86 mW
   IR drop, worst rail             1.11%               1.14% (8.0 mV)
   Cells after synthesis           57,047              58,012
   Standard-cell area              10,177.4 um2        10,284.5 um2
   Coverage, lines and branches    99.37% / 97.39%     99.37% / 97.39%
   Mutants, main and control       27/30, 16/20        27/30, 16/20
   Largest insertion (trunk)       309.1 ps            320.5 ps (adc_clk, SS)
   Largest skew (trunk report)     28.6 ps             35.8 ps (adc_clk, SS)
   Idle power, TT and SS           16.8%, 23.5%        16.0%, 23.2%
   ==============================  ==================  ==================

Mutants 7, 10 and 13 of the 30 and 92, 93, 100 and 113 of the control set
survived; 16, 17 and 91 were set aside by the command's rule, and 2 of the
30 and 3 of the control set were proved equivalent. These are the
survivors of run 16's release run (r36). ``make fifo-restart-mutant`` fails
on 7, ``make sample-pause-mutant`` on 10 (the flag that arms the
first-vector wait inverted where it is read) and ``make sram-clock-mutant``
on 13. No test can fail on 92 (r35). 93 (the sweep open flag left set when
a sweep symbol ends), 100 (a waiting data symbol taken out of the
combiner's need) and 113 (a bit of the search's pair count stuck at 0 at
the pair step) have no failing test. No mutant of the new rule survived.

Every project check of ``make signoff`` passed and each bad case failed,
but idle-power, whose slow corner reads 23.2% against 18% (the typical
corner 16.0%); the make ended with ``idle-power FAILED``, and r38 gives the
cause of the rise from run 14's 22.6%. ``make model-slack FLOW_VARIANT=wm``
on the run's layout puts every port within 0.8 ps of the routed block
(``runs/model_slack_5_0.txt``; its header reads 0a6e811-dirty because the
run had rewritten ``runs/signoff.csv``).

Pictures
========

``runs/layout_5_0.png``, ``runs/trunk_5_0.png``, ``runs/congestion_5_0.png``
and ``runs/congestion_5_0_channel.png`` are drawn from this run's layout in
its own folder (the viewer's global route of the tree stage 24.55%, no
overflow), and ``runs/trunk_report_5_0.txt`` is the run's trunk report.

Release run
===========

``signoff run signoff/bcc_wm.toml --release`` ran on a new clean
checkout of commit 7bfa01e (the sources of 0a6e811 and 639d0f1 with the
rows of runs 18 and 19 in ``runs/signoff.csv``) with the lock beside it,
after ``make wm wm-socket`` had built releases 4.0 and 5.0 again with the
same final DEF md5s (20c00ed5, 514fe3ff). It took 93 minutes on cores 0
to 7 with -j 4, layouts included, beside release 3.0's release run and
``.ci/run``, and ended in SIGNOFF PASS with nothing open, the lock 3 of 3
and the record 23 of 23:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 263 s
   PASS  slack        36 of 36 items passed, 1465 s
   PASS  power        5 of 5 items passed, 2200 s
   PASS  ir           2 of 2 items passed, 2991 s
   PASS  bench        17 of 17 items passed, 3056 s
   PASS  coverage     3 of 3 items passed, 3058 s
   PASS  gatesim      24 of 24 items passed, 3997 s
   PASS  drc          3 of 3 items passed, 4138 s
   PASS  mutants      2 of 2 items passed, 4519 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS bcc_wm: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other checks passed, and the mutant survivors were run 18's.
``.ci/run`` with an empty ``HOME`` ended in CI PASS on a clean checkout of
commit f9374c6 in 29 minutes, beside the release runs.
