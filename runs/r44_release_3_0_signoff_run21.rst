==============================================================
r44: Release 3.0 with the fourth mend, sign-off run 21
==============================================================

Sign-off run 21
===============

``make signoff-3.0 SIGNOFF_FLAGS=--record`` ran on a clean checkout of
commit 8833e44 with ``build/`` a new empty folder and the lock beside the
checkout, in 68 minutes on cores 7 to 14 (8 threads for the layouts, -j 4
for the command; the command itself took 53 minutes), beside run 20 on
cores 0 to 7. It built releases 1.0 and 2.0 byte for byte (a6ebbde3,
4a08ce93) and release 3.0's layout of the fourth mend (final DEF md5
122f8894), and ended in SIGNOFF PASS:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 204 s
   PASS  equiv        6 of 6 items passed, 256 s
   PASS  lvs          7 of 7 items passed, 311 s
   PASS  electrical   13 of 13 items passed, 804 s
   PASS  slack        36 of 36 items passed, 808 s
   PASS  power        5 of 5 items passed, 1485 s
   PASS  bench        17 of 17 items passed, 1644 s
   PASS  rtl          7 of 7 items passed, 1694 s
   PASS  coverage     3 of 3 items passed, 1835 s
   PASS  ir           2 of 2 items passed, 1842 s
   PASS  gatesim      24 of 24 items passed, 2565 s
   PASS  drc          3 of 3 items passed, 2913 s
   PASS  mutants      2 of 2 items passed, 3161 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS bcc_hs: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The other checks (placement, size, structure, grid, design, parasitics,
corners, crossings, macros, exceptions, constrained, clocks, sdc, routing)
passed. The record was not compared while recording; the run wrote its
``bcc_hs`` figures to ``runs/signoff.csv``.

.. table:: Release 3.0 before and after the fourth mend

   ==============================  ==================  ==========================
   Figure                          Run 19 (639d0f1)    Run 21 (8833e44)
   ==============================  ==================  ==========================
   Setup slack, SS                 +8.0 ps             +8.9 ps (ser_status[8])
   Output setup, SS                -                   +10.5 ps (cw_data[190])
   Hold slack, FF                  +6.1 ps             +6.7 ps (cw_data[162])
   Shift hold, FF                  +7.9 ps             +8.8 ps (cw_data[60] hop)
   Power                           51.48 mW            51.60 mW
   IR drop, worst rail             1.27%               1.26% (8.8 mV)
   Cells after synthesis           59,323              58,852
   Standard-cell area              10,418 um2          10,333.4 um2
   Coverage, lines and branches    99.37% / 97.39%     98.95% / 97.19%
   Mutants, main and control       27/30, 16/20        27/30, 15/20
   Insertion, SS (trunk report)    333.3 ps            328.0 ps (scan_clk)
   Skew, worst corner              46.3 ps (FF)        49.8 ps (scan_clk, FF)
   Regional and SRAM enable slack  139.6, 79.7 ps      84.6 ps (meas), 90.5 ps
   Idle power, TT and SS           18.1%, 25.0%        17.5%, 24.1%
   Global route                    2 tracks over       20.62%, no overflow
   ==============================  ==================  ==========================

Mutants 7, 10 and
14 of the 30 and 91, 92, 99, 113 and 114 of the control set survived; 16,
17 and 90 were set aside by the command's rule, and 2 of the 30 and 4 of
the control set were proved equivalent. The RTL change renumbered the
control set against run 19's: 91 is run 19's 92 (the first-vector flag
reset to 1), 92 its 93 (the sweep open flag left set), 113 and 114 its 114
and 115 (the table grant inverted where a table word is taken, the
search's stage valid flag reset to 1), and 99 (a waiting data symbol taken
out of the combiner's need) is the mutant that run 18 left as 100 in
release 5.0. ``make fifo-restart-mutant`` fails on 7, ``make
sample-pause-mutant`` on 10, ``make sram-clock-mutant`` on 14, and ``make
bank-read-bad`` replays 113. No test can fail on 91 (r35); 92, 99 and 114
have no failing test. No mutant of the fourth mend's lines was drawn.

Every project check of ``make signoff-3.0`` passed and each bad case
failed, but idle-power, which reads 24.1% at SS against 18% (17.5% at the
typical corner, now under it). The scan enable tree's worst pin reads
0.239 ns at SS against 0.32 ns, and the flow's scan enable stage took no
driver (0 of 735 nets, worst setup and hold 9.57 and 6.08 ps in the
flow's reading before and after).

``make model-slack FLOW_VARIANT=hs SPEED_GRADE=hs`` on the run's layout
(``runs/model_slack_3_0.txt``; its header reads 8833e44-dirty because the
run had rewritten ``runs/signoff.csv``) reads the group rows within 5.4
ps (scan_in, setup, typical corner) and, port by port, ser_status[1]'s
model 5.5 ps optimistic in hold and 6.2 ps pessimistic in setup at the
typical corner, and scan_in[0] and scan_in[9] up to 5.1 ps optimistic in
hold in shift mode. The report names only the worst port of each mode,
corner and side; the other ports that it names read within 0.6 ps.
``runs/layout_3_0.png``
and ``runs/trunk_3_0.png`` (``make routed-image`` and ``make trunk-image``)
are drawn from this run's layout in its own folder, and
``runs/trunk_report_3_0.txt`` is the run's trunk report at 813.8 ps.

The scan enable stage taken out
===============================

The layout no longer needs ``flow/scan_slew.tcl``, so commit 4ab1305
takes the stage out of ``make hs`` and keeps the script in ``flow/`` with
a header naming commit 639d0f1, whose layout ran it. ``make hs CPU_SET=0-7
THREADS=8`` on a clean checkout of commit 4ab1305 rebuilt the final DEF
with the same md5, 122f8894, so run 21 signs off the layout that the
later commits build.

Early sign-off tried again
==========================

``make ci-early FLOW_VARIANT=hs SPEED_GRADE=hs`` on the run's placed
layout (signoff 1.6d, ``signoff/bcc_hs.toml``) ended as before in SIGNOFF
PARTIAL with sdc open on the two tool rows of ``signoff/pending``: the
early run reads ser_status's input delay as written (0.529 ns against
ser_vclk) and cw_*'s output -min as written (0), leaving out ser_vclk's
250 ps source latency, which the whole run adds. The whole run's sdc and
slack checks passed (above), and the rows stay open.

Release run
===========

``signoff run signoff/bcc_hs.toml --release`` ran on a new clean checkout
of commit 5e8fb8d with the lock beside it, after ``make hs lp final`` had
built releases 3.0, 2.0 and 1.0 again with the same final DEF md5s
(122f8894, 4a08ce93, a6ebbde3), so without the scan enable stage. It took
57 minutes on cores 8 to 14 with -j 4, release 1.0's layout included,
beside release 5.0's release run, and ended in SIGNOFF PASS with nothing open, the lock
3 of 3 and the record 23 of 23:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 199 s
   PASS  slack        36 of 36 items passed, 992 s
   PASS  bench        17 of 17 items passed, 1234 s
   PASS  power        5 of 5 items passed, 1315 s
   PASS  ir           2 of 2 items passed, 1800 s
   PASS  coverage     3 of 3 items passed, 1959 s
   PASS  gatesim      24 of 24 items passed, 2700 s
   PASS  drc          3 of 3 items passed, 2960 s
   PASS  mutants      2 of 2 items passed, 3252 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS bcc_hs: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other checks passed. The mutant survivors were run 21's but 99,
which this run proved equivalent, as run 22 did in release 5.0.
