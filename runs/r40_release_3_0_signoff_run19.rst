==============================================================
r40: Release 3.0 with the third mend, sign-off run 19
==============================================================

Sign-off run 19
===============

``make signoff-3.0 SIGNOFF_FLAGS=--record`` ran on a clean checkout of
commit 639d0f1 with ``build/`` a new empty folder and the lock beside the
checkout, in 98 minutes on cores 7 to 14 (8 threads for the
layouts, -j 4 for the command; the command itself ended 84 minutes after
the start), beside run 18 on cores 0 to 7. It built releases 1.0 and 2.0
byte for byte (a6ebbde3, 4a08ce93) and release 3.0's layout of the third
mend with its new ECO stage (final DEF md5 82b05158), and ended in SIGNOFF
PASS:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 346 s
   PASS  electrical   13 of 13 items passed, 1166 s
   PASS  slack        36 of 36 items passed, 1170 s
   PASS  bench        17 of 17 items passed, 1952 s
   PASS  power        5 of 5 items passed, 2445 s
   PASS  ir           2 of 2 items passed, 2752 s
   PASS  coverage     3 of 3 items passed, 2763 s
   PASS  gatesim      24 of 24 items passed, 3468 s
   PASS  drc          3 of 3 items passed, 3988 s
   PASS  mutants      2 of 2 items passed, 4315 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS bcc_hs: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The other checks passed. The record was not compared while recording; the
run wrote its ``bcc_hs`` figures to ``runs/signoff.csv``. The first attempt
on commit 0a6e811, without the ECO stage, failed electrical on one scan
enable net (r38).

.. table:: Release 3.0 before and after the third mend

   ==============================  ==================  ==================
   Figure                          Run 17 (a210297)    Run 19 (639d0f1)
   ==============================  ==================  ==================
   Setup slack, SS                 +7.4 ps             +8.0 ps (cw_data[346])
   Hold slack, FF                  +6.7 ps             +6.1 ps (cw_data[134])
   Shift hold, FF                  +8.0 ps             +7.9 ps
   Power                           51.61 mW            51.48 mW
   IR drop, worst rail             1.26%               1.27% (8.9 mV)
   Cells after synthesis           60,120              59,323
   Coverage, lines and branches    99.37% / 97.39%     99.37% / 97.39%
   Mutants, main and control       27/30, 16/20        27/30, 16/20
   Insertion, SS (trunk report)    320.4 ps            333.3 ps (SRAM pin)
   Skew, worst corner              46.1 ps (FF)        46.3 ps (scan_clk, FF)
   Idle power, TT and SS           17.5%, 24.0%        18.1%, 25.0%
   ==============================  ==================  ==================

Mutants 7, 10 and 14 of the 30 and 92, 93, 114 and 115 of the control set
survived, as in run 17; 16, 17, 91 and 113 were set aside by the command's
rule, and 2 of the 30 and 4 of the control set were proved equivalent.
``make fifo-restart-mutant`` fails on 7, ``make sample-pause-mutant`` on
10 and ``make sram-clock-mutant`` on 14. No test can fail on 92 (r35). 93
(the sweep open flag left set when a sweep symbol ends), 114 (the
measurement's table grant inverted where a table word is taken) and 115
(the search's stage valid flag reset to 1) have no failing test. No mutant
of the new rule survived.

Every project check of ``make signoff-3.0`` passed and each bad case
failed, but idle-power, which reads 25.0% at SS and 18.1% at the typical
corner, both over 18%; r38 gives the cause of the rise from run 15's 24.0%
and 16.9%. The trunk report reads core_clk from 301.8 to 333.3 ps at SS,
the largest insertion at an SRAM clock pin, against run 17's 320.4 ps.
``make model-slack FLOW_VARIANT=hs SPEED_GRADE=hs`` on the run's layout
names scan_in[4] as the worst port in shift mode, its model reading hold
7.6 ps optimistic and setup 6.8 ps pessimistic at SS, and s_axi_wdata[4]
in func mode at 3.8 ps (``runs/model_slack_3_0.txt``; its header reads
639d0f1-dirty because the run had rewritten ``runs/signoff.csv``).
``runs/layout_3_0.png`` and ``runs/trunk_3_0.png`` (``make trunk-image``)
are drawn from this run's layout in its own folder, and
``runs/trunk_report_3_0.txt`` is the run's trunk report at 813.8 ps.

Early sign-off tried again
==========================

With the command at version 1.6d, ``make ci-early`` ran on the placed
layouts of sign-off run 18's checkout (releases 5.0 and 4.0) and run 19's
(releases 3.0 and 2.0), each into its own folder. All four ended in SIGNOFF
PARTIAL with the same two tool rows open as before and nothing else
failed: ser_status's input delay read as written (0.612 ns, 0.529 ns at
the 1.2288 GHz grade) without ser_vclk's 250 ps source latency, and cw_*'s
-min output delay read as 0 without it. The whole runs' sdc and slack
checks, which add the latency, passed in runs 18 and 19.

Release run
===========

``signoff run signoff/bcc_hs.toml --release`` ran on a new clean
checkout of commit 7bfa01e with the lock beside it, after ``make hs lp``
and release 1.0's layout had been built again with the same final DEF md5s
(82b05158, 4a08ce93, a6ebbde3). It took 88 minutes on cores 7 to 14 with
-j 4, layouts included, beside release 5.0's release run, and ended in
SIGNOFF PASS with nothing open, the lock 3 of 3 and the record 23 of 23:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 305 s
   PASS  slack        36 of 36 items passed, 1228 s
   PASS  power        5 of 5 items passed, 1744 s
   PASS  bench        17 of 17 items passed, 2610 s
   PASS  ir           2 of 2 items passed, 2752 s
   PASS  coverage     3 of 3 items passed, 3090 s
   PASS  gatesim      24 of 24 items passed, 4017 s
   PASS  drc          3 of 3 items passed, 4284 s
   PASS  mutants      2 of 2 items passed, 4662 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS bcc_hs: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other checks passed, and the mutant survivors were run 19's.
