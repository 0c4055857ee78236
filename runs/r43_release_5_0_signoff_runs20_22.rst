==============================================================
r43: Release 5.0 with the fourth mend, sign-off runs 20 and 22
==============================================================

Sign-off run 20
===============

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
8833e44 with ``build/`` a new empty folder and the lock beside the
checkout, in 61 minutes on cores 0 to 7 (8 threads for the layouts, -j 4
for the command), beside run 21 on cores 7 to 14. It built release 4.0
byte for byte (20c00ed5) and release 5.0's layout of the fourth mend
(final DEF md5 b8b1f06a), and the command ended in SIGNOFF PASS bcc_wm
with 29 checks passed: setup +4.3 ps (cw_data[128]) and hold +1.7 ps
(cw_data[316]) at 941.2 ps, power_mw 32.23 mW.

The project checks that follow failed two: idle-power (24.1% at SS, 17.6%
at the typical corner) and port-cells:

.. code-block:: text

   ports 835, with one cell 830, farthest 24.26 um (cw_data[442])
   PORT CELLS FAIL cfg_clk: clock_delay_cfg_clk8370 lies 11.31 um from its pin, at most 11.00 allowed
   PORT CELLS FAILED: 1 ports

cfg_clk's first delay stage sat at (1.458, 131.220) um, 9.6 um north of
its pin at (0.042, 121.596). The port ECO measures from the cell's corner
to its target inside the core (the core edge plus the 6 um root inset),
7.04 um from the pin, read a gain of 4.0 um against its 5 um and left the
cell; make port-cells measures to the cell's center and allows the root
inset plus 5 um from the pin. Commit acfd2a1 lets release 5.0's port ECO
move a cell that gains 3.5 um or more (``PORT_ECO_GAIN_WM``); release
4.0's stays at 5 um. ``make wm`` on a clean checkout of that commit
rebuilt release 4.0 byte for byte (20c00ed5) and moved cfg_clk's cell to
(7.074, 121.770) um, 7.04 um from its pin; of three cw_data cells on the
east edge that the lower gain also took, two moved about 2 um nearer their
pins and the third (cw_data[450]) stayed where it was. ``make port-cells
FLOW_VARIANT=wm`` passed, the farthest cell being cw_data[450]'s at 24.11
um, which its rule allows behind the east macros. Run 20's figures stay in this
record only; the record's rows are run 22's.

Sign-off run 22
===============

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean checkout of commit
acfd2a1 with ``build/`` a new empty folder and the lock beside the
checkout, in 61 minutes on cores 0 to 7 (8 threads for the layouts, -j 4
for the command; the command itself took 46 minutes). It built release 4.0
byte for byte (20c00ed5) and release 5.0's layout (final DEF md5 328c3dee,
the same as that of ``make wm`` above), and ended in SIGNOFF PASS:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 178 s
   PASS  equiv        6 of 6 items passed, 230 s
   PASS  lvs          7 of 7 items passed, 338 s
   PASS  electrical   13 of 13 items passed, 736 s
   PASS  slack        36 of 36 items passed, 739 s
   PASS  power        5 of 5 items passed, 1315 s
   PASS  coverage     3 of 3 items passed, 1486 s
   PASS  bench        17 of 17 items passed, 1487 s
   PASS  rtl          7 of 7 items passed, 1572 s
   PASS  ir           2 of 2 items passed, 1624 s
   PASS  gatesim      24 of 24 items passed, 2350 s
   PASS  drc          3 of 3 items passed, 2452 s
   PASS  mutants      2 of 2 items passed, 2751 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS bcc_wm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The other checks passed. The record was not compared while recording; the
run wrote its 21 ``bcc_wm`` figures to ``runs/signoff.csv``.

