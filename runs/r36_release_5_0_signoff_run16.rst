==============================================================
r36: Release 5.0 with the second mend, sign-off run 16
==============================================================

Sign-off run 16
===============

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
a210297 with ``build/`` a new empty folder and the lock beside the
checkout, in 51.1 minutes on cores 0 to 7 (8 threads for the layouts, -j 4
for the command), beside run 17 on cores 7 to 14. It built release 4.0 byte
for byte (20c00ed5) and release 5.0's layout of the second mend with its
ECO stage (final DEF md5 66d7982b, as ``make wm`` of r35), and ended in
SIGNOFF PASS:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 108 s
   PASS  coverage     3 of 3 items passed, 532 s
   PASS  slack        36 of 36 items passed, 682 s
   PASS  bench        17 of 17 items passed, 847 s
   PASS  power        5 of 5 items passed, 1157 s
   PASS  ir           2 of 2 items passed, 1269 s
   PASS  drc          3 of 3 items passed, 2138 s
   PASS  gatesim      24 of 24 items passed, 2238 s
   PASS  mutants      2 of 2 items passed, 2410 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS bcc_wm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The other checks (placement, grid, size, design, structure, crossings,
lvs, equiv, parasitics, electrical, corners, macros, exceptions,
constrained, clocks, sdc, routing, rtl) passed. The record was not
compared while recording; the run wrote its 21 ``bcc_wm`` figures to
``runs/signoff.csv``.

.. table:: Release 5.0 before and after the second mend

   ==============================  ==================  ==================
   Figure                          Run 14 (065d77b)    Run 16 (a210297)
   ==============================  ==================  ==================
   Setup slack, SS                 +3.6 ps             +6.4 ps (cw_data[83])
   Hold slack, FF                  +2.7 ps             +3.3 ps (cw_data[147])
   Shift hold, FF                  +6.0 ps             +5.6 ps
   Power                           31.70 mW            32.14 mW
   IR drop, worst rail             1.16%               1.11% (7.8 mV)
   Cells after synthesis           57,435              57,047
   Standard-cell area              10,173.3 um2        10,177.4 um2
   Coverage, lines and branches    99.36% / 97.55%     99.37% / 97.39%
   Mutants, main and control       28/30, 16/20        27/30, 16/20
   Largest skew (trunk report)     36.0 ps             28.6 ps (scan_clk, FF)
   Idle power, TT and SS           15.4%, 22.6%        16.8%, 23.5%
   ==============================  ==================  ==================

Mutants 7, 10 and 13 of the 30 and 92, 93, 113 and 114 of the control set
survived; 16, 17 and 91 were set aside by the command's rule. Mutant 10 is
the flag that arms the first-vector wait inverted where it is read, which
``make sample-pause-mutant`` replays and on which ``make sample-pause``
fails (r35). Control mutant 92 resets that flag to 1, which no test can
tell apart (r35). Mutant 93 is run 14's 92 under a new number, and 113,
which run 15 left in release 3.0, has no test.

Project checks
==============

Every project check of ``make signoff`` passed and each bad case failed,
but idle-power, whose slow corner reads 23.5% against 18% (the typical
corner 16.8%); the make ended with ``idle-power FAILED``. Among them:
trunk-report (7 SRAM gates, gated share 93.3%), slvt-share 12.11%,
floorplan-check (61.58% at the floorplan, 62.99% placed), sample-align,
sample-pause (0 of 1,539 pause and 0 of 105 reset-gap trials on 5.0, 0 of
1,560 and 0 of 105 on 3.0), sample-pause-bad (348 and 90 failed),
sample-pause-mutant (424 and 42 failed), axi-reset and fifo-restart.
``make model-slack FLOW_VARIANT=wm`` on the run's layout puts every port
within 0.8 ps of the routed block (``runs/model_slack_5_0.txt``; its header
reads a210297-dirty because the run had rewritten ``runs/signoff.csv``).

Pictures
========

``runs/layout_5_0.png``, ``runs/trunk_5_0.png``, ``runs/congestion_5_0.png``
and ``runs/congestion_5_0_channel.png`` are drawn from this layout, made
again by ``make wm`` in another folder with the same md5 (the viewer's
global route of the tree stage 24.46%, no overflow), and
``runs/trunk_report_5_0.txt`` is the run's trunk report.

Release run
===========

``signoff run signoff/bcc_wm.toml --release`` ran on a new clean
checkout of commit deeaf63 (the sources of a210297 with this run's rows of
``runs/signoff.csv``) with the lock beside it, after ``make wm wm-socket``
had built releases 4.0 and 5.0 again with the same final DEF md5s (20c00ed5,
66d7982b). It took about 99 minutes on cores 0 to 7 with -j 4, beside the
release run of release 3.0 on cores 7 to 14, and ended in SIGNOFF PASS with
nothing open, the lock 3 of 3 and the record 23 of 23:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 338 s
   PASS  slack        36 of 36 items passed, 2299 s
   PASS  power        5 of 5 items passed, 3086 s
   PASS  coverage     3 of 3 items passed, 3373 s
   PASS  ir           2 of 2 items passed, 3695 s
   PASS  bench        17 of 17 items passed, 3723 s
   PASS  gatesim      24 of 24 items passed, 5153 s
   PASS  drc          3 of 3 items passed, 5532 s
   PASS  mutants      2 of 2 items passed, 5951 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS bcc_wm: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other checks passed. Its mutant survivors differ from run 16's: 27 of 30
and 16 of 20 caught as before, with survivors 7, 10 and 13 of the 30 and
92, 93, 100 and 113 of the control set; it set aside 16, 17, 91 and 105 by
its rule and proved 101 and 104 of the control set equivalent. The
testbench run of ``make ci`` on the same sources (commit deeaf63) drew the
same control survivors. Control mutant 100 takes the waiting data symbol
out of the combiner's need, so the combiner's gate opens one cycle after a
data symbol opens rather than while it waits. The first vector of a symbol
that opens on a vector already at the FIFO output then reaches the combiner
one cycle later; no vector is lost or moved. The testbench does not fail
on it, and since no document states the latency from a vector to its layer
samples, no test at the ports can tell it apart by a stated figure.