.. table:: Release 5.0 before and after the fourth mend

   ==============================  ==================  ==========================
   Figure                          Run 18 (0a6e811)    Run 22 (acfd2a1)
   ==============================  ==================  ==========================
   Setup slack, SS                 +5.4 ps             +4.3 ps (cw_data[128])
   Hold slack, FF                  +2.3 ps             +1.7 ps (cw_data[316])
   Shift hold, FF                  +6.0 ps             +5.8 ps
   Power                           31.86 mW            32.23 mW
   IR drop, worst rail             1.14%               1.15% (8.1 mV)
   Cells after synthesis           58,012              57,289
   Standard-cell area              10,284.5 um2        10,113.4 um2
   Coverage, lines and branches    99.37% / 97.39%     98.95% / 97.19%
   Mutants, main and control       27/30, 16/20        27/30, 15/20
   Largest insertion (trunk)       320.5 ps            319.8 ps (adc_clk, SS)
   Largest skew (trunk report)     35.8 ps             33.9 ps (scan_clk, SS)
   Idle power, TT and SS           16.0%, 23.2%        17.6%, 24.1%
   East trim, buffers              16                  130
   Global route                    24.11%, 0 over      23.93%, 0 over
   ==============================  ==================  ==========================

Mutants 7, 10 and 13 of the 30 and 91, 92, 112, 113 and 114 of the
control set survived, as in run 20; 16, 17 and 90 were set aside by the
command's rule, and 2 of the 30 and 4 of the control set were proved
equivalent. The RTL change renumbered the control set against run 18's:
91 is run 18's 92 (the first-vector flag reset to 1), 92 its 93 (the sweep
open flag left set), 112 its 113 (a bit of the search's pair count stuck
at 0), 113 the table grant inverted where a table word is taken (release
3.0's 114 in run 19), and 114 the search's stage valid flag reset to 1
(release 3.0's 115 in run 19); run 18's 100 (a waiting data symbol taken
out of the combiner's need) is now 99 and was proved equivalent. ``make
fifo-restart-mutant`` fails on 7, ``make sample-pause-mutant`` on 10,
``make sram-clock-mutant`` on 13, and ``make bank-read-bad`` replays 113.
No test can fail on 91 (r35); 92, 112 and 114 have no failing test. No
mutant of the fourth mend's lines was drawn.

Every project check of ``make signoff`` passed and each bad case failed,
but idle-power, whose slow corner reads 24.1% against 18% (the typical
corner 17.6%); the make ended with ``idle-power FAILED``. ``make
model-slack FLOW_VARIANT=wm``, run on the same layout as rebuilt by
``make wm`` on the clean checkout of acfd2a1 above (final DEF md5
328c3dee), puts every port within 0.8 ps of the routed block
(``runs/model_slack_5_0.txt``).

Pictures
========

``runs/layout_5_0.png``, ``runs/trunk_5_0.png``, ``runs/congestion_5_0.png``
and ``runs/congestion_5_0_channel.png`` are drawn from this run's layout in
its own folder, and ``runs/trunk_report_5_0.txt`` is the run's trunk
report.

Release run
===========

``signoff run signoff/bcc_wm.toml --release`` ran on a new clean checkout
of commit 5e8fb8d (run 22's sources with its rows and run 21's in
``runs/signoff.csv``) with the lock beside it, after ``make wm wm-socket``
had built releases 4.0 and 5.0 again with the same final DEF md5s
(20c00ed5, 328c3dee). It took 55 minutes on cores 0 to 7 with -j 4,
layouts included, beside release 3.0's release run, and ended in SIGNOFF
PASS with nothing open, the lock 3 of 3 and the record 23 of 23:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 204 s
   PASS  slack        36 of 36 items passed, 820 s
   PASS  bench        17 of 17 items passed, 1086 s
   PASS  coverage     3 of 3 items passed, 1259 s
   PASS  power        5 of 5 items passed, 1831 s
   PASS  ir           2 of 2 items passed, 1975 s
   PASS  gatesim      24 of 24 items passed, 2717 s
   PASS  drc          3 of 3 items passed, 2589 s
   PASS  mutants      2 of 2 items passed, 2927 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS bcc_wm: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other checks passed, and the mutant survivors were run 22's.
``.ci/run`` with an empty ``HOME`` ended in CI PASS on a clean checkout
of commit 5e8fb8d in 15 minutes, before the release runs; its early
sign-off of ``bcc_wm`` left the same two ser_vclk tool rows open.
